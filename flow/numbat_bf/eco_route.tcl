# Numbat-BF top ECO: detailed route, antennas and measurement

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

# route the nets that the first session left without wires
# The detailed router starts from the wires of every other net (run 06's routed layout, read back
# with no change, read no violation after the first pass), but it routes again each region that
# holds a net without wires (with 143 buffers added: 7,530 violations after the first pass).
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
puts "eco: [count_unrouted] nets to route"
file delete $reports/eco_drc.rpt
route_eco route

# repair the antennas of the routed layout, in up to three rounds
# The repair puts a diode beside each gate whose wire breaks the rule, and the nets that it
# changes lose their wires; the detailed router then routes their regions again.
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  puts "eco: antenna repair round $round"
  repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
  check_placement -verbose
  # release 1.2 only, as in the repair session
  if {$::env(TOP_RELEASE) eq "1.2"} {
    split_overloaded_clock_nets eco_fanout_$round 1
  }
  puts "eco: [count_unrouted] nets to route after antenna round $round"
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
