# Numbat-BF top clock distribution

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
source scripts/clock_report.tcl
read_db $::env(TOP_DIR)/3_dpl.odb
read_flow_constraints constraints/numbat_bf_func.sdc
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Estimate clock wires with the resistance of long clock routes
# The trunk's segments run up to 600 um. Run numbat_bf 20's clock nets over 400 um lie 12% on
# Metal2, 41% on Metal3, 28% on Metal4, 18% on Metal5 and 2% on TopMetal1, which is 1.23 ohm/um,
# half of the platform's clock value, so the trunk would otherwise read twice its delay.
set_wire_rc -clock -resistance 1.23E-03 -capacitance 2.40E-04

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set halo 10.0
set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master [$db findMaster sg13g2_buf_8]

# Return an instance's or a pin's centre in um.
proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Return the centroid in um of a list of objects with a bounding box.
proc centroid {objects} {
  set sum_x 0.0
  set sum_y 0.0
  foreach object $objects {
    lassign [centre_of $object] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]]
}

# Return the half perimeter in um of the box around a list of objects.
proc spread {objects} {
  set xs {}
  set ys {}
  foreach object $objects {
    lassign [centre_of $object] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cut a list of objects into groups of at most size members with a half perimeter of at most
# reach um: cut at the longer side of their box, with as many whole groups on each side as the
# count allows, so that the groups come out nearly full.
proc bisect {objects size reach} {
  set count [llength $objects]
  set groups [expr {int(ceil($count / double($size)))}]
  if {$count <= 1 || ($groups <= 1 && [spread $objects] <= $reach)} {
    return [list $objects]
  }
  set groups [expr {max(2, $groups)}]
  set keyed {}
  foreach object $objects {
    lappend keyed [list {*}[centre_of $object] $object]
  }
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -real -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set cut [expr {max(1, int(round($count * ($groups / 2) / double($groups))))}]
  set lower [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] {lindex $entry 2}]
  set upper [lmap entry [lrange $keyed $cut end] {lindex $entry 2}]
  return [concat [bisect $lower $size $reach] [bisect $upper $size $reach]]
}

# Return the input pins on a net, the driver aside.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Create a clock net of its own name.
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Create a buffer at a location in um, driving a new net of the same name.
proc place_buffer {master name x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  set net [clock_net $name]
  [$buffer findITerm X] connect $net
  $buffer setLocation [dbu_of $x] [dbu_of $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc dbu_of {value} {
  return [expr {round($value * $::dbu)}]
}

# Move pins from their net to another.
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# find the floorplan
# The bank rows, the table and the tile row are read from the macros, the channels between
# them from the rows' edges.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set banks {}
set tiles {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_256x32* $name]} {
    lappend banks $inst
  } elseif {[string match RM_IHPSG13_1P_512x64* $name]} {
    set table $inst
  } elseif {$name eq "nbf_tile"} {
    lappend tiles $inst
  }
}
set row_bottoms [lsort -real -unique [lmap bank $banks {expr {[[$bank getBBox] yMin] / double($dbu)}}]]
set row_tops [lsort -real -unique [lmap bank $banks {expr {[[$bank getBBox] yMax] / double($dbu)}}]]
if {[llength $row_bottoms] != 4} {
  error "clock: [llength $row_bottoms] bank rows found, 4 expected"
}
set table_box [$table getBBox]
set table_left [expr {[$table_box xMin] / double($dbu)}]
set table_bottom [expr {[$table_box yMin] / double($dbu)}]
set tile_bottom [tcl::mathfunc::min {*}[lmap tile $tiles {expr {[[$tile getBBox] yMin] / double($dbu)}}]]
set south_y [expr {($core_bottom + [lindex $row_bottoms 0] - $halo) / 2}]
set channel_a_y [expr {([lindex $row_tops 0] + [lindex $row_bottoms 1]) / 2}]
set channel_b_y [expr {([lindex $row_tops 2] + [lindex $row_bottoms 3]) / 2}]
set sequencer_y [expr {([lindex $row_tops 1] + $table_bottom) / 2}]
set distribution_y [expr {([lindex $row_tops 3] + $tile_bottom) / 2}]

# The column channels are the gaps between the banks of row 1.
set row1 [lsort -real [lmap bank $banks {
  if {[[$bank getBBox] yMin] / double($dbu) != [lindex $row_bottoms 0]} continue
  expr {[[$bank getBBox] xMin] / double($dbu)}
}]]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set column_channels {}
foreach left [lrange $row1 0 end-1] right [lrange $row1 1 end] {
  lappend column_channels [expr {($left + $bank_width + $right) / 2}]
}
lassign [centre_of [lindex [[$block findBTerm clk] getBPins] 0]] pin_x pin_y
set spine_x [lindex [lsort -real -index 1 [lmap x $column_channels {list $x [expr {abs($x - $pin_x)}]}]] 0 0]
set east_channel [tcl::mathfunc::max {*}[lmap x $column_channels {expr {$x < $table_left ? $x : 0}}]]
puts [format "clock: south strip %.1f, channel A %.1f, sequencer %.1f, channel B %.1f, distribution %.1f um" \
  $south_y $channel_a_y $sequencer_y $channel_b_y $distribution_y]
puts [format "clock: clk pin at %.2f um, spine in the column channel at %.1f um, channel B ends at %.1f um" \
  $pin_x $spine_x $east_channel]

# take every load off clk
set clk_net [[$block findBTerm clk] getNet]
set clk_loads [loads_of $clk_net]
set registers {}
set gates {}
set memories {}
set tile_feeds {}
foreach iterm $clk_loads {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend memories $iterm
  } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isSequential]} {
    lappend registers $iterm
  } elseif {[string match sg13g2_buf_* [$master getName]]} {
    lappend tile_feeds $inst
  } else {
    error "clock: [$inst getName] ([$master getName]) on clk is no register, gate, memory or tile feed"
  }
  $iterm disconnect
}
puts "clock: clk drove [llength $registers] registers, [llength $gates] gates, [llength $memories] memories and [llength $tile_feeds] tile feeds"

