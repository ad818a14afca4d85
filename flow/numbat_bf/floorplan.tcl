# Numbat-BF top floorplan

source flow/numbat_bf/views.tcl
read_verilog $::env(TOP_DIR)/1_synth.v
link_design numbat_bf
read_sdc constraints/numbat_bf_func.sdc

# drop the synthesis buffers, which placement repair replaces
remove_buffers

# swap every flop for its scan twin
# scan_replace crashes on this kit once the power grid exists, so it runs first.
scan_replace

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height 3.78
set site_width 0.48

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# read the macro sizes
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF view of $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size nbf_tile] tile_width tile_height
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] bank_width bank_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] table_width table_height

# derive the outline
# The tile row sets the width and a 1.6:1 aspect the height. The bands under the tile row are
# fixed by the memories, so where they need more than that height the outline grows to hold
# them. Height to spare is shared by the two feeder channels, whose feeders spill over the bank
# rows when the channels are tight.
set aspect 1.6
set core_margin_x [snap 10.0 $site_width]
set core_margin_y [expr {3 * $row_height}]
set tile_channel 20.0
set end_strip 45.0
# Channel B takes 10 um from channel A and 10 from the distribution channel: with the tile
# feed buffers and the fitted wire model, the global route ended 45 tracks short, 35 of them in
# channel B and the west strip beside it (run numbat_bf 07e).
set distribution_channel 140.0
set feeder_channel_a 84.0
set feeder_channel_b 106.0
set bank_gap 10.0
set south_strip_min 58.5
set tile_row_width [expr {4 * $tile_width + 3 * $tile_channel}]
set die_width [expr {2 * $core_margin_x + [snap [expr {$tile_row_width + 2 * $end_strip}] $site_width]}]
set stack_height [expr {$tile_height + $distribution_channel + 4 * $bank_height + $feeder_channel_a \
  + $feeder_channel_b + $bank_gap + $south_strip_min}]
set core_height [expr {$row_height * ceil(max($die_width / $aspect - 2 * $core_margin_y, $stack_height) / $row_height)}]
set die_height [expr {2 * $core_margin_y + $core_height}]
set spare [expr {floor(($core_height - $stack_height) / 2.0)}]
set feeder_channel_a [expr {$feeder_channel_a + $spare}]
set feeder_channel_b [expr {$feeder_channel_b + $spare}]
puts [format "floorplan: tile %.2f x %.2f um, tile row %.2f um, bands %.2f um high, feeder channels %.0f and %.0f um" \
  $tile_width $tile_height $tile_row_width $stack_height $feeder_channel_a $feeder_channel_b]

# draw the outline
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "floorplan: die %.2f x %.2f um (%.2f:1), core (%.2f, %.2f) to (%.2f, %.2f)" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_left $core_bottom $core_right $core_top]

# Lay the tracks on the cells' grid, since the platform's tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
source flow/numbat_bf/rc.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# collect the macros by master
set tiles {}
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    nbf_tile { lappend tiles $inst }
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend banks $inst }
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend tables $inst }
  }
}
if {[llength $tiles] != 4 || [llength $banks] != 16 || [llength $tables] != 1} {
  error "floorplan: expected 4 tiles, 16 banks and 1 table, found [llength $tiles], [llength $banks] and [llength $tables]"
}

proc by_index {a b} {
  regexp {(\d+)} [$a getName] -> first
  regexp {(\d+)} [$b getName] -> second
  return [expr {$first - $second}]
}
set tiles [lsort -command by_index $tiles]
set banks [lsort -command by_index $banks]
set table [lindex $tables 0]

proc place {inst x y orientation} {
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
  puts [format "floorplan: %-28s %-4s at (%8.2f, %8.2f)" [$inst getName] $orientation $x $y]
}

# place the tile row against the north edge
# Tiles sit 20 um apart, so that the halos fill the channels and nothing is placed in them.
set tile_left [snap [expr {$core_left + ($core_right - $core_left - $tile_row_width) / 2}] $site_width]
set tile_bottom [expr {$core_bottom + [snap [expr {$core_top - $tile_height - $core_bottom}] $row_height]}]
foreach tile $tiles {
  place $tile $tile_left $tile_bottom R0
  set tile_left [snap [expr {$tile_left + $tile_width + $tile_channel}] $site_width]
}

