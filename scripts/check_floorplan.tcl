# Floorplan and scan check

set misses 0

proc pass {text} {
  puts "  pass: $text"
}

proc miss {text} {
  global misses
  puts "  MISS: $text"
  incr misses
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Return the area covered by rectangles {x0 y0 x1 y1}, in the rectangles' units squared.
proc union_area {rectangles} {
  set xs {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    lappend xs $x0 $x1
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} continue
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

foreach name {CHECK_ODB CHECK_LEVEL CHECK_UTILIZATION CHECK_CHAINS CHECK_PIN_ORDER CHECK_LIMITS} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: $name is not set"
    exit 2
  }
}
set level $::env(CHECK_LEVEL)
foreach file [list $::env(CHECK_ODB) $::env(CHECK_PIN_ORDER) $::env(CHECK_LIMITS)] {
  if {![file exists $file]} {
    puts "check_floorplan: $file does not exist"
    exit 2
  }
}

puts "check_floorplan: $level, $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
}
puts "check_floorplan: [llength $cells] cells, [llength $macros] macros"

# check utilization
puts "utilization"
set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set covered {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set left [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
  set bottom [expr {$halo eq "NULL" ? 0 : [$halo yMin]}]
  set right [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
  set top [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
  lappend covered [list \
    [microns [expr {max([$box xMin] - $left, [$core xMin])}]] \
    [microns [expr {max([$box yMin] - $bottom, [$core yMin])}]] \
    [microns [expr {min([$box xMax] + $right, [$core xMax])}]] \
    [microns [expr {min([$box yMax] + $top, [$core yMax])}]]]
}
# At the top the hard placement blockages count with the halos. A tile's utilization is its
# cell area over its whole core.
foreach blockage [$block getBlockages] {
  if {$level ne "top" || [$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend covered [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set free_area [expr {$core_area - [union_area $covered]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set target $::env(CHECK_UTILIZATION)
set text [format "%.1f%% (cell area %.0f um2 over %.0f um2 of core outside macros, halos and blockages), target %s%%" \
  $utilization $cell_area $free_area $target]
# Port buffers, tie cells and repair in placement may add up to 5 points to the start, and the
# outline may leave it up to 6 points below the target.
if {$utilization > $target + 5.0 || $utilization < $target - 6.0} {
  miss $text
} else {
  pass $text
}

# check the macros, their orientation and their halos
puts "macros and keep-outs"
if {[llength $macros] == 0} {
  pass "no macros at this level"
}
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    miss "$name is placed $orientation, only R0 and MX are allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) <= 0} {
    miss "$name has no halo"
  }
}
if {[llength $macros] > 0} {
  pass "[llength $macros] macros checked for orientation, status, core and halo"
}

# check that no cell lies in a keep-out
# A cell counts by its centre, since a globally placed cell may still overlap a keep-out edge
# by part of its width before legalization.
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach rectangle $covered {
    lassign $rectangle x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {$intruders < 5} {
        puts "    [$inst getName] at ($x, $y) lies in a keep-out"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  miss "$intruders cells lie in macro halos"
} elseif {[llength $macros] > 0} {
  pass "no cell lies in a macro halo"
}

# check that the channels between tiles are at most 20 um wide
if {$level eq "top"} {
  set tiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "nbf_tile"} {
      lappend tiles [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [$inst getName]]
    }
  }
  set tiles [lsort -real -index 0 $tiles]
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    set channel [expr {[lindex $east 0] - [lindex $west 1]}]
    if {$channel > 20.0 + 1e-6} {
      miss [format "channel between %s and %s is %.2f um" [lindex $west 2] [lindex $east 2] $channel]
    } else {
      pass [format "channel between %s and %s is %.2f um" [lindex $west 2] [lindex $east 2] $channel]
    }
  }
}

# check the window merge of release 1.2 (CHECK_MERGE)
# Its 256 OR gates are fixed in feeder channel B, between bank 14's halo and the focus table's.
if {$level eq "top" && [info exists ::env(CHECK_MERGE)] && $::env(CHECK_MERGE)} {
  set west [$block findInst {u_bank\[14\]/u_macro}]
  set east [$block findInst {u_table/u_macro}]
  set north [$block findInst {u_bank\[15\]/u_macro}]
  if {$west eq "NULL" || $east eq "NULL" || $north eq "NULL"} {
    miss "bank 14, bank 15 or the focus table not found for the window merge"
  } else {
    set x0 [microns [[$west getBBox] xMax]]
    set y0 [microns [[$west getBBox] yMax]]
    set x1 [microns [[$east getBBox] xMin]]
    set y1 [microns [[$north getBBox] yMin]]
    set fixed 0
    set outside 0
    foreach inst $cells {
      if {![string match "u_distrib/*" [$inst getName]] ||
          ![string match "sg13g2_or2_*" [[$inst getMaster] getName]] ||
          [$inst getPlacementStatus] ne "FIRM"} continue
      incr fixed
      set box [$inst getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        incr outside
      }
    }
    set text [format "%d fixed window merge gates, %d outside feeder channel B from %.1f to %.1f um" \
      $fixed $outside $x0 $x1]
    if {$fixed != 256 || $outside > 0} {
      miss $text
    } else {
      pass $text
    }
  }
}

# check that every supply pin is on a supply net
set floating 0
foreach inst [concat $cells $macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  miss "$floating supply pins are on no net"
} else {
  pass "every supply pin is on a supply net"
}

# check the pins against the order file
puts "pins"
set expected {}
set order [open $::env(CHECK_PIN_ORDER)]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend expected "$bus\[$bit\]"
    }
  } elseif {[regexp {^(\w+)\[\*\]$} $line -> bus]} {
    set bits {}
    foreach term [$block getBTerms] {
      if {[regexp "^$bus\\\[(\\d+)\\\]$" [$term getName] -> bit]} {
        lappend bits $bit
      }
    }
    foreach bit [lsort -integer $bits] {
      lappend expected "$bus\[$bit\]"
    }
  } else {
    lappend expected $line
  }
}
close $order

set placed {}
set off_edge 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [$term getBBox]
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    miss "$name is not placed"
    continue
  }
  if {[$box yMin] != [$die yMin]} {
    if {$off_edge < 5} {
      puts "    $name at ([microns [$box xMin]], [microns [$box yMin]]) is not on the south edge"
    }
    incr off_edge
  }
  lappend placed [list [$box xMin] $name]
}
if {$off_edge > 0} {
  miss "$off_edge signal pins are off the south edge"
} else {
  pass "[llength $placed] signal pins on the south edge"
}
set actual {}
foreach entry [lsort -integer -index 0 $placed] {
  lappend actual [lindex $entry 1]
}
if {[lsort $actual] ne [lsort $expected]} {
  set unlisted {}
  foreach name $actual {
    if {$name ni $expected} {
      lappend unlisted $name
    }
  }
  set absent {}
  foreach name $expected {
    if {$name ni $actual} {
      lappend absent $name
    }
  }
  miss "pins and order file differ: not listed [lrange $unlisted 0 4], not ports [lrange $absent 0 4]"
} elseif {$actual ne $expected} {
  foreach got $actual want $expected {
    if {$got ne $want} break
  }
  miss "pins are out of order west to east: $got stands where $want should"
} else {
  pass "pins follow $::env(CHECK_PIN_ORDER) west to east"
}