# clone the large gates
# A gate over 56 registers needs three buffer levels under it, and sg13g2_slgcp_1 is too weak
# to drive leaf buffers far apart (1.5 ns into a clone's leaves spread over 900 um), so the
# registers of every gate over 8 are cut into groups of at most 56 within 300 um (7 leaf
# buffers of 8, so that the net above them keeps a load to spare for a diode), and each group
# gets a copy of the gate with the same enable. No subtree under a gate is then deeper than two
# buffer levels.
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {[llength [loads_of $output]] <= 8} continue
  set groups [bisect [loads_of $output] 56 300.0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in {GCLK CLK}} continue
      [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set net [clock_net $name]
    move_pins $group $net
    [$clone findITerm GCLK] connect $net
    lappend gates $clone
    incr clones
  }
}
puts "clock: $clones gate copies added"

# place each gate at the centre of its registers
foreach gate $gates {
  lassign [centroid [loads_of [[$gate findITerm GCLK] getNet]]] x y
  $gate setLocation [dbu_of $x] [dbu_of $y]
  $gate setPlacementStatus PLACED
}

# group the sinks under taps
# A tap is a buffer at the centre of its sinks, driven from the trunk. Registers go in groups of
# at most 56 within 500 um, so that a tap drives their leaf buffers directly, and gates in groups
# of 7 within 500 um (one load is left for an antenna diode on wires that long: run 23's tap net
# clock_tap_23 took two). Gates that drive their registers directly and gates
# with a tree of their own get separate taps, since the second kind reaches its registers a
# buffer level later. Each memory and each tile feed is a tap of its own.
set taps {}
set tap_count 0

# Create a tap of a kind over sinks (pins), with the register clock pins that it times.
proc add_tap {kind sinks timed} {
  global tap_master taps tap_count
  lassign [centroid $sinks] x y
  set buffer [place_buffer $tap_master "clock_tap_$tap_count" $x $y]
  move_pins $sinks [[$buffer findITerm X] getNet]
  lappend taps [dict create kind $kind buffer $buffer timed $timed pads 0]
  incr tap_count
  return $buffer
}

# Return the clock pins of the registers behind a list of gates' clock pins.
proc gated_registers {gate_pins} {
  set pins {}
  foreach pin $gate_pins {
    lappend pins {*}[loads_of [[[$pin getInst] findITerm GCLK] getNet]]
  }
  return $pins
}

