# Numbat-BF top ECO: detailed route of the changes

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

# route the nets that the first session left without wires
# The detailed router starts from the wires of every other net (run 06's routed layout, read back
# with no change, read no violation after the first pass), but it routes again each region that
# holds a net without wires (with 143 buffers added: 7,530 violations after the first pass).
puts "eco: [count_unrouted] nets to route"
file delete $reports/eco_drc.rpt
route_eco route

check_routed
check_antennas -report_file $reports/eco_route_antennas.rpt
write_db $route_odb
puts "eco: written $route_odb"