# check the scan flops and chains
puts "scan"
set flops 0
set plain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set pins [lmap term [$master getMTerms] {$term getName}]
  if {"CLK" ni $pins || "GCLK" in $pins} continue
  incr flops
  if {"SCE" ni $pins} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  miss "[llength $plain] of $flops flops are not scan flops, such as [lrange $plain 0 2]"
} else {
  pass "all $flops flops are scan flops"
}

# count the chains
# A chain counts when its scan input drives a cell and its scan output is driven by one that
# is not a tie cell.
set inputs 0
set outputs 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} continue
  if {[string match {scan_in\[*\]} [$term getName]] && [llength [$net getITerms]] > 0} {
    incr inputs
  }
  if {[string match {scan_out\[*\]} [$term getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match *tie* [[[$iterm getInst] getMaster] getName]]} {
        incr outputs
      }
    }
  }
}
set chains $::env(CHECK_CHAINS)
if {$inputs == 0 && $outputs == 0} {
  puts "  note: scan chains are not stitched yet, so their count of $chains is not checked"
} elseif {$inputs != $chains || $outputs != $chains} {
  miss "$inputs scan inputs and $outputs scan outputs are connected, $chains chains expected"
} else {
  pass "$chains scan chains from scan_in to scan_out"
}

# check the routing layers against the limits
puts "routing layers"
set limits [open $::env(CHECK_LIMITS)]
set top_layer ""
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set tech [ord::get_db_tech]
set highest [$block getMaxRoutingLayer]
set lowest [$block getMinRoutingLayer]
if {$highest <= 0} {
  miss "the database carries no routing layers"
} else {
  set highest_name [[$tech findRoutingLayer $highest] getName]
  set lowest_name [[$tech findRoutingLayer $lowest] getName]
  if {$top_layer eq ""} {
    miss "$::env(CHECK_LIMITS) gives no top_layer"
  } elseif {$highest_name ne $top_layer} {
    miss "signals route $lowest_name to $highest_name, the limit is $top_layer"
  } else {
    pass "signals route $lowest_name to $highest_name, limit $top_layer"
  }
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high_pins 0
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level && [[$term getNet] getSigType] ni {POWER GROUND}} {
          incr high_pins
        }
      }
    }
  }
  if {$high_pins > 0} {
    miss "$high_pins signal pin shapes lie above $top_layer"
  }
}

if {$misses > 0} {
  puts "check_floorplan: $level FAILED with $misses misses"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
