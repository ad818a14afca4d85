# Numbat-BF top ECO, fifth round: named repairs, each cell placed next to its pins
#
# The rounds before this one legalized their new cells with every other cell locked. Where the
# rows are full, that put a cell at the nearest gap wide enough for it: in the fourth round the
# 207 new and resized cells moved 73 um on average and up to 275 um from their pins. Two delay
# cells of u_feeder1 landed 175 um from the nand3 gates between which they were inserted, and
# their four nets of about 0.3 pF each read -8.169 ns of setup at slow once routed (probe of the
# fourth round's route, before its antenna session). The rows under the sequencer and feeder 1,
# between bank 5 and the focus table, are 85 to 100% full in every 20 um square.
#
# This round starts again from the third round's layout (run 17) and repairs only what breaks
# a limit there, or comes within a margin of it, with the fewest cells:
# * a driver over its capacitance limit is resized to the smallest cell of its family whose
#   limit covers the load with 15% to spare; an SRAM output gets a buffer next to its pin;
# * an input pin over its slew limit gets a buffer next to it;
# * a clock net whose register clock pins see more than 0.205 ns at slow (sign-off allows 150 ps at typical,
#   0.211 ns at slow on the net that read 158.6 ps on run 17) has its driver resized from sg13g2_buf_8 to
#   sg13g2_buf_16;
# * an endpoint with less than 0.05 ns of hold slack at fast, in either mode, gets a delay cell
#   next to its pin, the shortest of the kit's three that meets the margin, where the setup
#   slack at slow allows it.
# Each new or resized cell is then placed in the row nearest its pins: the cells beside the
# chosen spot are pushed apart along their row as far as the new cell needs, rather than the
# new cell going to a distant gap. Every pushed cell's nets are routed again.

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

# rename the nets that share a name with an instance, as the second round does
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
load_mode shift
record_figures before shift
load_mode func
record_figures before func

# limits and margins of this round
set cap_spare 1.15
set clock_limit 0.205
set hold_margin 0.05
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Give a pin's centre in dbu.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leave the named nets out of the corners' SPEF files, so that they take the wire model's
# estimate. Names that the files' name map lacks, as new nets, are passed over.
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
      if {$at < 0 || $at > $map_end} continue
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
    puts "eco: [llength $cuts] nets left out of $file"
  }
}

# Give the name of the cell that drives a pin's net. insert_buffer appends a number to the name
# that it is given and puts the cell in the module of the pins, so a new cell is found from the
# pin that it drives.
proc driver_name {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  error "eco: no driver on the net of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Give the db pin of an STA pin name.
proc db_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    error "eco: no pin $name"
  }
  return [sta::sta_to_db_pin $pin]
}

# List the pins in a report of report_check_types that break a slew or capacitance limit, each
# as its check, its pin and its value. A line that is not understood stops the run, as in
# count_violators.
proc violating_pins {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set pins {}
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
    if {[regexp {^\s*$|^-+$|^Pin\s+Limit\s} $line]} continue
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]*\s*\(VIOLATED\)$} $line -> name value]} {
      if {$section in {slew capacitance}} {
        lappend pins [list $section $name $value]
      }
      continue
    }
    error "eco: unread line in $file: $line"
  }
  return $pins
}