foreach group [bisect $registers 56 500.0] {
  add_tap registers $group $group
}
set direct {}
set deep {}
foreach gate $gates {
  if {[llength [loads_of [[$gate findITerm GCLK] getNet]]] <= 8} {
    lappend direct [$gate findITerm CLK]
  } else {
    lappend deep [$gate findITerm CLK]
  }
}
foreach group [bisect $direct 7 500.0] {
  add_tap gates $group [gated_registers $group]
}
foreach group [bisect $deep 7 500.0] {
  add_tap gated_trees $group [gated_registers $group]
}

# Place each memory's tap beyond the halo on its pin side.
foreach pin $memories {
  set memory [$pin getInst]
  set buffer [add_tap memory [list $pin] [list $pin]]
  lassign [centre_of $pin] x y
  set box [$memory getBBox]
  if {$y > ([$box yMin] + [$box yMax]) / 2.0 / $dbu} {
    set y [expr {[$box yMax] / double($dbu) + $halo + 1.0}]
  } else {
    set y [expr {[$box yMin] / double($dbu) - $halo - 5.0}]
  }
  $buffer setLocation [dbu_of $x] [dbu_of $y]
}
foreach feed $tile_feeds {
  lappend taps [dict create kind tile buffer $feed timed [loads_of [[$feed findITerm X] getNet]] pads 0]
}
puts "clock: [llength $taps] taps"
foreach kind {registers gates gated_trees memory tile} {
  puts "clock: [llength [lsearch -all -index 1 $taps $kind]] taps over $kind"
}

# build the trunk
# sg13g2_buf_16 stages every 600 um at most, from a root at the clk pin: a spine up the column
# channel nearest the pin, from which ribs run east and west along the south strip, feeder
# channel A, feeder channel B and the distribution channel, and east of bank column 2 a rib
# through the sequencer under the table. The tiles' pins have a rib of their own in the
# distribution channel, with no other load, since they set the target. Each segment of the
# trunk is one net driven by one stage, with at most 8 loads.
set segments {}
set trunk_count 0

# Place the stages of a rib from a start point to an end point and return its last net.
proc build_rib {name parent x0 y0 x1 y1 {use all}} {
  global trunk_master segments trunk_count
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set dx [expr {$length > 0 ? ($x1 - $x0) / $length : 0}]
  set dy [expr {$length > 0 ? ($y1 - $y0) / $length : 0}]
  set stages [expr {max(1, int(ceil($length / 600.0)))}]
  set step [expr {$length / $stages}]
  set input $parent
  for {set index 0} {$index < $stages} {incr index} {
    set start [expr {$index * $step}]
    set x [expr {$x0 + $dx * $start}]
    set y [expr {$y0 + $dy * $start}]
    set stage [place_buffer $trunk_master "clock_trunk_${name}_$index" $x $y]
    [$stage findITerm A] connect $input
    set input [[$stage findITerm X] getNet]
    lappend segments [list $input $x $y [expr {$x + $dx * $step}] [expr {$y + $dy * $step}] $use]
    incr trunk_count
  }
  return $input
}

# Return the net of the trunk segment of a use nearest a point, among those with fewer than 8
# loads, and its distance.
proc nearest_segment {x y {use all}} {
  global segments
  set best ""
  set best_distance 1e12
  foreach segment $segments {
    lassign $segment net x0 y0 x1 y1 kind
    if {$kind ne $use || [llength [loads_of $net]] >= 8} continue
    set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
    set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no trunk segment has a load to spare near ($x, $y)"
  }
  return [list $best $best_distance]
}

set root [place_buffer $trunk_master clock_root $pin_x $south_y]
[$root findITerm A] connect $clk_net
set root_net [[$root findITerm X] getNet]
lappend segments [list $root_net $pin_x $south_y $pin_x $south_y all]
build_rib spine $root_net $spine_x $south_y $spine_x $distribution_y
build_rib south_east $root_net [expr {$pin_x + 20}] $south_y [expr {$core_right - 20}] $south_y
if {$pin_x - $core_left > 120} {
  build_rib south_west $root_net [expr {$pin_x - 20}] $south_y [expr {$core_left + 20}] $south_y
}
foreach {name y west east} [list a $channel_a_y [expr {$core_left + 20}] [expr {$core_right - 20}] \
  b $channel_b_y [expr {$core_left + 20}] $east_channel \
  distribution $distribution_y [expr {$core_left + 20}] [expr {$core_right - 20}]] {
  set parent [lindex [nearest_segment $spine_x $y] 0]
  set last($name) [build_rib ${name}_east $parent $spine_x $y $east $y]
  build_rib ${name}_west $parent $spine_x $y $west $y
}
build_rib sequencer $last(b) $east_channel $sequencer_y [expr {$core_right - 20}] $sequencer_y
set parent [lindex [nearest_segment $spine_x $distribution_y] 0]
build_rib tiles_east $parent $spine_x [expr {$distribution_y + 20}] [expr {$core_right - 20}] \
  [expr {$distribution_y + 20}] tiles
