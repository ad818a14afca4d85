# Numbat-BF top global placement

source flow/numbat_bf/views.tcl
read_db $::env(TOP_DIR)/2_floorplan.odb
read_sdc constraints/numbat_bf_func.sdc
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.48
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set row_height 3.78
set halo 10.0

# Return the row whose bottom is at y (um), or NULL.
proc row_at {y} {
  global block dbu
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($y * $dbu)} {
      return $row
    }
  }
  return NULL
}

# Place the read data registers of one memory in the two rows beyond its halo on the pin
# side, each under its own output pin, alternate bits in alternate rows.
proc place_read_registers {macro} {
  global block dbu site_width row_height core_left core_bottom halo
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set edge [expr {double([$box yMax]) / $dbu + $halo}]
    set first [expr {$core_bottom + $row_height * ceil(($edge - $core_bottom) / $row_height - 1e-6)}]
    set second [expr {$first + $row_height}]
  } else {
    set edge [expr {double([$box yMin]) / $dbu - $halo}]
    set first [expr {$core_bottom + $row_height * (floor(($edge - $core_bottom) / $row_height + 1e-6) - 1)}]
    set second [expr {$first - $row_height}]
  }
  set rows [list [row_at $first] [row_at $second]]
  if {"NULL" in $rows} {
    error "place: no free rows beside [$macro getName]"
  }

  set placed 0
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      set flop [$sink getInst]
      if {$flop eq $macro || ![[$flop getMaster] isSequential]} continue
      set pin [$iterm getBBox]
      set width [expr {double([[$flop getMaster] getWidth]) / $dbu}]
      set center [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      set x [expr {$core_left + $site_width * round(($center - $width / 2 - $core_left) / $site_width)}]
      set row [lindex $rows [expr {$bit % 2}]]
      $flop setOrient [$row getOrient]
      $flop setLocation [expr {round($x * $dbu)}] [lindex [$row getOrigin] 1]
      $flop setPlacementStatus FIRM
      incr placed
    }
  }
  return $placed
}

# place the memories' read registers
set placed 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    incr placed [place_read_registers $inst]
  }
}
puts "place: $placed read data registers fixed beside their memories"

# Return the bounding box of an instance in um, named without escapes.
proc box_of {name} {
  global block dbu
  set box [[$block findInst [string map {[ \\[ ] \\]} $name]] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Fix the gates of a window pair in rows of the feeder channel where it meets column channels,
# each channel {west east lower upper} given by the banks around it, and the bits shared out in
# order. Each box runs from the halo of the west bank to that of the east bank, 40 um into the
# feeder channel under each, and leaves out two rows at each end for the read registers.
proc place_window_pair {pair channels} {
  global block dbu site_width row_height core_left core_bottom halo

  # collect the gates that drive the pair's outputs, in bit order
  set gates {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match "$pair/*" $name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![string match "$pair/*" [string map {\\ ""} [[$load getInst] getName]]]} {
          lappend gates [list [[$iterm getNet] getName] $inst]
          break
        }
      }
    }
  }
  set gates [lsort -dictionary -index 0 $gates]

  # take each gate's drivers inside the pair along, so that a bit is one unit
  set units {}
  foreach entry $gates {
    set unit {}
    foreach iterm [[lindex $entry 1] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match "$pair/*" [string map {\\ ""} [[$driver getInst] getName]]]} {
          lappend unit [$driver getInst]
        }
      }
    }
    lappend units [concat $unit [list [lindex $entry 1]]]
  }
  set gates $units
  set share [expr {int(ceil([llength $gates] / double([llength $channels])))}]

  foreach channel $channels {
    lassign $channel west east lower upper
    set x0 [expr {[lindex [box_of $west] 2] + $halo - 40.0}]
    set x1 [expr {[lindex [box_of $east] 0] - $halo + 40.0}]
    set y0 [expr {[lindex [box_of $lower] 3] + $halo + 2 * $row_height}]
    set y1 [expr {[lindex [box_of $upper] 1] - $halo - 2 * $row_height}]
    set first_row [expr {int(ceil(($y0 - $core_bottom) / $row_height - 1e-6))}]
    set last_row [expr {int(floor(($y1 - $core_bottom) / $row_height + 1e-6)) - 1}]
    set own [lrange $gates 0 [expr {$share - 1}]]
    set gates [lrange $gates $share end]
    set rows [expr {$last_row - $first_row + 1}]
    set per_row [expr {int(ceil([llength $own] / double($rows)))}]
    set pitch [expr {$site_width * floor(($x1 - $x0) / $per_row / $site_width)}]

    # lay them out row by row, each unit's cells side by side
    set index 0
    foreach unit $own {
      set y [expr {$core_bottom + ($first_row + $index / $per_row) * $row_height}]
      set x [expr {$core_left + $site_width * round(($x0 + ($index % $per_row) * $pitch - $core_left) / $site_width)}]
      set row [row_at $y]
      if {$row eq "NULL"} {
        error "place: no row at $y um for $pair"
      }
      foreach inst $unit {
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
      }
      if {$x > $x0 + (($index % $per_row) + 1) * $pitch + 1e-6} {
        error "place: $pair needs more than its pitch of $pitch um for a bit"
      }
      incr index
    }
    puts [format "place: %d %s bits fixed in %d rows at a pitch of %.2f um, (%.1f, %.1f) to (%.1f, %.1f)" \
      [llength $own] $pair $rows $pitch $x0 $y0 $x1 $y1]
  }
}

