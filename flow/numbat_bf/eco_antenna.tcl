# Numbat-BF top ECO: antennas that the route left, and measurement

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
source flow/numbat_bf/eco_common.tcl

read_db $route_odb
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl
set ::clock_tree_built 1
source $reports/figures_before.tcl

# repair the antennas that the route left, in a session of its own
# In the session of the detailed route, the repair of 29 nets took 484 nets off their wires
# and the route after it took 48 minutes (run 15); read back in a session of its own, the
# repair of the route's 474 nets took exactly those 474 off theirs. The repair places diodes
# only and runs once; what it leaves is reported, and sign-off's antenna check judges it.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  check_placement -verbose
  puts "eco: [count_unrouted] nets to route after the antenna repair"
  file delete $reports/eco_drc.rpt
  route_eco antenna
  check_routed
}
check_antennas -report_file $reports/eco_antennas.rpt
write_db $output_odb
puts "eco: written $output_odb"

# measure after the ECO
extract_corners after $output_odb
load_mode func
record_figures after func
load_mode shift
record_figures after shift
file delete {*}[dict values $spef_files]

# print the figures side by side
puts [format "eco: %-34s %10s %10s" figure before after]
dict for {name value} [dict get $figures before] {
  puts [format "eco: %-34s %10s %10s" $name $value [dict get $figures after $name]]
}