build_rib tiles_west $parent $spine_x [expr {$distribution_y + 20}] [expr {$core_left + 20}] \
  [expr {$distribution_y + 20}] tiles
puts "clock: $trunk_count trunk stages in [llength $segments] segments"

# hang the taps on the trunk through branch buffers
# Taps hung on the trunk directly loaded each segment with up to 8 wires of 100 to 300 um, which
# slowed its stage to 0.25 ns and its slew to 250 ps at slow. Each segment's taps are therefore
# grouped by place, at most 7 within 400 um (one load is left for an antenna diode on these long
# wires, since the kit's fanout limit of 8 counts diodes), and each group is driven by an sg13g2_buf_16 on the
# segment at the point nearest the group, so that the trunk carries only short stubs. A memory
# or tile tap, which is late already and sits close to its rib, hangs on its segment directly.
set branch_count 0
set by_segment [dict create]
foreach tap $taps {
  set buffer [dict get $tap buffer]
  lassign [centre_of $buffer] x y
  set use [expr {[dict get $tap kind] eq "tile" ? "tiles" : "all"}]
  set best ""
  set best_distance 1e12
  foreach segment $segments {
    lassign $segment net x0 y0 x1 y1 kind
    if {$kind ne $use} continue
    set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
    set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $segment
      set best_distance $distance
    }
  }
  if {[dict get $tap kind] in {memory tile}} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 0]
  } else {
    dict lappend by_segment $best [$buffer findITerm A]
  }
}
dict for {segment inputs} $by_segment {
  lassign $segment net x0 y0 x1 y1 kind
  foreach group [bisect $inputs 7 400.0] {
    lassign [centroid $group] x y
    set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
    set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
    set branch [place_buffer $trunk_master "clock_branch_$branch_count" $px $py]
    [$branch findITerm A] connect $net
    foreach input $group {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [[$branch findITerm X] getNet]
    }
    incr branch_count
  }
}
foreach segment $segments {
  set net [lindex $segment 0]
  if {[llength [loads_of $net]] > 8} {
    error "clock: trunk segment [$net getName] has [llength [loads_of $net]] loads"
  }
}
puts "clock: $branch_count branch buffers"

# build the local trees
# Every net under a tap or a gate with more than 8 sinks, or with sinks spread over more than
# 200 um (half perimeter), gets leaf buffers over groups of at most 8 sinks within 200 um, and
# levels of buffers above them, in groups of at most 7 within 400 um (a load to spare for an
# antenna diode on the longer wires), where there are more leaves. Run 23 left nets of at most 8
# sinks unbuffered however far apart their sinks were: its repair round split 305 of them for
# slew, and one tap net's 8 registers took 2 antenna diodes, over the fanout limit of 8.
# The tree builder put a root buffer of its own on every such net and two levels under it (1,327
# buffers, and five levels from a tap to the registers of a gate), so it builds only the AHB
# clock's tree. The kit's Liberty allows a fanout of 8 on clock nets too.
set leaf_master [$db findMaster sg13g2_buf_4]
set branch_master [$db findMaster sg13g2_buf_8]
set tree_buffers 0

# Buffer the sinks of a net in levels of at most 8.
proc build_tree {net} {
  global leaf_master branch_master tree_buffers
  set sinks [loads_of $net]
  set level 0
  set master $leaf_master
  set reach 200.0
  set size 8
  while {[llength $sinks] > $size || ($level == 0 && [llength $sinks] > 1 && [spread $sinks] > $reach)} {
    set inputs {}
    set index 0
    foreach group [bisect $sinks $size $reach] {
      lassign [centroid $group] x y
      set buffer [place_buffer $master "[$net getName]_L${level}_$index" $x $y]
      move_pins $group [[$buffer findITerm X] getNet]
      [$buffer findITerm A] connect $net
      lappend inputs [$buffer findITerm A]
      incr index
      incr tree_buffers
    }
    set sinks $inputs
    incr level
    set master $branch_master
    set reach 400.0
    set size 7
  }
}

