# Numbat-BF top ECO, fourth round and later: the second round's repair with three changes
#
# The second and third rounds (eco2.tcl) left, on run 17's sign-off, 4 slew pins at SRAM inputs
# driven by hold delay cells over 350 um of wire that is no detour (the resizer's Steiner
# estimate of such a net passes, so it keeps it), 3 capacitance pins, and hold misses at fast of
# up to 0.039 ns behind capture clocks that the rounds' own clock splits made later than their
# estimate. This round differs from the second in three points:
# * a net that breaks a limit without a detour gets a buffer too: next to each input pin over
#   the slew limit, or next to its driver when the driver is over its capacitance or slew limit;
# * a clock net is split only above 0.24 ns at slow, about 136 ps at typical, so that fewer
#   clock nets change (each split of the third round gave a new net that the global route
#   detoured in its turn);
# * hold is repaired with 0.08 ns of margin.
# It is a script of its own so that the second and third rounds' databases are rebuilt unchanged.

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
source flow/numbat_bf/eco_common.tcl

read_db $input_odb
set label_prefix [file tail $reports]
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/numbat_bf/route_resources.tcl
set ::clock_tree_built 1

if {![design_is_routed]} {
  error "eco: $input_odb is not fully routed"
}

# rename the nets that share a name with an instance
# The SPEF reader leaves such a net unannotated without a warning, so the first round timed 3,605
# nets, among them the tree's split clock nets, with the wire model: it read the hold of
# u_bank[8]/A_REN at -0.026 ns at the fast corner where sign-off read -0.075 ns on a clock
# net of 0.5 pF. The final stage renames them the same way. Extraction runs in a session of its
# own, so the renamed database is written for it.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net rename "[$net getName]_net"
  incr renamed
}
puts "eco: $renamed nets renamed apart from their instances"
write_db $reports/renamed.odb

# measure before the round
set figures {}
extract_corners before $reports/renamed.odb
file delete $reports/renamed.odb
load_mode func
record_figures before func

# Give a routed net the length of its wire in um, from its shapes' centre lines.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                 $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
      continue
    }
    if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last last_x last_y
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last [list $x $y]
    }
  }
  return [expr {double($length) / $::dbu}]
}

# Give a net the half perimeter of its pins' box in um.
proc pin_span {net} {
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / $::dbu}]
}

# Give the length in um of the longest side of each global route guide of a net, summed.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return [expr {double($length) / $::dbu}]
}

# List the nets of the pins in a report of report_check_types that break a limit.
# A line that is not understood stops the run, as in count_violators.
proc violating_nets {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set nets {}
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)$} $line]} continue
    if {[regexp {^\s*$|^-+$|^Pin\s+Limit\s} $line]} continue
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]*\s*\(VIOLATED\)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        error "eco: no pin $name from $file"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
      continue
    }
    error "eco: unread line in $file: $line"
  }
  return [dict values $nets]
}

# List the pins in a report of report_check_types that break a slew or capacitance limit, each
# as its check and its pin. A line that is not understood stops the run.
proc violating_pins {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set pins {}
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
    if {[regexp {^\s*$|^-+$|^Pin\s+Limit\s} $line]} continue
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]*\s*\(VIOLATED\)$} $line -> name]} {
      if {$section in {slew capacitance}} {
        lappend pins [list $section $name]
      }
      continue
    }
    error "eco: unread line in $file: $line"
  }
  return $pins
}

# Leave the named nets out of the corners' SPEF files, so that they keep the wire model's
# estimate. A name that the files' name map lacks stops the run.
proc drop_spef_nets {names} {
  global spef_files
  dict for {corner file} $spef_files {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set map_end [string first "\n*D_NET " $text]
    set cuts {}
    foreach name $names {
      set at [string first " $name\n" $text]
      if {$at < 0 || $at > $map_end} {
        error "eco: no net $name in the name map of $file"
      }
      set line_start [expr {[string last "\n" $text $at] + 1}]
      set id [string range $text $line_start [expr {$at - 1}]]
      set begin [string first "\n*D_NET $id " $text $map_end]
      if {$begin < 0} {
        error "eco: no parasitics of $name ($id) in $file"
      }
      set finish [string first "\n*END\n" $text $begin]
      lappend cuts [list $begin [expr {$finish + 5}]]
    }
    set kept {}
    set from 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut begin finish
      append kept [string range $text $from [expr {$begin - 1}]]
      set from $finish
    }
    append kept [string range $text $from end]
    set stream [open $file w]
    puts -nonewline $stream $kept
    close $stream
    puts "eco: [llength $names] nets left out of $file"
  }
}