# Read each cell's smallest output capacitance limit from the kit's slow Liberty, in pF.
# A cell without one stops the run.
set stream [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty [read $stream]
close $stream
set cap_limits {}
set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?\w+"?\s*\)} $liberty]
lappend starts [list [string length $liberty] [string length $liberty]]
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
  lassign [lindex $starts $i] from head_end
  set finish [lindex [lindex $starts [expr {$i + 1}]] 0]
  regexp {cell\s*\(\s*"?(\w+)"?} [string range $liberty $from $head_end] -> name
  set body [string range $liberty $head_end $finish]
  set limit ""
  foreach {m value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} $body] {
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  if {$limit ne ""} {
    dict set cap_limits $name $limit
  }
}
unset liberty
if {[dict size $cap_limits] < 50} {
  error "eco: only [dict size $cap_limits] cells with a capacitance limit in the slow Liberty"
}

# Give the smallest cell of a driver's family whose capacitance limit at slow covers a load
# with the spare above. A family is the name without its drive suffix, as sg13g2_buf_1 and
# sg13g2_buf_4; cells that the flow does not use are left out.
proc stronger_cell {master load} {
  global cap_spare cap_limits
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  dict for {name limit} $cap_limits {
    if {[string first $family $name] != 0} continue
    set size [string range $name [string length $family] end]
    if {![string is integer -strict $size] || $size <= $drive} continue
    if {$name in {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}} continue
    if {$limit < $load * $cap_spare} continue
    if {$best eq "" || $size < [lindex $best 1]} {
      set best [list $name $size]
    }
  }
  return [lindex $best 0]
}

# the pins that break a slew or capacitance limit at slow
set cap_fixes {}
set slew_fixes {}
set report $reports/before_slow_checks.rpt
foreach violation [violating_pins $report] {
  lassign $violation check name value
  set iterm [db_pin $name]
  if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
  if {$check eq "capacitance"} {
    dict set cap_fixes $name [list [$iterm getNet] $value]
  } elseif {[$iterm isInputSignal]} {
    dict set slew_fixes $name [$iterm getNet]
  } else {
    error "eco: output pin $name over its slew limit"
  }
}
puts "eco: [dict size $cap_fixes] drivers over a capacitance or slew limit, [dict size $slew_fixes] input pins over a slew limit"

# the clock nets whose register clock pins see too much slew
# Sign-off judges the clock slew at register and memory clock pins, so only those count here; a
# clock buffer's input that sees more is left, since resizing its driver moves the clock of
# every register behind it (with every clock net over 0.205 ns at any sink resized, 11 of them,
# setup at slow went from +0.021 to -0.027 ns in feeder 1).
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set clock_fixes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  set worst 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $name]
      if {![dict exists $register_clocks [get_full_name $pin]]} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $clock_limit && $driver ne ""} {
    dict set clock_fixes [[$driver getInst] getName] $worst
  }
}
puts "eco: [dict size $register_clocks] register clock pins, [dict size $clock_fixes] clock drivers whose register clock pins see over $clock_limit ns"

# the hold endpoints within the margin at fast, in both modes
proc hold_endpoints {mode} {
  global hold_margin
  set found {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[string first / [get_full_name $pin]] < 0} continue
    dict set found [get_full_name $pin] [get_property $path slack]
  }
  return $found
}
set hold_fixes [hold_endpoints func]
load_mode shift
dict for {name slack} [hold_endpoints shift] {
  if {![dict exists $hold_fixes $name] || [dict get $hold_fixes $name] > $slack} {
    dict set hold_fixes $name $slack
  }
}
puts "eco: [dict size $hold_fixes] endpoints with under $hold_margin ns of hold slack at fast"

# keep the placement and connections to compare against
set placement {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set placement [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
}
set connections [net_pins]

load_mode flow
global_route -start_incremental

# Each edit records the cell to place and the point, in dbu, that its origin should be near.
set targets {}

# The edits come in two kinds: buffers and delay cells are inserted first, and cells are resized
# after them. The resizer refuses to insert a buffer once a cell has been resized without the
# parasitics being estimated again (EST-0104), so each pass of inserts starts from load_mode.
set fix_count 0

# buffer an SRAM output over its capacitance limit at its pin
dict for {name fix} $cap_fixes {
  lassign $fix net load
  set iterm [db_pin $name]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
    }
  }
  lassign [pin_centre $iterm] x y
  set label ${label_prefix}_drive_$fix_count
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $label -net_name ${label}_net
  set buffer [driver_name [sta::sta_to_db_pin [lindex $loads 0]]]
  if {[string first $label $buffer] < 0} {
    error "eco: no buffer inserted at $name"
  }
  dict set targets $buffer [list $x $y]
  puts [format "eco: %s (%.1f fF) buffered at its pin by %s" $name [expr {$load * 1e3}] $buffer]
  incr fix_count
}