# stack the bank rows under the distribution channel
# Rows 1 and 3 are mirrored (MX), so that their pins face up into the feeder channel above
# them, and rows 2 and 4 face down into it. Rows 2 and 3 stand back to back.
set row_bottom(4) [expr {$core_bottom + [snap [expr {$tile_bottom - $distribution_channel - $bank_height - $core_bottom}] $row_height]}]
set row_bottom(3) [expr {$row_bottom(4) - $feeder_channel_b - $bank_height}]
set row_bottom(2) [expr {$row_bottom(3) - $bank_gap - $bank_height}]
set row_bottom(1) [expr {$row_bottom(2) - $feeder_channel_a - $bank_height}]
set south_strip [expr {$row_bottom(1) - $core_bottom}]
# The bank rows snap down to whole rows, which can take up to one row from the south strip.
if {$south_strip < $south_strip_min - $row_height} {
  error "floorplan: the south strip is only $south_strip um high"
}
array set row_orientation {1 MX 2 R0 3 MX 4 R0}

# Columns are 417 um slots, 40 um from the core edges, and the column channels share the rest.
set slot_width 417.0
set field_edge 40.0
set column_channel [expr {($core_right - $core_left - 5 * $slot_width - 2 * $field_edge) / 4}]
set field_left [expr {$core_left + $field_edge}]
for {set column 0} {$column < 5} {incr column} {
  set column_left($column) [snap [expr {$field_left + $column * ($slot_width + $column_channel)}] $site_width]
}

# Bank group g (banks 4g to 4g+3) feeds beats g and g+4, so each group is kept as two facing
# pairs on one feeder channel. Group 2 is split over both channels at the west column.
set slots {
  {1 1} {1 2} {2 1} {2 2}
  {3 1} {3 2} {4 1} {4 2}
  {0 1} {0 2} {0 3} {0 4}
  {1 3} {1 4} {2 3} {2 4}
}
foreach bank $banks slot $slots {
  lassign $slot column row
  place $bank $column_left($column) $row_bottom($row) $row_orientation($row)
}

# place the focus table in the north-east 2 x 2 slots, pins down to the sequencer
set table_right [expr {$column_left(4) + $slot_width}]
set table_left [snap [expr {($column_left(3) + $table_right - $table_width) / 2}] $site_width]
set table_bottom [expr {$row_bottom(4) + $bank_height - $table_height}]
place $table $table_left $table_bottom R0

# set the halos, block them for the global placer and cut the rows under them
set halo 10.0
set halo_dbu [expr {round($halo * $dbu)}]
set core [$block getCoreArea]
set keepouts {}
foreach inst [concat $tiles $banks [list $table]] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  set keepout [list \
    [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]]
  odb::dbBlockage_create $block {*}$keepout
  lappend keepouts [lmap value $keepout {microns $value}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Block the strips beside the tile row as well. Nothing there belongs to the tiles' edges, and
# cells that the placer parks in them pull nets across the tiles, where Metal1 to Metal5 are
# blocked.
set tile_band [list [$core xMin] [expr {round(($tile_bottom - $halo) * $dbu)}] [$core xMax] [$core yMax]]
odb::dbBlockage_create $block {*}$tile_band
lappend keepouts [lmap value $tile_band {microns $value}]
puts [format "floorplan: south strip %.2f um, column channels %.2f um, halo %.1f um" $south_strip $column_channel $halo]

# Return the parts of box {x0 y0 x1 y1} that no keep-out covers, as rectangles.
proc free_boxes {box} {
  global keepouts
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach keepout $keepouts {
    foreach x [list [lindex $keepout 0] [lindex $keepout 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -real -unique $edges]
  set boxes {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set bottom $y0
    foreach keepout [lsort -real -index 1 $keepouts] {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$kx0 > $left || $kx1 < $right || $ky1 <= $bottom || $ky0 >= $y1} continue
      if {$ky0 > $bottom} {
        lappend boxes [list $left $bottom $right $ky0]
      }
      set bottom [expr {max($bottom, $ky1)}]
    }
    if {$bottom < $y1} {
      lappend boxes [list $left $bottom $right $y1]
    }
  }
  return $boxes
}

# mark the zones of the feeders, the sequencer and the distribution stage
# Each zone is an inclusive region with its members added directly, so the global placer does
# not fence it. As a fence it counts every macro of the die against the region's area and
# diverges. Placement starts the members in their zone and reports how many stay. The boxes
# leave out the macros and halos, and patterns match names without escapes, with ? standing
# for a bracket.
proc add_region {name boxes patterns} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set free 0.0
  foreach box [concat {*}[lmap box $boxes {free_boxes $box}]] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set width [expr {min([microns [$row_box xMax]], $x1) - max([microns [$row_box xMin]], $x0)}]
      if {$width > 0 && [microns [$row_box yMin]] >= $y0 && [microns [$row_box yMax]] <= $y1} {
        set free [expr {$free + $width * [microns [$row_box dy]]}]
      }
    }
  }
  set members 0
  set member_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr members
        set member_area [expr {$member_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
        break
      }
    }
  }
  puts [format "floorplan: zone %-12s %5d cells, %6.0f um2 in %6.0f um2 of rows (%.0f%%)" \
    $name $members $member_area $free [expr {100.0 * $member_area / $free}]]
}

