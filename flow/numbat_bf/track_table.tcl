# Numbat-BF top channel tracks

foreach name {TRACK_ODB TRACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "track_table: $name is not set"
    exit 2
  }
}
set resources_file flow/numbat_bf/route_resources.tcl
if {[info exists ::env(TRACK_RESOURCES)]} {
  set resources_file $::env(TRACK_RESOURCES)
}
foreach file [list $::env(TRACK_ODB) $resources_file] {
  if {![file readable $file]} {
    puts "track_table: $file not found"
    exit 2
  }
}

proc fail {text} {
  puts "track_table: $text"
  exit 2
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Return the distinct values of a list of numbers, merging those within a tolerance.
proc distinct {values tolerance} {
  set found {}
  foreach value [lsort -real $values] {
    if {[llength $found] == 0 || $value - [lindex $found end] > $tolerance} {
      lappend found $value
    }
  }
  return $found
}

read_db $::env(TRACK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
puts "track_table: read $::env(TRACK_ODB)"

# collect the banks, the focus table and the tiles
set banks {}
set tables {}
set tiles {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_* { lappend banks $inst }
    RM_IHPSG13_1P_512x64_* { lappend tables $inst }
    nbf_tile { lappend tiles $inst }
  }
}
if {[llength $banks] == 0 || [llength $tables] != 1 || [llength $tiles] == 0} {
  fail "expected banks, one focus table and tiles,\
    found [llength $banks], [llength $tables] and [llength $tiles]"
}
set table [lindex $tables 0]
set table_box [$table getBBox]

# sort the banks into rows and columns
set row_bottoms [distinct [lmap bank $banks {[$bank getBBox] yMin}] $dbu]
set column_lefts [distinct [lmap bank $banks {[$bank getBBox] xMin}] $dbu]
if {[llength $row_bottoms] != 4 || [llength $column_lefts] != 5} {
  fail "the banks stand in [llength $row_bottoms] rows and [llength $column_lefts] columns, not 4 and 5"
}
foreach index {1 2 3 4} {
  set row_top($index) 0
  set row_bottom($index) 1e12
}
for {set column 0} {$column < 5} {incr column} {
  set column_left($column) 1e12
  set column_right($column) 0
}
foreach bank $banks {
  set box [$bank getBBox]
  set row 0
  foreach bottom $row_bottoms {
    incr row
    if {abs([$box yMin] - $bottom) <= $dbu} break
  }
  set column -1
  foreach left $column_lefts {
    incr column
    if {abs([$box xMin] - $left) <= $dbu} break
  }
  set row_top($row) [expr {max($row_top($row), [$box yMax])}]
  set row_bottom($row) [expr {min($row_bottom($row), [$box yMin])}]
  set column_left($column) [expr {min($column_left($column), [$box xMin])}]
  set column_right($column) [expr {max($column_right($column), [$box xMax])}]
}

# find the channels
# A halo only keeps cells out, so the routing tracks of a channel run from macro edge to macro
# edge. The focus table stands in row 4 with its top in line with the banks, and channel B ends
# at its west edge.
set core [$block getCoreArea]
set tile_bottom [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
set channels {distribution A B}
set channel_box(distribution) [list [$core xMin] [expr {max($row_top(4), [$table_box yMax])}] \
  [$core xMax] $tile_bottom]
set channel_box(A) [list [$core xMin] $row_top(1) [$core xMax] $row_bottom(2)]
set channel_box(B) [list [$core xMin] $row_top(3) [$table_box xMin] $row_bottom(4)]
foreach channel $channels {
  lassign $channel_box($channel) x0 y0 x1 y1
  if {$y1 - $y0 < $dbu || $x1 - $x0 < $dbu} {
    fail "channel $channel not found between the macros"
  }
  puts [format "track_table: channel %-12s x %.2f to %.2f, y %.2f to %.2f (%.2f um high)" $channel \
    [microns $x0] [microns $x1] [microns $y0] [microns $y1] [microns [expr {$y1 - $y0}]]]
}

# place a cut in the middle of every bank column and column channel
# Column channel k lies between bank columns k - 1 and k.
set cuts {}
for {set column 0} {$column < 5} {incr column} {
  if {$column > 0} {
    set middle [expr {($column_right([expr {$column - 1}]) + $column_left($column)) / 2}]
    lappend cuts [list "channel $column" $middle]
  }
  lappend cuts [list "column $column" [expr {($column_left($column) + $column_right($column)) / 2}]]
}

# move each cut onto the nearest supply strap
# The straps' via stacks down to the Metal1 rails take Metal3 and Metal5 tracks at every other
# row, and a net that crosses a column must pass one of them, so a cut there finds the fewest
# free tracks.
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getDirection] ne "VERTICAL"} continue
      if {[$box yMax] - [$box yMin] < [$core dy] / 2} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $straps] == 0} {
  fail "no vertical supply straps, so the cuts have no place"
}
set cuts [lmap cut $cuts {
  lassign $cut cut_name middle
  set nearest [lindex $straps 0]
  foreach strap $straps {
    if {abs($strap - $middle) < abs($nearest - $middle)} {
      set nearest $strap
    }
  }
  list $cut_name $nearest $middle
}]

