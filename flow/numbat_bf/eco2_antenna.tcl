# Numbat-BF top ECO, second round: antennas that the route left, and measurement

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
source flow/numbat_bf/eco_common.tcl

set route_odb $::env(ECO_ROUTE)
read_db $route_odb
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl
set ::clock_tree_built 1
source $reports/figures_before.tcl

# repair the antennas that the route left, in a session of its own
# Read back alone, the repair takes off their wires only the nets that it changes (run 15's
# route: 474 nets for 474). It places diodes only and runs once; what it leaves is reported,
# and sign-off's antenna check judges it.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  check_placement -verbose
  file delete $reports/eco_drc.rpt
  route_eco antenna
  if {![design_is_routed -verbose]} {
    error "eco2: some nets are not routed"
  }
  if {![file exists $reports/eco_drc.rpt] || [file size $reports/eco_drc.rpt] > 0} {
    error "eco2: DRC markers left or no DRC report, see $reports/eco_drc.rpt"
  }
  puts "eco2: antennas repaired and routed with no DRC marker"
}
check_antennas -report_file $reports/eco_antennas.rpt
write_db $output_odb
puts "eco2: written $output_odb"

# measure after the round
extract_corners after $output_odb
load_mode func
record_figures after func
load_mode shift
record_figures after shift
file delete {*}[dict values $spef_files]

# print the figures side by side
puts [format "eco2: %-34s %10s %10s" figure before after]
dict for {name value} [dict get $figures before] {
  puts [format "eco2: %-34s %10s %10s" $name $value [dict get $figures after $name]]
}
