# Numbat-BF top antenna repair on the global route

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
read_db build/numbat_bf/5_grt_route.odb
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl

# The global routes are read back from the database's guides, which give the same timing as
# the route's own session.
estimate_parasitics -global_routing
report_corner_timing "numbat_bf global route, read back"

# repair antennas
# The repair reroutes the nets that it changes within the same resources as the route.
file mkdir build/numbat_bf/reports
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file build/numbat_bf/reports/5_grt_antennas.rpt
report_cells grt

write_db build/numbat_bf/5_grt.odb
puts "grt: written build/numbat_bf/5_grt.odb"
