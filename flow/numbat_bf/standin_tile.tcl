# Stand-in abstract of nbf_tile, for the top's stages while the tile has no layout
#
# The tile's floorplan holds its outline, its signal pins and the Metal5 straps of its grid.
# Those are all that the top's floorplan, placement and floorplan check read of the tile, so the
# stand-in is written from that database in the same way as the hardened tile's abstract is
# written from its final layout (flow/nbf_tile/abstract.tcl). The two have the same size, pins,
# supply straps and blocked layers; the hardened tile's obstructions reach 4 um further west,
# where its routing runs past the core's edge. The stand-in has no timing view, so paths into
# and out of the tiles stay untimed with it.

foreach name {STANDIN_ODB STANDIN_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "standin_tile: $name is not set"
    exit 2
  }
}
if {![file exists $::env(STANDIN_ODB)]} {
  puts "standin_tile: $::env(STANDIN_ODB) not found"
  exit 2
}

read_db $::env(STANDIN_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "nbf_tile"} {
  puts "standin_tile: $::env(STANDIN_ODB) holds [$block getName], not nbf_tile"
  exit 2
}
write_abstract_lef -bloat_occupied_layers $::env(STANDIN_LEF)

set die [$block getDieArea]
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    incr signals
  }
}
puts [format "standin_tile: %.2f x %.2f um, %d signal pins, from %s into %s" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $signals \
  $::env(STANDIN_ODB) $::env(STANDIN_LEF)]
