# Numbat-BF top ECO: repair against the extraction and route the changes globally

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
source flow/numbat_bf/eco_common.tcl

read_db $input_odb
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl
set ::clock_tree_built 1

if {![design_is_routed]} {
  error "eco: $input_odb is not fully routed"
}

# measure before the ECO
set figures {}
extract_corners before $input_odb
load_mode func
record_figures before func
load_mode shift
record_figures before shift

# repair the antennas of the routed layout
# A detailed route rips up and routes again every region that holds a net without wires
# (run 06's layout with 143 buffers added read 7,530 violations after the first pass, and 0
# with none), so each detailed route after a change costs most of a whole route. The antennas
# of the route are therefore repaired here, on its own wires, with the timing repair below,
# ahead of the ECO's one detailed route. The repair places diodes only: jumpers lift wires into
# the layers that are already short (run 13).
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
check_placement -verbose

# keep the placement and connections to compare against
set placement {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set placement [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
}
set connections [net_pins]

# repair in the functional mode
# The margins cover the nets that the ECO adds, which keep the wire model's estimate.
load_mode flow
global_route -start_incremental
# Release 1.2 only: split the clock nets that the diodes above take over the fanout limit.
# Release 1.1's rounds, which made the layout of run 20, have no such split.
if {$::env(TOP_RELEASE) eq "1.2"} {
  split_overloaded_clock_nets eco_fanout
}

# split the clock nets whose sinks see too much slew
# Sign-off allows 150 ps at the typical corner, about 190 ps at the slow one. Each clock net
# over 170 ps at the slow corner gets a buffer halfway between its driver and the centre of its
# sinks, so that the wire is split where it is long as well as where the sinks load it (a
# buffer at the sinks would leave the slow edge at its own input). The resizer inserts it, so
# that the extracted parasitics of the other nets stay loaded. A net whose buffer cannot be
# inserted stops the stage.
set dbu [$block getDefUnits]
set clock_buffers 0
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set sinks {}
  set sink_iterms {}
  set driver ""
  set worst 0.0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend sinks $pin
    lappend sink_iterms $iterm
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $sinks] == 0 || $worst <= 0.17 || $driver eq ""} continue
  set label eco_clock_$clock_buffers
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set x [expr {(double($sum_x) / [llength $sinks] + $driver_x) / 2.0 / $dbu}]
  set y [expr {(double($sum_y) / [llength $sinks] + $driver_y) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sinks -location [list $x $y] \
    -buffer_name $label -net_name ${label}_net
  set new_net [[lindex $sink_iterms 0] getNet]
  if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
    error "eco: no buffer inserted on clock net [$net getName]"
  }
  $new_net setSigType CLOCK
  puts [format "eco: %s split at %.3f ns over %d sinks" [$net getName] $worst [llength $sinks]]
  incr clock_buffers
}
puts "eco: $clock_buffers clock nets split"

# repair slew, capacitance, fanout, setup and hold
# Release 1.2 repairs hold to 0.10 ns (ECO_HOLD_MARGIN), the loss measured from the repair's
# estimate to the extracted layout at the fast corner in run 15.
set hold_margin 0.04
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Give every endpoint that hold repair left (RSZ-0064) a delay cell of its own.
# sg13g2_dlygate4sd3_1 adds about 0.7 ns at the slow corner, so a pin with less than 1 ns of
# setup slack is left and reported.
proc add_hold_cells {round} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0.0]
  set added 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set setup_paths [find_timing_paths -to $pin -path_delay max]
    set setup 1e3
    if {[llength $setup_paths] > 0} {
      set setup [get_property [lindex $setup_paths 0] slack]
    }
    if {$setup < 1.0} {
      puts [format "eco: hold at %s left, %.3f ns with %.3f ns of setup slack" $name \
        [get_property $path slack] $setup]
      continue
    }
    set label "eco_hold_${round}_$added"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $name] \
      -buffer_name $label -net_name ${label}_net
    incr added
  }
  puts "eco: $added delay cells added in round $round"
  return $added
}

set round 0
while {$round < 3 && [add_hold_cells $round] > 0} {
  incr round
}

# repair hold in shift mode
# The shift SDC differs from the functional one only in its periods and in holding scan_en and
# test_mode at 1, and hold depends on the latter alone. Hold is therefore repaired here with those
# two held, and setup is repaired again without them. The shift SDC itself is checked after the
# layout is extracted again.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
report_corner_timing "eco shift repair, before"
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
report_corner_timing "eco repaired, before routing"

# legalize the new and resized cells alone
# The resizer also upsizes registers that the floorplan placed as FIRM next to the memories.
# Those are freed for the legalizer, which moves them to the nearest gap, and then made FIRM
# again.
set changed_cells 0
set locked {}
set freed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {![dict exists $placement $name] ||
      [lindex [dict get $placement $name] 0] ne [[$inst getMaster] getName]} {
    incr changed_cells
    if {$status eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $changed_cells new or resized cells, [llength $freed] of them FIRM"
global_connect
detailed_placement -max_displacement {2000 1000}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
report_cells eco

# route the changed nets globally
# The route that the detailed router worked from ends some tracks short in the distribution
# channel, so the incremental route may too; the detailed router resolves them as it did there.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# remove the wires of every net whose pins changed or moved
# The global router has already removed those of the nets that it routed again. Removing them
# ahead of it kept it busy for over twelve minutes, against ten seconds after.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement $name]} continue
  lassign [dict get $placement $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] ||
      $orient ne [$inst getOrient]} {
    dict set moved $name 1
  }
}
set touched 0
dict for {name pins} [net_pins] {
  set net [$block findNet $name]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires of $touched nets removed"

# Keep the figures before the ECO for the next session, and the database with its global routes.
set stream [open $reports/figures_before.tcl w]
puts $stream [list set figures $figures]
close $stream
file delete {*}[dict values $spef_files]
write_db $grt_odb
puts "eco: written $grt_odb"