foreach tap $taps {
  if {[dict get $tap kind] in {registers gates gated_trees}} {
    build_tree [[[dict get $tap buffer] findITerm X] getNet]
  }
}
foreach gate $gates {
  build_tree [[$gate findITerm GCLK] getNet]
}
# The gates of the AHB clock (the slave's register and memory port gates) get the same trees:
# the tree builder below builds only the ahb_hclk net itself and stops at their clock pins
# (run 23: three gated hclk nets of 12 to 32 registers left without a buffer).
set hclk_gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || [lsearch -exact $gates $inst] >= 0} continue
  build_tree [[$inst findITerm GCLK] getNet]
  incr hclk_gates
}
puts "clock: $tree_buffers buffers in the local trees, $hclk_gates gates off clk"
clock_tree_synthesis -clk_nets [[[$block findBTerm ahb_hclk] getNet] getName] -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load -apply_ndr none

# read the constraints again
# Port budgets count from the mean arrival of the built tree, which the SDC measures only once
# clock_tree_built is set.
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# buffer every gated net
# sg13g2_slgcp_1 is a weak driver. On run 24's placement, 536 of the 591 gated nets read an edge
# over 150 ps at slow at their sinks (up to 0.77 ns), against the repair round's limit of 170 ps,
# and run 23's repair round split 305 such nets on the routed layout, after the balance. Every
# gate therefore drives one buffer beside it (sg13g2_buf_4 over registers, sg13g2_buf_8 over a
# tree), here, where the balance below counts its delay. All gates get one, so that the gates of
# a tap stay at the same depth.
sta::find_timing_cmd 0
set histogram [dict create]
set edge_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set worst 0.0
  set sinks [loads_of $net]
  set master $leaf_master
  foreach iterm $sinks {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set master $branch_master
    }
  }
  dict incr histogram [expr {int($worst * 20) / 20.0}]
  lassign [centroid $sinks] x y
  set buffer [place_buffer $master "[$net getName]_L_edge" $x $y]
  move_pins $sinks [[$buffer findITerm X] getNet]
  [$buffer findITerm A] connect $net
  incr edge_buffers
}
foreach bin [lsort -real [dict keys $histogram]] {
  set count [dict get $histogram $bin]
  puts [format "clock: gated nets with an edge of %.2f to %.2f ns at slow: %d" $bin [expr {$bin + 0.05}] $count]
}
puts "clock: $edge_buffers gated nets buffered"
global_connect
detailed_placement
estimate_parasitics -placement

# balance the taps for arrival at the registers
# Each tap's trunk delay must be the target insertion less its own tree's delay, so the early
# taps get delay cells between the trunk and the tap buffer. The target is the latest tap. A
# memory's clock is timed against its design offset from the registers, and a tile's pin
# against the tile's own insertion at the slow corner, the mean of the two clock tree paths of
# its view.
# The offsets are the specification's design figures at the slow corner (see the plan's memory
# clock arrival), the banks' and the focus table's.
set memory_offsets {RM_IHPSG13_1P_256x32_c2_bm_bist -1.25 RM_IHPSG13_1P_512x64_c2_bm_bist -1.40}
set tile_insertion ""
set stream [open $::env(TILE_LIB_SLOW)]
set text [read $stream]
close $stream
set paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {[regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    lappend paths $value
  }
}
if {[llength $paths] != 2} {
  error "clock: no clock tree paths in $::env(TILE_LIB_SLOW)"
}
set tile_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
puts [format "clock: tile insertion %.3f ns at slow, memory offsets %s" $tile_insertion $memory_offsets]

# Return a tap's mean arrival at slow as its registers see it.
proc tap_arrival {tap} {
  global memory_offsets tile_insertion
  sta::find_timing_cmd 0
  set sum 0.0
  foreach iterm [dict get $tap timed] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrivals [clock_pin_arrivals $pin clk]
    if {![dict exists $arrivals slow]} {
      error "clock: no clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $arrivals slow]}]
  }
  set mean [expr {$sum / [llength [dict get $tap timed]]}]
  switch [dict get $tap kind] {
    memory {
      set master [[[lindex [dict get $tap timed] 0] getInst] getMaster]
      return [expr {$mean - [dict get $memory_offsets [$master getName]]}]
    }
    tile { return [expr {$mean + $tile_insertion}] }
    default { return $mean }
  }
}