# buffer the input pins over their slew limit
dict for {name net} $slew_fixes {
  set iterm [db_pin $name]
  lassign [pin_centre $iterm] x y
  set label ${label_prefix}_load_$fix_count
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [get_pins $name]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $label -net_name ${label}_net
  set buffer [driver_name $iterm]
  if {[string first $label $buffer] < 0} {
    error "eco: no buffer inserted at $name"
  }
  dict set targets $buffer [list $x $y]
  puts "eco: $name on [$net getName] buffered at the pin by $buffer"
  incr fix_count
}

# Give each endpoint a delay cell, the shortest of the three, next to its pin, unless the setup
# slack at slow leaves less than 1 ns for it.
set hold_cells {}
set hold_count 0
proc add_delay_cells {endpoints} {
  global hold_cells hold_count targets label_prefix dbu delay_cells
  set left 0
  dict for {name slack} $endpoints {
    if {[dict exists $hold_cells $name]} continue
    set pin [get_pins $name]
    set setup 1e3
    set paths [find_timing_paths -to $pin -path_delay max -scenes slow]
    if {[llength $paths] > 0} {
      set setup [get_property [lindex $paths 0] slack]
    }
    if {$setup < 1.0} {
      puts [format "eco: hold at %s left, %.3f ns with %.3f ns of setup slack at slow" $name $slack $setup]
      incr left
      continue
    }
    set iterm [db_pin $name]
    lassign [pin_centre $iterm] x y
    set label ${label_prefix}_hold_$hold_count
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $label -net_name ${label}_net
    set cell [driver_name $iterm]
    if {[string first $label $cell] < 0} {
      error "eco: no delay cell inserted at $name"
    }
    dict set hold_cells $name $cell
    dict set targets $cell [list $x $y]
    incr hold_count
  }
  puts "eco: $hold_count delay cells in all, $left endpoints left for their setup slack"
}
add_delay_cells $hold_fixes

# resize the drivers over their capacitance limit
dict for {name fix} $cap_fixes {
  lassign $fix net load
  set inst [[db_pin $name] getInst]
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set cell [stronger_cell $master $load]
  if {$cell eq ""} {
    error "eco: no stronger cell than $master for $name at [expr {$load * 1e3}] fF"
  }
  set box [$inst getBBox]
  replace_cell [$inst getName] $cell
  dict set targets [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  puts [format "eco: %s (%.1f fF) resized from %s to %s" $name [expr {$load * 1e3}] $master $cell]
}

# resize the clock drivers
dict for {name worst} $clock_fixes {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set next [lindex $sizes [expr {[lsearch $sizes $master] + 1}]]
  if {[lsearch $sizes $master] < 0 || $next eq ""} {
    error "eco: clock driver $name is $master, which has no larger buffer"
  }
  set box [$inst getBBox]
  replace_cell $name $next
  dict set targets $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  puts [format "eco: clock driver %s resized from %s to %s, sinks at %.3f ns" $name $master $next $worst]
}

# The resized clock drivers move their sinks' clocks: endpoints that now come within the margin
# get delay cells of their own, in a pass of inserts of its own.
foreach mode {func shift} {
  load_mode $mode
  add_delay_cells [hold_endpoints $mode]
}

# lengthen the delay cells whose endpoints still miss the margin, in either mode
proc endpoint_hold {name} {
  set paths [find_timing_paths -to [get_pins $name] -path_delay min -scenes fast]
  if {[llength $paths] == 0} {
    return 1e3
  }
  return [get_property [lindex $paths 0] slack]
}
foreach mode {func shift} {
  load_mode $mode
  dict for {name label} $hold_cells {
    set inst [$block findInst $label]
    while {[endpoint_hold $name] < $hold_margin} {
      set master [[$inst getMaster] getName]
      set next [lindex $delay_cells [expr {[lsearch $delay_cells $master] + 1}]]
      if {$next eq ""} break
      replace_cell $label $next
    }
    puts [format "eco: %s %s with %s, hold %.3f ns at fast" $mode $name \
      [[$inst getMaster] getName] [endpoint_hold $name]]
  }
}

# place each new or resized cell next to its point
# The cells of each row are kept sorted by x. For each row within six rows of the point and
# each site within 30 um of it, the cost is the distance from the point plus the distance that
# the cells on either side must be pushed along the row to open a gap, plus 2 um for each
# pushed cell; macros, placement blockages and the row's ends stop a push. The cheapest spot
# is taken. Every cell that is not a macro may be pushed, except those placed by this round.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] \
    [$row getOrient] [$box dy]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc blocked {x0 y0 x1 y1} {
  global blockages
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}
set to_place [dict keys $targets]
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getName] in $to_place} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y cells} $row_cells {
  dict set row_cells $y [lsort -integer -index 0 $cells]
}

