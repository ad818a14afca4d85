# Numbat-BF top ECO: antennas on the global route, detailed route and measurement

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
source flow/numbat_bf/eco_common.tcl

read_db $grt_odb
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl
set ::clock_tree_built 1
source $reports/figures_before.tcl

# repair antennas on the global route
# In a session of its own, on the routes read back from the guides, as the route stage does: in
# the session of an incremental route the router behind the diodes can stay in its maze passes.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -diode_only
check_placement -verbose

file delete $reports/eco_drc.rpt
route_eco route

# repair the antennas that the detailed route left, in one round at most
# A detailed route after a repair routes the whole top again from its guides (about 50
# minutes at 14 threads, run 12), and the repair on the global route above leaves few, so one
# round is run and what it leaves is reported.
set round 0
while {[check_antennas] && $round < 1} {
  incr round
  puts "eco: antenna repair round $round"
  repair_antennas sg13g2_antennanp -ratio_margin 10
  file delete $reports/eco_drc.rpt
  route_eco antenna_$round
}
check_antennas -report_file $reports/eco_antennas.rpt

# check the routing
if {![design_is_routed -verbose]} {
  error "eco: some nets are not routed"
}
if {![file exists $reports/eco_drc.rpt]} {
  error "eco: the router wrote no DRC report"
}
if {[file size $reports/eco_drc.rpt] > 0} {
  error "eco: DRC markers left, see $reports/eco_drc.rpt"
}
puts "eco: routed with no DRC marker"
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