# Put delay cells in front of a tap buffer.
proc pad_tap {tap count master} {
  global block
  set buffer [dict get $tap buffer]
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [$buffer getLocation] x y
  $input disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "[$buffer getName]_pad_[expr {[dict get $tap pads] + $index}]"
    set pad [odb::dbInst_create $block $master $name]
    [$pad findITerm A] connect $net
    set net [clock_net $name]
    [$pad findITerm X] connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
  }
  $input connect $net
  return [dict incr tap pads $count]
}

# sg13g2_dlygate4sd3_1 (about 0.6 ns) takes the bulk of each tap's delay in two passes, the
# second with the delay measured on the first, then sg13g2_dlygate4sd2_1 (0.3 ns),
# sg13g2_dlygate4sd1_1 (0.2 ns) and sg13g2_buf_2 (0.1 ns) the rest, each pass with the delay
# guessed high so that it never overshoots. The target stays the latest tap of the first pass.
set target ""
set delays {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.11}
foreach {pass name margin} {1 sg13g2_dlygate4sd3_1 0.05 2 sg13g2_dlygate4sd3_1 0.05 3 sg13g2_dlygate4sd2_1 0.05 4 sg13g2_dlygate4sd1_1 0.05 5 sg13g2_buf_2 -0.05} {
  set arrivals [lmap tap $taps {tap_arrival $tap}]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}$arrivals]
    set order [lsort -real -decreasing -index 0 [lmap tap $taps arrival $arrivals {list $arrival [dict get $tap kind] [[dict get $tap buffer] getName] [centre_of [dict get $tap buffer]] [llength [dict get $tap timed]]}]]
    foreach entry [lrange $order 0 4] {
      puts "clock: late tap $entry"
    }
    foreach entry [lrange $order end-2 end] {
      puts "clock: early tap $entry"
    }
  }
  foreach kind {registers gates gated_trees memory tile} {
    set values {}
    foreach tap $taps arrival $arrivals {
      if {[dict get $tap kind] eq $kind} {
        lappend values $arrival
      }
    }
    puts [format "clock: pass %d, %-11s taps arrive at %.3f to %.3f ns" $pass $kind \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set delay [dict get $delays $name]
  set padded {}
  set added 0
  foreach tap $taps arrival $arrivals {
    set count [expr {int(floor(($target - $arrival - $margin) / $delay))}]
    if {$count > 0} {
      set tap [pad_tap $tap $count [$db findMaster $name]]
      incr added $count
    }
    lappend padded [list $tap $count]
  }
  set taps [lmap entry $padded {lindex $entry 0}]
  puts [format "clock: pass %d, target %.3f ns, %d %s added" $pass $target $added $name]
  detailed_placement
  estimate_parasitics -placement

  # measure the delay of one cell from this pass
  set gained 0.0
  foreach entry $padded before $arrivals {
    lassign $entry tap count
    if {$count > 0} {
      set gained [expr {$gained + [tap_arrival $tap] - $before}]
    }
  }
  if {$added > 0} {
    dict set delays $name [expr {max(0.05, $gained / $added)}]
  }
  puts [format "clock: pass %d, %.3f ns a %s" $pass [dict get $delays $name] $name]
}
set arrivals [lmap tap $taps {tap_arrival $tap}]
puts [format "clock: taps arrive at %.3f to %.3f ns after balancing" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_clock_skew -setup -digits 3
report_cells clock_tree
write_db $::env(TOP_DIR)/4_cts_tree.odb

# repair setup and hold at both corners
# Setup is repaired to 0.3 ns because slack reads lower at global route than here. Hold is
# repaired to 0.05 ns, the loss seen from these estimates to the extracted layout.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
estimate_parasitics -placement

# legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_corner_timing "numbat_bf clock tree"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cells cts

write_db $::env(TOP_DIR)/4_cts.odb
puts "clock: written $::env(TOP_DIR)/4_cts.odb"