# choose the horizontal routing layers
# Metal1 lies under the routing range and carries the rails. TopMetal1 is vertical in the kit's
# technology, so the global router gives it no capacity across a vertical cut.
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
if {$min_level < 1 || $max_level < $min_level} {
  fail "the database carries no routing layer range"
}
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < $min_level || $level > $max_level} continue
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend layers $layer
  } else {
    puts "track_table: [$layer getName] is [string tolower [$layer getDirection]], so it has no tracks across a cut"
  }
}
if {[llength $layers] == 0} {
  fail "no horizontal routing layer between levels $min_level and $max_level"
}

# read the global route's layer adjustments
set stream [open $resources_file]
set resources [read $stream]
close $stream
foreach layer $layers {
  set name [$layer getName]
  set pattern "^\\s*set_global_routing_layer_adjustment\\s+$name\\s+(\[0-9.\]+)"
  if {![regexp -line $pattern $resources -> adjustment($name)]} {
    fail "$resources_file sets no adjustment for $name"
  }
  puts "track_table: $name adjustment $adjustment($name) from $resources_file"
}

# collect the shapes that take tracks, by layer
# A via of the supply grid is cut into its layers, and a macro's pins and obstructions are
# moved into place for its orientation.
foreach layer $layers {
  set stripes([$layer getName]) {}
  set obstructions([$layer getName]) {}
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          set name [[$shape getTechLayer] getName]
          if {![info exists stripes($name)]} continue
          lappend stripes($name) [list [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
            [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]]
        }
      } else {
        set name [[$box getTechLayer] getName]
        if {![info exists stripes($name)]} continue
        lappend stripes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [concat $banks $tables $tiles] {
  set master [$inst getMaster]
  set origin [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX}} {
    fail "[$inst getName] is $orientation, and only R0 and MX are read"
  }
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      set shapes [concat $shapes [$mpin getGeometry]]
    }
  }
  foreach shape $shapes {
    if {[$shape getTechLayer] eq "NULL"} continue
    set name [[$shape getTechLayer] getName]
    if {![info exists obstructions($name)]} continue
    if {$orientation eq "R0"} {
      set y0 [expr {[$origin yMin] + [$shape yMin]}]
      set y1 [expr {[$origin yMin] + [$shape yMax]}]
    } else {
      set y0 [expr {[$origin yMax] - [$shape yMax]}]
      set y1 [expr {[$origin yMax] - [$shape yMin]}]
    }
    lappend obstructions($name) [list [expr {[$origin xMin] + [$shape xMin]}] $y0 \
      [expr {[$origin xMin] + [$shape xMax]}] $y1]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {[info exists obstructions($name)]} {
    lappend obstructions($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Return the tracks at y values in tracks that a shape in shapes takes at x, with a wire's
# half width and spacing around each shape.
proc taken_tracks {tracks shapes x clearance} {
  set taken {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x < $x0 || $x > $x1} continue
    foreach y $tracks {
      if {$y > $y0 - $clearance && $y < $y1 + $clearance} {
        dict set taken $y 1
      }
    }
  }
  return $taken
}

# count the supply of every cut
foreach layer $layers {
  set name [$layer getName]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on $name"
  }
  set track_ys($name) [$grid getGridY]
  set clearance($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}
foreach channel $channels {
  lassign $channel_box($channel) x0 y0 x1 y1
  foreach cut $cuts {
    lassign $cut cut_name x
    if {$x <= $x0 || $x >= $x1} continue
    set total 0
    foreach layer $layers {
      set name [$layer getName]
      set tracks [lmap y $track_ys($name) {expr {$y >= $y0 && $y <= $y1 ? $y : [continue]}}]
      set striped [taken_tracks $tracks $stripes($name) $x $clearance($name)]
      set blocked [taken_tracks $tracks $obstructions($name) $x $clearance($name)]
      foreach y [dict keys $striped] {
        dict unset blocked $y
      }
      set free [expr {[llength $tracks] - [dict size $striped] - [dict size $blocked]}]
      set supply [expr {int(floor($free * (1.0 - $adjustment($name)) + 1e-9))}]
      set layer_supply($cut_name,$channel,$name) $supply
      set layer_detail($cut_name,$channel,$name) \
        [list [llength $tracks] [dict size $striped] [dict size $blocked] $supply]
      incr total $supply
    }
    set supply_total($cut_name,$channel) $total
  }
}
puts "track_table: supply counted at [llength $cuts] cuts"

# Return the nets that drive a net through buffers, inverters and delay cells.
proc driving_nets {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set next [$input getNet]
        if {[dict exists $found [$next getName]]} continue
        dict set found [$next getName] 1
        lappend waiting $next
      }
    }
  }
  return [dict keys $found]
}

# Return the nets that logic carries a net on to, up to the first registers.
proc to_registers {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach other [[$iterm getInst] getITerms] {
        if {![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
        set next [$other getNet]
        if {[dict exists $found [$next getName]]} continue
        dict set found [$next getName] 1
        lappend waiting $next
      }
    }
  }
  return [dict keys $found]
}

