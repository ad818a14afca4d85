# Numbat-BF top detailed route

source flow/numbat_bf/views.tcl
read_db $::env(TOP_DIR)/5_grt.odb
source flow/numbat_bf/rc.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# check the global routes
# grt::have_routes reads false once repair_antennas has rerouted, though every routed net
# keeps its guides, so the guides are counted instead.
set routed 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  if {[llength [$net getGuides]] > 0} {
    incr routed
  }
}
puts "route: $routed of $nets nets have global routes"
if {$routed < 0.999 * $nets} {
  error "route: 5_grt.odb holds global routes for $routed of $nets nets"
}

# Route the signals on the global routes, within the layers set above: nothing goes above
# TopMetal1, which the chip owns.
proc route_top {} {
  detailed_route \
    -output_drc $::env(TOP_DIR)/reports/5_route_drc.rpt \
    -output_maze $::env(TOP_DIR)/reports/5_route_maze.log \
    -drc_report_iter_step 10 -verbose 1
}

# route
route_top

# antennas
# A detailed route after an antenna repair routes the whole top again from its guides (run 12:
# 44,363 violations after its first pass and 4,998 after its seventh, 47 minutes in), so the
# antennas that this route leaves are repaired in the ECO stage, with the timing repair, ahead
# of its one detailed route. Here they are only reported.
check_antennas -report_file $::env(TOP_DIR)/reports/5_route_antennas.rpt

if {![design_is_routed]} {
  error "route: some nets are not routed"
}

write_db $::env(TOP_DIR)/5_route.odb
puts "route: written $::env(TOP_DIR)/5_route.odb"