# find the detoured nets that break a limit
# A net breaks a limit at the slow corner, or is a clock net whose sinks see more than 0.24 ns
# there: sign-off allows 150 ps at the typical corner, and the clock pin that read 175 ps there
# on run 15 read 0.309 ns at slow, so 0.24 ns keeps about 14 ps of margin. Such a net is a
# detour if its wire is over twice the half perimeter of its pins plus 100 um. Its wires are
# removed here, and its extraction is left out of the parasitics that the repairs below read, so
# that the resizer estimates it from its Steiner tree as the shorter net that it becomes.
set candidates [violating_nets $reports/before_slow_checks.rpt]
set clock_limit 0.24
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] > $clock_limit} {
      lappend candidates $net
      break
    }
  }
}
set rerouted {}
foreach net [lsort -unique $candidates] {
  set length [wire_length $net]
  set span [pin_span $net]
  if {$length <= 2.0 * $span + 100.0} {
    puts [format "eco: %s kept, %.0f um of wire over %.0f um of pins" [$net getName] $length $span]
    continue
  }
  puts [format "eco: %s routed again, %.0f um of wire over %.0f um of pins, %.0f um of guides" \
    [$net getName] $length $span [guide_length $net]]
  odb::dbWire_destroy [$net getWire]
  dict set rerouted [$net getName] [list $length $span]
}
puts "eco: [dict size $rerouted] detoured nets to route again"
# the nets that break a limit without a detour
# Each input pin over its slew limit gets a buffer next to it, and each driver over its slew or
# capacitance limit a buffer next to it that takes all of its loads. Clock nets are left to the
# splits below.
set load_fixes {}
set driver_fixes {}
foreach violation [violating_pins $reports/before_slow_checks.rpt] {
  lassign $violation check name
  set pin [get_pins $name]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $rerouted [$net getName]] || [$net getSigType] eq "CLOCK"} continue
  if {[get_property $pin direction] eq "input"} {
    dict set load_fixes $name [$net getName]
  } else {
    dict set driver_fixes [$net getName] $name
  }
}
puts "eco: [dict size $load_fixes] input pins and [dict size $driver_fixes] drivers to buffer without a detour"
load_mode shift
record_figures before shift
drop_spef_nets [dict keys $rerouted]

# repair the antennas that the first round left
# In a session of its own the repair takes off their wires only the nets that it changes (run
# 15: 474 nets for 474), where the first round's repair in the session of its route took 484
# nets off for 29.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
check_placement -verbose

# keep the placement and connections to compare against
set placement {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set placement [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
}
set connections [net_pins]

load_mode flow
global_route -start_incremental

# give each detoured net a buffer at its driver
# Removing a net's wires and taking a pin off and back on does not have the incremental global
# route route it again (run 16: the guides of 25 such nets came back unchanged), while each net
# whose pins changed got a new route, up to 2.6 times shorter. So each detoured net gets a buffer
# next to its driver that takes all of its loads: the driver's net shrinks to the buffer, and
# the loads' net is new and is routed again. A clock net gets sg13g2_buf_8, the clock tree's
# buffer, and another net sg13g2_buf_4.
set detour_buffers 0
dict for {name figures_of_net} $rerouted {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  set load_iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend load_iterms $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    error "eco: detoured net $name has no driver, no load or a port"
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set cell [expr {$clock ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  set label ${label_prefix}_detour_$detour_buffers
  lassign [[$driver getInst] getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $label -net_name ${label}_net
  set new_net [[lindex $load_iterms 0] getNet]
  if {$new_net eq "NULL" || [$new_net getName] eq $name} {
    error "eco: no buffer inserted on detoured net $name"
  }
  if {$clock} {
    $new_net setSigType CLOCK
  }
  dict set rerouted $name [concat $figures_of_net [list [$new_net getName]]]
  incr detour_buffers
}
puts "eco: $detour_buffers detoured nets buffered at their drivers"

# buffer the nets that break a limit without a detour
set fix_buffers 0
dict for {name net_name} $load_fixes {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set label ${label_prefix}_load_$fix_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $name]] -location [list $x $y] \
    -buffer_name $label -net_name ${label}_net
  if {[[$iterm getNet] getName] eq $net_name} {
    error "eco: no buffer inserted at $name"
  }
  puts "eco: $name on $net_name buffered at the pin"
  incr fix_buffers
}
dict for {net_name name} $driver_fixes {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set label ${label_prefix}_drive_$fix_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
    -buffer_name $label -net_name ${label}_net
  puts "eco: $net_name buffered at its driver $name"
  incr fix_buffers
}
puts "eco: $fix_buffers buffers on nets that break a limit without a detour"

# split the clock nets whose sinks still see too much slew
# As in the first round: a buffer halfway between the driver and the centre of the sinks.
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
  if {[llength $sinks] == 0 || $worst <= $clock_limit || $driver eq ""} continue
  set label ${label_prefix}_clock_$clock_buffers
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
# Hold keeps 0.08 ns: the third round's 0.06 ns read up to 0.099 ns less at fast once routed.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.08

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
    set label "${label_prefix}_hold_${round}_$added"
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

# repair hold in shift mode, with scan_en and test_mode held as the shift SDC holds them
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
report_corner_timing "$label_prefix shift repair, before"
repair_timing -hold -hold_margin 0.08
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
report_corner_timing "$label_prefix repaired, before routing"

# legalize the new and resized cells alone, as in the first round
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
report_cells $label_prefix

# route the changed nets globally
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco2_congestion.rpt

# compare the new guides of the detoured nets with their old wires
set still 0
dict for {name figures_of_net} $rerouted {
  lassign $figures_of_net length span new_name
  set net [$block findNet $new_name]
  if {$net eq "NULL"} {
    puts "eco: $new_name changed by the repair"
    continue
  }
  set span [pin_span $net]
  set guides [guide_length $net]
  if {$guides > 2.0 * $span + 100.0} {
    incr still
  }
  puts [format "eco: %s had %.0f um of wire, its loads' net %s now %.0f um of guides over %.0f um of pins" \
    $name $length $new_name $guides $span]
}
puts "eco: $still of [dict size $rerouted] nets routed again still have guides over twice their pins"

# remove the wires of every net whose pins changed or moved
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
puts "eco: wires of $touched more nets removed"

set stream [open $reports/figures_before.tcl w]
puts $stream [list set figures $figures]
close $stream
file delete {*}[dict values $spef_files]
write_db $grt_odb
puts "eco: written $grt_odb"
