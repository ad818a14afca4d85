# Numbat-BF top global route channel check

foreach name {CHANNEL_ODB CHANNEL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "channel_check: $name is not set"
    exit 2
  }
}
if {![file readable $::env(CHANNEL_ODB)]} {
  puts "channel_check: $::env(CHANNEL_ODB) not found"
  exit 2
}

# count the tracks of the same database
# The track table reads the database, finds the channels and cuts and counts their supply. It
# stops with 2 when it cannot.
set ::env(TRACK_ODB) $::env(CHANNEL_ODB)
set ::env(TRACK_OUT) [file rootname $::env(CHANNEL_OUT)]_tracks.rpt
source flow/numbat_bf/track_table.tcl

proc stop {text} {
  puts "channel_check: $text"
  exit 2
}

# count the nets with guides and with wires
set guided 0
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "channel_check: $guided nets with guides, $wired with wires"
if {$guided == 0} {
  stop "no net has global route guides, so the usage cannot be counted"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  stop "no global route cell grid"
}
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]

# count the guides that cross each cut
# A net counts once for each place where one of its guides on the layer crosses the cut line
# with its centre inside the channel.
set layer_names [lmap layer $layers {$layer getName}]
foreach channel $channels {
  foreach cut $cuts {
    foreach name $layer_names {
      set usage([lindex $cut 0],$channel,$name) 0
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set crossings {}
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni $layer_names} continue
    set box [$guide getBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel_box($channel) x0 y0 x1 y1
      if {$middle < $y0 || $middle > $y1} continue
      foreach cut $cuts {
        lassign $cut cut_name x
        if {![info exists supply_total($cut_name,$channel)]} continue
        if {[$box xMin] < $x && [$box xMax] > $x} {
          dict set crossings "$cut_name,$channel,$name,$middle" 1
        }
      }
    }
  }
  foreach key [dict keys $crossings] {
    incr usage([join [lrange [split $key ,] 0 2] ,])
  }
}

set lines {}
lappend lines "Global route channel check of [$block getName] from $::env(CHANNEL_ODB)"
lappend lines ""
lappend lines "Usage: guides across each cut against the track table's supply"
lappend lines ""
lappend lines [format "%-10s %-12s %-9s %6s %6s %7s" cut channel layer supply usage margin]
set over_layers 0
foreach cut $cuts {
  set cut_name [lindex $cut 0]
  foreach channel $channels {
    if {![info exists supply_total($cut_name,$channel)]} continue
    foreach name $layer_names {
      set supply $layer_supply($cut_name,$channel,$name)
      set used $usage($cut_name,$channel,$name)
      set line [format "%-10s %-12s %-9s %6d %6d %+7d" $cut_name $channel $name $supply $used \
        [expr {$supply - $used}]]
      if {$used > $supply} {
        append line "  OVER"
        incr over_layers
      }
      lappend lines $line
    }
  }
}
lappend lines ""
lappend lines "Usage against the track table's demand, all layers"
lappend lines ""
lappend lines [format "%-10s %-12s %6s %6s %6s" cut channel supply demand usage]
foreach cut $cuts {
  set cut_name [lindex $cut 0]
  foreach channel $channels {
    if {![info exists supply_total($cut_name,$channel)]} continue
    set total_demand 0
    foreach class $classes {
      incr total_demand $demand($cut_name,$channel,$class)
    }
    set total_usage 0
    foreach name $layer_names {
      incr total_usage $usage($cut_name,$channel,$name)
    }
    lappend lines [format "%-10s %-12s %6d %6d %6d" $cut_name $channel $supply_total($cut_name,$channel) \
      $total_demand $total_usage]
  }
}
puts "channel_check: usage counted, $over_layers cut layers over their supply"

# find the broadcast nets
# A broadcast net reaches the pins of two or more tiles, through the feed buffers, or is a net
# of the distribution register on its way to a tile.
set reached [dict create]
set rooted [dict create]
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set chain [list $net]
    while 1 {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} break
      set next ""
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          set next [$other getNet]
        }
      }
      if {$next eq "" || $next eq "NULL"} break
      set net $next
      lappend chain $net
    }
    set from_register [expr {$driver ne "" && [[$driver getMaster] isSequential] \
      && [string match u_distrib/* [$driver getName]]}]
    foreach net $chain {
      dict set reached [$net getName] [$tile getName] 1
      if {$from_register} {
        dict set rooted [$net getName] 1
      }
    }
  }
}
set broadcast {}
dict for {name tiles_reached} $reached {
  if {[dict size $tiles_reached] >= 2 || [dict exists $rooted $name]} {
    lappend broadcast $name
  }
}
if {[llength $broadcast] == 0} {
  stop "no broadcast net found"
}

# Return the length of a routed wire in database units, from point to point along its paths.
set decoder [odb::dbWireDecoder]
proc wire_length {wire} {
  global decoder
  $decoder begin $wire
  set length 0
  set last {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) \
          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

# measure each broadcast net against its pins' span
# Guides are whole global route cells, so a net's guide length runs between cell centres and
# a net is held to 1.5 times its span plus one cell.
set source [expr {$wired > 0 ? "wire" : "guides"}]
set measured {}
foreach name $broadcast {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$source eq "wire"} {
    if {[$net getWire] eq "NULL"} {
      stop "$name has no wire in a routed database"
    }
    set routed [wire_length [$net getWire]]
  } else {
    set routed 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set routed [expr {$routed + abs([$box dx] - [$box dy])}]
    }
    if {$routed == 0 && [llength [$net getGuides]] == 0} {
      stop "$name has no guides"
    }
  }
  set ratio [expr {$span > 0 ? double($routed) / $span : 0.0}]
  set over [expr {$routed > 1.5 * $span + $gcell}]
  lappend measured [list $name [microns $span] [microns $routed] $ratio $over]
}
set over_nets [lsearch -all -inline -index 4 $measured 1]
puts "channel_check: [llength $measured] broadcast nets measured by $source,\
  [llength $over_nets] over 1.5 times their span"

lappend lines ""
lappend lines "Broadcast nets: routed length ($source) against the pins' span"
lappend lines ""
lappend lines "[llength $measured] nets, [llength $over_nets] over 1.5 times their span plus one global\
  route cell ([microns $gcell] um)"
set bands {1.5 2 3 5 7 1e9}
foreach low [lrange $bands 0 end-1] high [lrange $bands 1 end] {
  set count 0
  foreach entry $over_nets {
    set ratio [lindex $entry 3]
    if {$ratio >= $low && $ratio < $high} {
      incr count
    }
  }
  set label [expr {$high > 100 ? "$low or more" : "$low to $high"}]
  lappend lines [format "  %-12s times the span: %d" $label $count]
}
lappend lines ""
lappend lines [format "%-48s %9s %9s %6s" net "span (um)" "routed" ratio]
foreach entry [lrange [lsort -real -decreasing -index 3 $measured] 0 9] {
  lassign $entry name span routed ratio over
  lappend lines [format "%-48s %9.1f %9.1f %6.2f%s" [string map {\\ ""} $name] $span $routed $ratio \
    [expr {$over ? "  OVER" : ""}]]
}

# write the report and judge
file mkdir [file dirname $::env(CHANNEL_OUT)]
set stream [open $::env(CHANNEL_OUT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$over_layers > 0 || [llength $over_nets] > 0} {
  puts "channel_check: FAIL, $over_layers cut layers over their supply,\
    [llength $over_nets] broadcast nets over 1.5 times their span"
  exit 1
}
puts "channel_check: PASS, written $::env(CHANNEL_OUT)"
