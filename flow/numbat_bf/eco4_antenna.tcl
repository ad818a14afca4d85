# Numbat-BF top ECO, fourth round and later: antennas that the route left, and measurement
# As eco2_antenna.tcl, but shorts that the detailed router leaves are routed again: in round 4
# the route after the antenna repair held two Metal5 shorts over the banks from its 32nd pass to
# its 44th. The wires of the signal nets in each marker are removed and the route is run again,
# up to twice, and each route stops after 40 passes.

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
source $reports/figures_before.tcl

# Route as route_eco does, but stop after 40 passes. In round 4 the route after the antenna
# repair reached two shorts at its 32nd pass and held them to its 44th, where it was stopped;
# stopped after 20 passes instead, it left 57 violations on 21 nets, whose route again stood at
# 127 violations after 10 more passes.
proc route_eco_short {name} {
  global block reports
  set log $reports/${name}.log
  tee -file $log [list detailed_route -output_drc $reports/eco_drc.rpt \
    -output_maze $reports/eco_maze.log -drc_report_iter_step 10 -verbose 1 -droute_end_iter 40]
}

# repair the antennas that the route left, in a session of its own
# Read back alone, the repair takes off their wires only the nets that it changes (run 15's
# route: 474 nets for 474). It places diodes only and runs once; what it leaves is reported,
# and sign-off's antenna check judges it.
if {[check_antennas]} {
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
}
check_antennas -report_file $reports/eco_antennas.rpt
write_db $output_odb
puts "eco: written $output_odb"

# measure after the round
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