# Each feeder zone spans its banks' rows from the middle of one column channel to the next, and
# holds the write buffers of its eight channels and the banks' read registers.
set bank_field_top [expr {$row_bottom(4) + $bank_height}]
set column_middle(0) $core_left
for {set column 1} {$column < 5} {incr column} {
  set column_middle($column) [expr {$column_left($column) - $column_channel / 2}]
}
set column_middle(5) $core_right
set row_top(2) [expr {$row_bottom(2) + $bank_height}]
set row_top(4) $bank_field_top
foreach {group column rows} {0 1 {1 2} 1 3 {1 2} 2 0 {1 4} 3 1 {3 4}} {
  lassign $rows lower upper
  set west $column_middle($column)
  set east $column_middle([expr {$column == 0 ? 1 : $column + 2}])
  set members [list "u_feeder$group/*"]
  for {set bank [expr {4 * $group}]} {$bank < 4 * $group + 4} {incr bank} {
    lappend members "u_bank?$bank?/*" "u_wbuf?$bank?/*" "u_wbuf?[expr {$bank + 16}]?/*"
  }
  add_region feeder$group [list [list $west $row_bottom($lower) $east $row_top($upper)]] $members
}

# The sequencer fills the slots under the focus table and the east end of the distribution
# channel, about 200,000 um2 for its 1,400 zone register flops and their logic.
set sequencer_west $column_middle(3)
add_region sequencer [list \
  [list $sequencer_west [expr {$row_top(2) + $halo}] $core_right $table_bottom] \
  [list $sequencer_west $bank_field_top $core_right $tile_bottom]] {u_sequencer/*}

# The window broadcast and offset registers stay in the distribution channel west of it. The
# beam output registers are left free to sit near their pins.
add_region distribution [list [list $core_left $bank_field_top $sequencer_west $tile_bottom]] \
  {u_distrib/win_* u_distrib/u_window_gate* u_distrib/tile_* u_distrib/_*}

# place the signal pins along the south edge
# The order file lists every signal pin west to east in groups, each bus LSB first as a range.
set pins {}
set pin_order [open flow/numbat_bf/pin_order.txt]
while {[gets $pin_order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend pins "$bus\[$bit\]"
    }
  } else {
    lappend pins $line
  }
}
close $pin_order
if {[llength $pins] != [llength [get_ports *]]} {
  error "floorplan: the pin order lists [llength $pins] pins for [llength [get_ports *]] ports"
}

# Metal4 pins at 7.2 um (15 tracks) span about 2.1 mm, centred on the edge.
set pin_pitch 7.2
set pin_x [snap [expr {($die_width - ([llength $pins] - 1) * $pin_pitch) / 2}] $site_width]
foreach pin $pins {
  place_pin -pin_name $pin -layer Metal4 -location [list $pin_x 0.5] -pin_size {0.3 1.0} \
    -force_to_die_boundary -placed_status
  set pin_x [expr {$pin_x + $pin_pitch}]
}
puts "floorplan: [llength $pins] pins on Metal4 at $pin_pitch um"

# build the power grid
source flow/numbat_bf/pdn.tcl

write_db $::env(TOP_DIR)/2_floorplan.odb
puts "floorplan: written $::env(TOP_DIR)/2_floorplan.odb"
