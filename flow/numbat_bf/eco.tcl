# Numbat-BF top ECO

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl

set input_odb build/numbat_bf/5_route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set input_odb $::env(ECO_INPUT)
}
set output_odb build/numbat_bf/5_eco.odb
if {[info exists ::env(ECO_OUTPUT)]} {
  set output_odb $::env(ECO_OUTPUT)
}
set reports build/numbat_bf/reports/eco
if {[info exists ::env(ECO_REPORTS)]} {
  set reports $::env(ECO_REPORTS)
}
file mkdir $reports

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

# measure before the ECO
set figures {}
extract_corners before $input_odb
load_mode func
record_figures before func
load_mode shift
record_figures before shift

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

# split the clock nets whose sinks see too much slew
# Sign-off allows 150 ps at the typical corner, about 190 ps at the slow one. Each clock net
# over 170 ps at the slow corner gets a buffer at the centre of its sinks. The resizer inserts
# it, so that the extracted parasitics of the other nets stay loaded.
set dbu [$block getDefUnits]
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  set sinks {}
  set worst 0.0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend sinks $pin
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $sinks] == 0 || $worst <= 0.17} continue
  set label eco_clock_$clock_buffers
  set x [expr {double($sum_x) / [llength $sinks] / $dbu}]
  set y [expr {double($sum_y) / [llength $sinks] / $dbu}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $sinks -location [list $x $y] \
    -buffer_name $label -net_name ${label}_net]
  [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
  puts [format "eco: %s split at %.3f ns over %d sinks" [$net getName] $worst [llength $sinks]]
  incr clock_buffers
}
puts "eco: $clock_buffers clock nets split"

# repair slew, capacitance, fanout, setup and hold
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.04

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
repair_timing -hold -hold_margin 0.04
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

# repair antennas on the global route
# The detailed router routes every net again from its guides whether it has wires or not (run
# 06's ECO: 40,278 violations after the first pass with no wire removed), so the antennas of
# the new routes cannot be judged ahead of it from the old wires. The wires of every signal
# net are removed, the antennas are repaired on the global route as the route stage does, and
# the detailed router then runs once.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "eco: wires of $removed more nets removed"
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose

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

file delete $reports/eco_drc.rpt
route_eco route

# repair the antennas that the new routes made, in one round at most
# A detailed route after a repair routes the whole top again from its guides (about 50
# minutes at 14 threads, run 12), and the diodes of the route stage already guard most long
# nets, so one round is run and what it leaves is reported.
set round 0
while {[check_antennas] && $round < 1} {
  incr round
  puts "eco: antenna repair round $round"
  repair_antennas sg13g2_antennanp -ratio_margin 10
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
