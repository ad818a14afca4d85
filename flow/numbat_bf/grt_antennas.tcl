# Numbat-BF top: antenna report on the global route

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
# Release 1.2 routes the repaired nets in the repair stage itself (GRT_INPUT).
read_db [expr {[info exists ::env(GRT_INPUT)] ? $::env(GRT_INPUT) : "$::env(TOP_DIR)/5_grt_rerouted.odb"}]
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl

# antennas on the global route: reported, not repaired
# Antenna repair ahead of the detailed route put its diodes (run 14: 1,469) or jumpers (run 13:
# 719 on 491 nets) into the channels that the global route leaves short, and the detailed route
# then began at 66,593 or 88,398 violations and was still at 29,595 or 54,560 after two or three
# passes, against 40,867 and 12,653 without them (run 12, which reached no violation in 52
# minutes). The antennas are therefore left to the ECO stage, which repairs them on the routed
# layout together with timing, ahead of its one detailed route. What the global route would
# break is reported here so that the count is seen at this stage.
file mkdir $::env(TOP_DIR)/reports
check_placement -verbose
check_antennas -report_file $::env(TOP_DIR)/reports/5_grt_antennas.rpt
report_cells grt

write_db $::env(TOP_DIR)/5_grt.odb
puts "grt: written $::env(TOP_DIR)/5_grt.odb"