# Move a cell, keeping its placement status; the database refuses to move a FIRM cell.
proc move_inst {inst x y} {
  set status [$inst getPlacementStatus]
  if {$status eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  $inst setLocation $x $y
  if {$status in {FIRM PLACED}} {
    $inst setPlacementStatus $status
  } else {
    $inst setPlacementStatus PLACED
  }
}

proc place_near {inst tx ty} {
  global rows row_cells dbu
  set width [[$inst getMaster] getWidth]
  set reach [expr {round(30.0 * $dbu)}]
  set per_push [expr {round(2.0 * $dbu)}]
  set best ""
  foreach row $rows {
    lassign $row ry rx0 rx1 site orient height
    if {abs($ry - $ty) > 6 * $height} continue
    if {$rx1 < $tx - $reach || $rx0 > $tx + $reach} continue
    # the row's cells within 80 um of the reach; a push that reaches the last of them on
    # either side fails, since the cells beyond were not looked at
    set window {}
    set lower [expr {$tx - $reach - round(80.0 * $dbu)}]
    set upper [expr {$tx + $reach + $width + round(80.0 * $dbu)}]
    if {[dict exists $row_cells $ry]} {
      foreach cell [dict get $row_cells $ry] {
        lassign $cell x0 x1
        if {$x1 <= $lower} continue
        if {$x0 >= $upper} break
        lappend window $cell
      }
    }
    set first [expr {max($rx0, $tx - $reach)}]
    set first [expr {$rx0 + (($first - $rx0 + $site - 1) / $site) * $site}]
    for {set p $first} {$p <= min($rx1 - $width, $tx + $reach)} {incr p $site} {
      if {[blocked $p $ry [expr {$p + $width}] [expr {$ry + $height}]]} continue
      set cost [expr {abs($p - $tx) + abs($ry - $ty)}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      # split the window at the new cell's centre
      set centre [expr {$p + $width / 2}]
      set left {}
      set right {}
      foreach cell $window {
        lassign $cell x0 x1
        if {($x0 + $x1) / 2 < $centre} {
          set left [linsert $left 0 $cell]
        } else {
          lappend right $cell
        }
      }
      set moves {}
      set ok 1
      set cur [expr {$p + $width}]
      set last_right [lindex $right end 2]
      set last_left [lindex $left end 2]
      foreach cell $right {
        lassign $cell x0 x1 other
        if {$x0 >= $cur} break
        if {[$other getPlacementStatus] eq "LOCKED" || ($other eq $last_right && $x1 >= $upper)} {
          set ok 0
          break
        }
        set shift [expr {$cur - $x0}]
        set cur [expr {$x1 + $shift}]
        if {$cur > $rx1 || [blocked [expr {$x0 + $shift}] $ry $cur [expr {$ry + $height}]]} {
          set ok 0
          break
        }
        lappend moves [list $other [expr {$x0 + $shift}] $shift]
        set cost [expr {$cost + $shift + $per_push}]
      }
      if {!$ok} continue
      set cur $p
      foreach cell $left {
        lassign $cell x0 x1 other
        if {$x1 <= $cur} break
        if {[$other getPlacementStatus] eq "LOCKED" || ($other eq $last_left && $x0 <= $lower)} {
          set ok 0
          break
        }
        set shift [expr {$x1 - $cur}]
        set cur [expr {$x0 - $shift}]
        if {$cur < $rx0 || [blocked $cur $ry [expr {$x1 - $shift}] [expr {$ry + $height}]]} {
          set ok 0
          break
        }
        lappend moves [list $other [expr {$x0 - $shift}] $shift]
        set cost [expr {$cost + $shift + $per_push}]
      }
      if {!$ok} continue
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $p $ry $orient $moves]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no room for [$inst getName] within 30 um and six rows of its point"
  }
  lassign $best cost p ry orient moves
  foreach move $moves {
    lassign $move other x shift
    move_inst $other $x $ry
  }
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    move_inst $inst $p $ry
    $inst setPlacementStatus FIRM
  } else {
    $inst setOrient $orient
    move_inst $inst $p $ry
  }
  # keep the row's list sorted
  set cells {}
  foreach cell [dict get $row_cells $ry] {
    set other [lindex $cell 2]
    set box [$other getBBox]
    lappend cells [list [$box xMin] [$box xMax] $other]
  }
  set box [$inst getBBox]
  lappend cells [list [$box xMin] [$box xMax] $inst]
  dict set row_cells $ry [lsort -integer -index 0 $cells]
  return [list [expr {double(abs($p - $tx) + abs($ry - $ty)) / $dbu}] [llength $moves] \
    [expr {[llength $moves] ? [::tcl::mathfunc::max {*}[lmap m $moves {lindex $m 2}]] / double($dbu) : 0.0}]]
}

# widest cells first, so that narrow ones fill in around them
set order {}
dict for {name point} $targets {
  set inst [$block findInst $name]
  lappend order [list [[$inst getMaster] getWidth] $name]
}
set pushed_cells 0
foreach entry [lsort -integer -decreasing -index 0 $order] {
  set name [lindex $entry 1]
  set inst [$block findInst $name]
  lassign [dict get $targets $name] tx ty
  # aim the cell's centre at the point
  set tx [expr {$tx - [[$inst getMaster] getWidth] / 2}]
  lassign [place_near $inst $tx $ty] distance pushes push
  incr pushed_cells $pushes
  puts [format "eco: %s (%s) placed %.1f um from its point, %d cells pushed up to %.2f um" \
    $name [[$inst getMaster] getName] $distance $pushes $push]
}
puts "eco: [llength $order] cells placed, $pushed_cells pushes"
global_connect
if {[catch {check_placement -verbose} message]} {
  error "eco: the placement is not legal: $message"
}
report_cells $label_prefix

# the timing that the repair expects, with the changed nets estimated
# The nets whose pins changed are left out of the parasitics, so that they take the wire
# model's estimate rather than their old wires' extraction (the SRAM output buffered above read
# its old 65.6 fF otherwise). Nets whose cells only moved, by a few um, keep their extraction:
# left out as well (334 nets), they read hold at -0.268 ns at slow, where the wire model of a
# clock net that the pushes touch made a capture clock 0.4 ns later than its extraction, which
# its new route, along the same pins, does not.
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
set changed_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $connections $name]} continue
  set changed [expr {[dict get $connections $name] ne $pins}]
  if {!$changed} {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend changed_nets $name
  }
}
set rewired_nets {}
dict for {name pins} [net_pins] {
  if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
    lappend rewired_nets $name
  }
}
puts "eco: [dict size $moved] cells moved or resized, [llength $changed_nets] nets changed, [llength $rewired_nets] of them with new pins"
drop_spef_nets $rewired_nets
load_mode func
record_figures repaired func
load_mode shift
record_figures repaired shift

# route the changed nets globally
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco5_congestion.rpt

# remove the wires of every net whose pins changed or moved
# The incremental global route takes the wires off the nets that it routes again; any changed
# net that kept its wires loses them here, so that the detailed route connects it again.
set kept 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr kept
  }
}
puts "eco: wires of $kept more changed nets removed"

# the guides of the new nets against their pins
foreach name $to_place {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    set length 0
    foreach guide [$net getGuides] {
      set gbox [$guide getBox]
      incr length [expr {max([$gbox dx], [$gbox dy])}]
    }
    puts [format "eco: net %s of %s, %.0f um of guides over %.0f um of pins" [$net getName] \
      $name [expr {double($length) / $dbu}] $span]
  }
}

set stream [open $reports/figures_before.tcl w]
puts $stream [list set figures [dict create before [dict get $figures before]]]
close $stream
write_db $grt_odb
puts "eco: written $grt_odb"
