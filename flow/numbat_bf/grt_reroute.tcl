# Numbat-BF top global route of the repaired netlist

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
read_db $::env(TOP_DIR)/5_grt_repaired.odb
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
source flow/numbat_bf/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl

# route again from the start, with the same resources and iterations as the first route
file mkdir $::env(TOP_DIR)/reports
global_route -congestion_iterations 50 -verbose -allow_congestion \
  -congestion_report_file $::env(TOP_DIR)/reports/5_grt_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing "numbat_bf global route, repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cells grt

# The antennas are repaired in a session of its own (grt_antennas.tcl).
write_db $::env(TOP_DIR)/5_grt_rerouted.odb
puts "grt: written $::env(TOP_DIR)/5_grt_rerouted.odb"
