# Numbat-BF top scan chains

source flow/numbat_bf/views.tcl
read_db $::env(TOP_DIR)/3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set main_chains 16
set band_height 20.0

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Return the Q net of a flop, creating one if Q is open.
proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Return the port that a clock net comes from, through clock gates and buffers.
proc clock_source {net} {
  global clock_sources
  set start $net
  if {[info exists clock_sources($start)]} {
    return $clock_sources($start)
  }
  set source ""
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set clock_sources($start) $source
  return $source
}

# Make a buffer between two nets at a location in um.
proc add_buffer {name input output x y} {
  global block db dbu
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the x and y of a port's pin in um.
proc pin_location {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]]
}

set core [$block getCoreArea]
set port_row [expr {[microns [$core yMin]] + 3.78}]

# Move the loads of an input port onto a buffer beside its pin.
proc buffer_input {port} {
  global block port_row
  set net [[$block findBTerm $port] getNet]
  set label [string map {[ _ ] ""} $port]
  set buffered [odb::dbNet_create $block "${label}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  lassign [pin_location $port] x y
  add_buffer ${label}_port_buffer $net $buffered $x $port_row
  return $buffered
}

# buffer the test controls
# Both ports are held by case analysis in the modes, so the flow's buffer_ports skips them.
set scan_enable [buffer_input scan_en]
buffer_input test_mode

# sort the scan flops by clock
set domains [dict create clk {} ahb_hclk {}]
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
  set source [clock_source [net_of $inst CLK]]
  if {![dict exists $domains $source]} {
    error "scan: [$inst getName] is clocked from '$source', not from clk or ahb_hclk"
  }
  dict lappend domains $source $inst
  lappend flops $inst
}
puts "scan: [llength $flops] scan flops, [llength [dict get $domains clk]] on clk, [llength [dict get $domains ahb_hclk]] on ahb_hclk"

# enable shifting in every flop
foreach inst $flops {
  set iterm [$inst findITerm SCE]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $scan_enable
}

# pair each synchronizer's first stage with its second
# A chain that ends on a first stage, or shifts it into anything but its second stage, makes the
# first stage drive a second flop. Each pair is therefore one unit of a chain, first stage
# then second, and the second shifts from the net that it samples anyway.
set followers [dict create]
foreach inst $flops {
  if {![string match {*_sync/stage1*} [string map {\\ ""} [$inst getName]]]} continue
  set second ""
  foreach iterm [[net_of $inst Q] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] findMTerm SCD] ne "NULL"} {
      set second $load
    }
  }
  if {$second eq ""} {
    error "scan: synchronizer stage [$inst getName] has no second stage"
  }
  dict set followers $inst $second
  puts "scan: synchronizer [$inst getName] shifts into [$second getName]"
}
set seconds [dict values $followers]

# Return the units of a list of flops, as {x y flop...} with a pair as one unit.
proc scan_units {insts} {
  global followers seconds
  set units {}
  foreach inst $insts {
    if {$inst in $seconds} continue
    lassign [$inst getLocation] x y
    if {[dict exists $followers $inst]} {
      lappend units [list $x $y $inst [dict get $followers $inst]]
    } else {
      lappend units [list $x $y $inst]
    }
  }
  return $units
}

# Order units in bands of band_height from south to north, alternating west and east.
proc serpentine {units} {
  global band_height dbu
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int($y / ($band_height * $dbu))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Link units from a start net, and return the last net and the flop count.
proc link_units {units start} {
  set net $start
  set count 0
  foreach unit $units {
    foreach inst [lrange $unit 2 end] {
      set iterm [$inst findITerm SCD]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      set net [output_net $inst]
      incr count
    }
  }
  return [list $net $count]
}

# free the scan ports from their ties
# Synthesis left every scan_out port and every tile scan_in on one tie cell.
set tie_net [[$block findBTerm {scan_out[0]}] getNet]
$tie_net rename scan_tie
foreach bterm [$tie_net getBTerms] {
  $bterm disconnect
}
foreach iterm [$tie_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  } else {
    $iterm disconnect
  }
}
odb::dbNet_destroy $tie_net

# Drive a scan output port from a net, through a buffer beside its pin.
proc scan_output {chain driver} {
  global block port_row
  set port "scan_out\[$chain\]"
  set net [odb::dbNet_create $block $port]
  [$block findBTerm $port] connect $net
  lassign [pin_location $port] x y
  add_buffer scan_out${chain}_port_buffer $driver $net $x $port_row
}

# split the main domain into one strip a chain, west to east
# Tile t takes chains 4t to 4t+3, so the strips run west to east with the tiles above them, and
# each strip is stitched from the south up to its tile's scan pins.
set units [lsort -integer -index 0 [scan_units [dict get $domains clk]]]
set total [llength [dict get $domains clk]]
set strips {}
set strip {}
set count 0
foreach unit $units {
  lappend strip $unit
  incr count [expr {[llength $unit] - 2}]
  if {$count >= ([llength $strips] + 1) * $total / double($main_chains) && [llength $strips] < $main_chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

set clock_net [[$block findBTerm clk] getNet]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set tile [$block findInst "u_tile[expr {$chain / 4}]"]
  set tile_pin [$tile findITerm "scan_in\[[expr {$chain % 4}]\]"]

  # stitch the top segment
  set scan_in_net [buffer_input "scan_in\[$chain\]"]
  lassign [link_units [serpentine [lindex $strips $chain]] $scan_in_net] last length

  # add the lockup latch at the tile's scan input
  # The latch is open while clk is low, so the tile's first flop takes the top's last bit half
  # a cycle late and clock skew into the tile cannot break hold in shift.
  set box [$tile_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] - round(16.0 * $dbu)}]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  [$latch findITerm D] connect $last
  [$latch findITerm GATE_N] connect $clock_net
  set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$chain]
  set tie_net [odb::dbNet_create $block scan_lockup_reset_$chain]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  set latch_net [odb::dbNet_create $block scan_lockup_$chain]
  [$latch findITerm Q] connect $latch_net
  $tile_pin connect $latch_net
  foreach inst [list $latch $tie] offset {0 8} {
    $inst setLocation [expr {$x + round($offset * $dbu)}] $y
    $inst setPlacementStatus PLACED
  }

  # join the tile's chain to the port
  # The tile's scan output is weak, so a buffer beside it drives the long wire to the pin.
  set tile_pin [$tile findITerm "scan_out\[[expr {$chain % 4}]\]"]
  set tile_out [odb::dbNet_create $block scan_tile_out_$chain]
  $tile_pin connect $tile_out
  set driven [odb::dbNet_create $block scan_tile_driven_$chain]
  set box [$tile_pin getBBox]
  add_buffer scan_tile_buffer_$chain $tile_out $driven [microns [$box xMin]] [microns $y]
  scan_output $chain $driven
  puts [format "scan: chain %2d, %4d top flops into %s scan_in\[%d\]" $chain $length [$tile getName] [expr {$chain % 4}]]
}

# stitch the fabric chain
set hclk_in [buffer_input "scan_in\[$main_chains\]"]
lassign [link_units [serpentine [scan_units [dict get $domains ahb_hclk]]] $hclk_in] last length
scan_output $main_chains $last
puts [format "scan: chain %2d, %4d top flops on ahb_hclk" $main_chains $length]

# join the supply pins of the new cells
global_connect

write_db $::env(TOP_DIR)/3_scan.odb
puts "scan: written $::env(TOP_DIR)/3_scan.odb"
