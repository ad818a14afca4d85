# Numbat-BF top antenna repair on the global route

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
read_db build/numbat_bf/5_grt_rerouted.odb
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl

# repair antennas on the global route
# A detailed route after an antenna repair routes the whole top again from its guides (run 12:
# 52 minutes to no violation, then 474 nets over the antenna rule and a second route from
# 44,363 violations), so the antennas are repaired here, ahead of the only detailed route.
# The repair runs in a session of its own, on the routes read back from the database's guides:
# there it took 66 seconds, while in the session of the route, whose router still holds the
# state of its 50 iterations, the incremental route behind the diodes was still in its maze
# passes after 6 minutes, with margins of 10% and 30% alike. The repair leaves no guide marked
# as congested, so the detailed router still takes the channels that end short. It places
# diodes only: its jumpers (719 on 491 nets in run 13) lift wires into the layers that are
# already short, and the detailed router then began at 88,398 violations and stood at 54,560
# after two passes and 20 minutes, against 40,867 and 12,653 without them (run 12).
file mkdir build/numbat_bf/reports
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -diode_only
check_placement -verbose
check_antennas -report_file build/numbat_bf/reports/5_grt_antennas.rpt
report_cells grt

write_db build/numbat_bf/5_grt.odb
puts "grt: written build/numbat_bf/5_grt.odb"
