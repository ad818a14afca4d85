# Numbat-BF top supply feed points

# The chip's TopMetal2 grid crosses the block with horizontal straps, VDD and VSS alternating
# every 50 um, so each net is fed every 100 um up each of the block's own TopMetal1 straps.
# This writes those crossings as sign-off's power sources into signoff/numbat_bf.toml.
set chip_pitch 100.0
set chip_offset {VDD 25.0 VSS 75.0}
set config signoff/numbat_bf.toml

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_db [expr {[info exists ::env(POWER_ODB)] ? $::env(POWER_ODB) : "$::env(TOP_DIR)/6_final.odb"}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# find the straps that run the core's height
set lines {}
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < 0.9 * ([$core yMax] - [$core yMin])} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }

  # place a feed point where each chip strap crosses each block strap
  set points {}
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x bottom top
    for {set y [expr {$core_bottom + [dict get $chip_offset $name]}]} {$y < $core_top} {set y [expr {$y + $chip_pitch}]} {
      if {$y > $bottom && $y < $top} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  puts "power_sources: $name, [llength $straps] straps, [llength $points] feed points"
  lappend lines "sources.$name = \[[join $points {, }]\]"
}

# replace the block between the markers
set file [open $config]
set text [read $file]
close $file
set begin "# feed points, written by flow/numbat_bf/power_sources.tcl"
set end "# end of feed points"
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  error "power_sources: $config has no feed point markers"
}
set text "[string range $text 0 [expr {$first + [string length $begin]}]][join $lines \n]\n[string range $text $last end]"
set file [open $config w]
puts -nonewline $file $text
close $file
puts "power_sources: written $config"
