# Numbat-BF top ECO, second round: detailed route of the changed nets

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
source flow/numbat_bf/eco_common.tcl

set route_odb $::env(ECO_ROUTE)
read_db $grt_odb
source flow/numbat_bf/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl

# Count the signal nets with two pins or more and no wires.
proc count_unrouted {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# route the nets that the repair session left without wires
# The detailed router keeps the wires of every other net and routes again each region that holds
# a net without wires. The database is written after the route, so that the antennas that it
# leaves are repaired in a session of its own.
puts "eco2: [count_unrouted] nets to route"
file delete $reports/eco_drc.rpt
route_eco route
if {![design_is_routed -verbose]} {
  error "eco2: some nets are not routed"
}
if {![file exists $reports/eco_drc.rpt]} {
  error "eco2: the router wrote no DRC report"
}
if {[file size $reports/eco_drc.rpt] > 0} {
  error "eco2: DRC markers left, see $reports/eco_drc.rpt"
}
puts "eco2: routed with no DRC marker"
check_antennas -report_file $reports/eco2_route_antennas.rpt
write_db $route_odb
puts "eco2: written $route_odb"