# sort the nets into classes
# The window broadcast and configuration nets reach the tiles' win_* and cfg_* pins, through
# the tiles' feed buffers. The window pair nets run from the pair gates through the merge to
# the distribution register.
set classes {broadcast pair configuration feeder clock other}
set net_class [dict create]
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match win_* $pin]} {
      set class broadcast
    } elseif {[string match cfg_* $pin]} {
      set class configuration
    } else {
      continue
    }
    foreach name [concat [list [$net getName]] [driving_nets $net]] {
      if {![dict exists $net_class $name]} {
        dict set net_class $name $class
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match u_window_pair* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set leaves 0
    foreach load [$net getITerms] {
      if {![string match u_window_pair* [[$load getInst] getName]]} {
        set leaves 1
      }
    }
    if {!$leaves} continue
    foreach name [concat [list [$net getName]] [to_registers $net]] {
      if {![dict exists $net_class $name]} {
        dict set net_class $name pair
      }
    }
  }
}

# measure each net's pin box and class
set net_boxes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  set class other
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set class clock
    } elseif {$class eq "other" && [regexp {^u_(feeder|wbuf)} [[$iterm getInst] getName]]} {
      set class feeder
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  if {[$net getSigType] eq "CLOCK"} {
    set class clock
  }
  if {$class ne "clock" && [dict exists $net_class [$net getName]]} {
    set class [dict get $net_class [$net getName]]
  }
  lappend net_boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $class]
}
puts "track_table: [llength $net_boxes] signal nets measured"

# count the demand of every cut
# A net counts in a channel when its pin box spans the cut and reaches into the channel's
# height, so a net that spans two channels counts in both.
foreach channel $channels {
  lassign $channel_box($channel) x0 y0 x1 y1
  foreach cut $cuts {
    lassign $cut cut_name x
    if {$x <= $x0 || $x >= $x1} continue
    foreach class $classes {
      set demand($cut_name,$channel,$class) 0
    }
    foreach net_box $net_boxes {
      lassign $net_box nx0 ny0 nx1 ny1 class
      if {$nx0 < $x && $nx1 > $x && $ny1 >= $y0 && $ny0 <= $y1} {
        incr demand($cut_name,$channel,$class)
      }
    }
  }
}

# write the table
set lines {}
lappend lines "Channel tracks of [$block getName] from $::env(TRACK_ODB)"
lappend lines ""
set header [format "%-10s %-12s" cut channel]
foreach layer $layers {
  append header [format " %9s" [$layer getName]]
}
append header [format " %6s %9s %5s %13s %6s %5s %5s %6s %6s" \
  supply broadcast pair configuration feeder clock other demand margin]
lappend lines $header
set short 0
foreach cut $cuts {
  lassign $cut cut_name x
  foreach channel $channels {
    if {![info exists supply_total($cut_name,$channel)]} continue
    set line [format "%-10s %-12s" $cut_name $channel]
    foreach layer $layers {
      append line [format " %9d" $layer_supply($cut_name,$channel,[$layer getName])]
    }
    set total 0
    append line [format " %6d" $supply_total($cut_name,$channel)]
    foreach class $classes width {9 5 13 6 5 5} {
      append line [format " %${width}d" $demand($cut_name,$channel,$class)]
      incr total $demand($cut_name,$channel,$class)
    }
    set margin [expr {$supply_total($cut_name,$channel) - $total}]
    append line [format " %6d %+6d" $total $margin]
    if {$margin < 0} {
      incr short
    }
    lappend lines $line
  }
}
lappend lines ""
lappend lines "Supply by layer: tracks in the channel's height, those taken by supply stripes and vias,"
lappend lines "those under macro pins and obstructions, and what the layer adjustment leaves"
lappend lines ""
lappend lines [format "%-10s %-12s %-9s %6s %7s %10s %10s %6s" \
  cut channel layer tracks stripes obstructed adjustment supply]
foreach cut $cuts {
  lassign $cut cut_name x
  foreach channel $channels {
    if {![info exists supply_total($cut_name,$channel)]} continue
    foreach layer $layers {
      set name [$layer getName]
      lassign $layer_detail($cut_name,$channel,$name) tracks striped blocked supply
      lappend lines [format "%-10s %-12s %-9s %6d %7d %10d %10.2f %6d" $cut_name $channel $name \
        $tracks $striped $blocked $adjustment($name) $supply]
    }
  }
}
lappend lines ""
lappend lines "Cuts on the strap nearest each middle:"
foreach cut $cuts {
  lassign $cut cut_name x middle
  lappend lines [format "  %-10s x = %8.2f, middle %8.2f" $cut_name [microns $x] [microns $middle]]
}
foreach channel $channels {
  lassign $channel_box($channel) x0 y0 x1 y1
  lappend lines [format "Channel %s: x %.2f to %.2f, y %.2f to %.2f" $channel \
    [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
}
file mkdir [file dirname $::env(TRACK_OUT)]
set stream [open $::env(TRACK_OUT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "track_table: $short cut and channel pairs short of tracks, written $::env(TRACK_OUT)"
