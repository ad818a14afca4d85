# Numbat-BF top global route of the repaired netlist

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
read_db build/numbat_bf/5_grt_repaired.odb
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
source flow/numbat_bf/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl

# route again from the start, with the same resources and iterations as the first route
file mkdir build/numbat_bf/reports
global_route -congestion_iterations 50 -verbose -allow_congestion \
  -congestion_report_file build/numbat_bf/reports/5_grt_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing "numbat_bf global route, repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair antennas on the global route
# A detailed route after an antenna repair routes the whole top again from its guides (run 12:
# 52 minutes to no violation, then 474 nets over the antenna rule and a second route from
# 44,363 violations), so the antennas are repaired here, where it took 66 seconds with a margin
# of 10%. With a margin of 30% the repair placed 359 diodes in its first round and the
# incremental route behind it was still in its maze passes 6 minutes later. The repair leaves
# no guide marked as congested, so the detailed router still takes the channels that end short.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file build/numbat_bf/reports/5_grt_antennas.rpt
report_cells grt

write_db build/numbat_bf/5_grt.odb
puts "grt: written build/numbat_bf/5_grt.odb"