# place the window pairs between their feeders
# Each pair merges two feeders' windows, so placed between them only its own 256 outputs rise
# to the distribution register. Left free, the placer put the pairs in the distribution channel
# and all 1,024 feeder window nets rose over the banks of row 4. The second pair's outputs rise
# past the row 4 banks, so they are shared between the column channels on either side of
# column 1, which alone overflowed by about 1,500.
place_window_pair u_window_pair0 {
  {u_bank[2]/u_macro u_bank[4]/u_macro u_bank[2]/u_macro u_bank[3]/u_macro}
}
place_window_pair u_window_pair1 {
  {u_bank[10]/u_macro u_bank[12]/u_macro u_bank[10]/u_macro u_bank[11]/u_macro}
  {u_bank[12]/u_macro u_bank[14]/u_macro u_bank[12]/u_macro u_bank[13]/u_macro}
}

# place the merge of the two pairs in feeder channel B, east of column 2
# Release 1.2 only. The distribution register takes the OR of the two pairs. Left to the placer,
# the OR gates sat along the distribution channel, so that one pair's 256 nets ran along it past
# bank column 2 beside the 395 broadcast nets, more than its tracks hold. Fixed in feeder
# channel B between bank 14 and the focus table, the OR gates take pair 1 along channel B, pair
# 0 up column channel 3 from channel A, and only their 256 outputs up into the distribution
# channel, beside the table.
proc place_window_merge {west east lower upper} {
  global block dbu site_width row_height core_left core_bottom halo
  set gates {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match "u_distrib/win_data*" $name] || ![[$inst getMaster] isSequential]} continue
    set driver ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "sg13g2_or2_*" [[$driver getMaster] getName]]} {
      error "place: no OR gate drives $name"
    }
    regexp {\[(\d+)\]} $name -> bit
    lappend gates [list $bit $driver]
  }
  if {[llength $gates] != 256} {
    error "place: [llength $gates] window merge gates found, 256 expected"
  }
  set gates [lsort -integer -index 0 $gates]

  set x0 [expr {[lindex [box_of $west] 2] + $halo}]
  set x1 [expr {[lindex [box_of $east] 0] - $halo}]
  set y0 [expr {[lindex [box_of $lower] 3] + $halo}]
  set y1 [expr {[lindex [box_of $upper] 1] - $halo}]
  set first_row [expr {int(ceil(($y0 - $core_bottom) / $row_height - 1e-6))}]
  set last_row [expr {int(floor(($y1 - $core_bottom) / $row_height + 1e-6)) - 1}]
  set rows [expr {$last_row - $first_row + 1}]
  set per_row [expr {int(ceil([llength $gates] / double($rows)))}]
  set pitch [expr {$site_width * floor(($x1 - $x0) / $per_row / $site_width)}]
  set index 0
  foreach entry $gates {
    set inst [lindex $entry 1]
    set y [expr {$core_bottom + ($first_row + $index / $per_row) * $row_height}]
    set x [expr {$core_left + $site_width * round(($x0 + ($index % $per_row) * $pitch - $core_left) / $site_width)}]
    set row [row_at $y]
    if {$row eq "NULL"} {
      error "place: no row at $y um for the window merge"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "place: 256 window merge gates fixed in %d rows at a pitch of %.2f um, (%.1f, %.1f) to (%.1f, %.1f)" \
    $rows $pitch $x0 $y0 $x1 $y1]
}

if {$::env(TOP_RELEASE) eq "1.2"} {
  place_window_merge u_bank\[14\]/u_macro u_table/u_macro u_bank\[14\]/u_macro u_bank\[15\]/u_macro
}

# start each zone's members inside their zone
# The zones act as soft guides: their members begin spread over the zone's boxes, and the
# placer then moves them by wire length, timing and density alone. As fences they stop the
# global placer, which counts every fixed macro of the die against each region's area.
set guided 0
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set index 0
  foreach inst [$region getRegionInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set box [lindex $boxes [expr {$index % [llength $boxes]}]]
    set step [expr {$index / [llength $boxes]}]
    set x [expr {[$box xMin] + (($step * 7919) % max(1, [$box getDX]))}]
    set y [expr {[$box yMin] + (($step * 104729) % max(1, [$box getDY]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
    incr guided
  }
}
puts "place: $guided cells start in their zones"

# buffer the ports
buffer_ports

# place the cells against the clock
global_placement -skip_initial_place -timing_driven -density 0.72 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# report how much of each zone its members fill, and how many stayed in it
foreach region [$block getRegions] {
  set inside 0
  set area 0.0
  set members [$region getRegionInsts]
  foreach inst $members {
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr inside
        break
      }
    }
  }
  set zone_cells 0.0
  set zone_area 0.0
  foreach box [$region getBoundaries] {
    set zone_area [expr {$zone_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set master [$inst getMaster]
        set zone_cells [expr {$zone_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  puts [format "place: zone %-12s %5.1f%% of %d members inside, cells fill %.0f%% of it" [$region getName] \
    [expr {100.0 * $inside / max(1, [llength $members])}] [llength $members] [expr {100.0 * $zone_cells / $zone_area}]]
}

report_worst_slack -max -digits 3
report_tns -digits 3
# join the supply pins of the cells added here
global_connect

write_db $::env(TOP_DIR)/3_place.odb
puts "place: written $::env(TOP_DIR)/3_place.odb"
