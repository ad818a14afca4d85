# Numbat-BF top ECO, shared by its two sessions

set input_odb $::env(TOP_DIR)/5_route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set input_odb $::env(ECO_INPUT)
}
set output_odb $::env(TOP_DIR)/5_eco.odb
if {[info exists ::env(ECO_OUTPUT)]} {
  set output_odb $::env(ECO_OUTPUT)
}
set reports $::env(TOP_DIR)/reports/eco
if {[info exists ::env(ECO_REPORTS)]} {
  set reports $::env(ECO_REPORTS)
}
file mkdir $reports
set grt_odb $::env(TOP_DIR)/5_eco_grt.odb
if {[info exists ::env(ECO_GRT)]} {
  set grt_odb $::env(ECO_GRT)
}

# The SPEF reader does not find the coupling nodes that it names on a few hundred split nets
# (STA-1652). The timing read this way equals sign-off's, so the warnings are silenced.
suppress_message STA 1652

# Extract a written database as sign-off does and write one SPEF for each corner.
# Extraction reorders the wires of the database that it reads, and the detailed router then
# rejects some of them (DRT-1010), so it runs in a session of its own. Sign-off extracts once
# at nominal with its own via resistances, and scales the capacitance by 1.12 at the slow
# corner and by 0.88 at the fast one.
proc extract_corners {name odb} {
  global reports spef_files
  set script $reports/extract_$name.tcl
  set stream [open $script w]
  puts $stream "source flow/numbat_bf/views.tcl"
  puts $stream "read_db $odb"
  puts $stream {
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules}
  puts $stream "write_spef $reports/$name.spef"
  close $stream
  puts "eco: extracting $odb, see $reports/extract_$name.log"
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script \
    > $reports/extract_$name.log 2>@1

  set stream [open $reports/$name.spef]
  set text [read $stream]
  close $stream
  file delete $reports/$name.spef
  if {[info exists spef_files]} {
    file delete {*}[dict values $spef_files]
  }
  set spef_files {}
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "eco: no capacitance unit in $reports/$name.spef"
    }
    set file $reports/${name}_$corner.spef
    set stream [open $file w]
    puts -nonewline $stream $scaled
    close $stream
    dict set spef_files $corner $file
  }
  puts "eco: extracted $name"
}

# Load one mode with the extracted parasitics.
# The SDC's helper refuses to set an input delay twice against a reference pin, since OpenSTA
# crashes later if one is replaced. clear_sta drops every constraint and parasitic at once, so
# its record is emptied too. Nets that the ECO changed keep the wire model's estimate until the
# layout is extracted again. The flow view frees scan_en and test_mode so that hold repair sees
# the scan paths.
proc load_mode {mode} {
  global spef_files
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  estimate_parasitics -placement
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  switch $mode {
    func {read_sdc constraints/numbat_bf_func.sdc}
    shift {read_sdc constraints/numbat_bf_shift.sdc}
    flow {read_flow_constraints constraints/numbat_bf_func.sdc}
  }
  set_propagated_clock [all_clocks]
}

# Count the slew, capacitance and fanout violators in a report of report_check_types.
# A line that is not understood stops the run, so that a changed format never reads as clean.
proc count_violators {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set counts {slew 0 capacitance 0 fanout 0}
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
    if {[regexp {^\s*$|^-+$|^Pin\s+Limit\s} $line]} continue
    if {$section ne "" && [regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]*\s*\(VIOLATED\)$} $line]} {
      dict incr counts $section
      continue
    }
    error "eco: unread line in $file: $line"
  }
  return $counts
}

# Record the worst slacks and the violator counts of the loaded mode under a label.
proc record_figures {label mode} {
  global figures reports
  report_corner_timing "eco $label $mode"
  set recorded {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      lappend recorded "$mode $corner $check WNS (ns)" \
        [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
    }
    if {$mode eq "func"} {
      set file $reports/${label}_${corner}_checks.rpt
      report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $file
      dict for {check count} [count_violators $file] {
        lappend recorded "$corner $check violators" $count
      }
    }
  }
  foreach {name value} $recorded {
    dict set figures $label $name $value
    puts "eco: $label $name $value"
  }
}

# Give each net a list of its pins, to find the nets that the ECO touches.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Route the nets without wires, within the layers set above.
# tee runs its command without substitution, so the command is passed as a list. When the
# router finds a pin without an access point (DRT-1231) on a net that the ECO did not touch,
# that net's wires are removed as well and the route is run again.
proc route_eco {name} {
  global block reports
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log $reports/${name}_$attempt.log
    set failed [catch {
      tee -file $log [list detailed_route -output_drc $reports/eco_drc.rpt \
        -output_maze $reports/eco_maze.log -drc_report_iter_step 10 -verbose 1]
    } message]
    if {!$failed} {
      return
    }
    set stream [open $log]
    set lines [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $lines]
    if {[llength $pins] == 0} {
      error "eco: detailed_route failed: $message"
    }
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: wires of [$net getName] removed for pin access at $pin"
    }
  }
  error "eco: detailed_route still fails on pin access after three attempts"
}

# Split every clock net that antenna diodes have taken over the kit's fanout limit of 8, which
# counts a diode as a load: its other sinks are cut by place into groups of at most 8, at least
# two, each behind an sg13g2_buf_8 at its centre, and the diodes stay on the driver's net. The new buffers are
# legalized with every other cell locked. On a routed layout (routed 1) the change is made
# inside an incremental global route, which gives the new nets their guides and takes the old
# net's wires off. Returns the count of nets split.
proc split_overloaded_clock_nets {label {routed 0}} {
  global block
  set count 0
  set added {}
  set overloaded {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8} {
      lappend overloaded [list $net $loads]
    }
  }
  if {[llength $overloaded] == 0} {
    puts "eco: no clock net over the fanout limit ($label)"
    return 0
  }
  if {$routed} {
    global_route -start_incremental
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach entry $overloaded {
    lassign $entry net loads
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {max(2, int(ceil([llength $sinks] / 8.0)))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set part [lrange $sinks $first [expr {$first + $size - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach sink $part {
        lassign $sink x y iterm
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set dbu [$block getDefUnits]
      set name ${label}_[llength $added]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr {double($sum_x) / [llength $part] / $dbu}] [expr {double($sum_y) / [llength $part] / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      set new_net [[lindex $part 0 2] getNet]
      if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
        error "eco: no buffer inserted on clock net [$net getName]"
      }
      $new_net setSigType CLOCK
      lappend added $name
    }
    puts "eco: clock net [$net getName] had $loads loads with its diodes, split in $groups"
    incr count
  }
  if {[llength $added] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }
  if {$routed} {
    global_route -end_incremental -allow_congestion
  }
  puts "eco: $count clock nets over the fanout limit split ($label)"
  return $count
}
