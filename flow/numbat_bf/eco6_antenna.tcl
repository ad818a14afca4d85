# Numbat-BF top ECO, sixth round: the antennas that the fifth round's antenna session left
# Run 19's sign-off failed only on one net over the antenna rule (u_ctrl/net18315, ratio 222.52
# on Metal5 at u_ctrl/u_reg_access/tab_wdata[8] D, against 200): the fifth round's antenna
# session repairs once, and its route after the 14 diodes left this net over. This round repairs
# the routed database's antennas again and routes the change, as eco4_antenna.tcl does, and
# measures the result; it changes nothing else.

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
source flow/numbat_bf/eco_common.tcl

set route_odb $::env(ECO_ROUTE)
read_db $route_odb
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl
set ::clock_tree_built 1

# Route as route_eco does, but stop after 40 passes (see eco4_antenna.tcl).
proc route_eco_short {name} {
  global block reports
  set log $reports/${name}.log
  tee -file $log [list detailed_route -output_drc $reports/eco_drc.rpt \
    -output_maze $reports/eco_maze.log -drc_report_iter_step 10 -verbose 1 -droute_end_iter 40]
}

# repair the antennas, route, and route the nets of any shorts that are left again
if {![check_antennas]} {
  error "eco: $route_odb breaks no antenna rule, so this round has nothing to do"
}
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
check_placement -verbose
file delete $reports/eco_drc.rpt
route_eco_short antenna
for {set attempt 1} {$attempt <= 2 && [file exists $reports/eco_drc.rpt] &&
                     [file size $reports/eco_drc.rpt] > 0} {incr attempt} {
  set stream [open $reports/eco_drc.rpt]
  set markers [read $stream]
  close $stream
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  if {[llength $names] == 0} break
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name from $reports/eco_drc.rpt"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: wires of [llength $names] nets in DRC markers removed: $names"
  file delete $reports/eco_drc.rpt
  route_eco_short antenna_drc_$attempt
}
if {![design_is_routed -verbose]} {
  error "eco: some nets are not routed"
}
if {![file exists $reports/eco_drc.rpt] || [file size $reports/eco_drc.rpt] > 0} {
  error "eco: DRC markers left or no DRC report, see $reports/eco_drc.rpt"
}
puts "eco: antennas repaired and routed with no DRC marker"
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  puts "eco: nets over the antenna rule are left, see $reports/eco_antennas.rpt"
}
write_db $output_odb
puts "eco: written $output_odb"

# measure after the round
set figures {}
extract_corners after $output_odb
load_mode func
record_figures after func
load_mode shift
record_figures after shift
file delete {*}[dict values $spef_files]
