# Numbat-BF top routing resources
# Sourced by the global route and the stages that route incrementally after it, with block and
# dbu set, so that every route sees the same layers and closed regions.

# set the routing resources
# Metal2 loses most of its tracks to pin access along the rows. Over the tiles nothing is open
# (below). Over the banks Metal5 is the only horizontal layer, and its grid stripes are already
# obstructions, so it keeps all of its tracks: at 85% the route ended with 57 of its 70
# overflows on Metal5 over the banks beside pair 1. Metal3 keeps 85%. With the tile row closed
# the route reached 0 overflow only with Metal3 at 100% (run 11, 91 iterations), but the
# detailed router could not keep that promise: 128,888 violations after its first pass and
# 95,117 after its third, 38 minutes in. At 85% the route ends about 70 tracks short in the
# distribution channel west of the table, which the detailed router is left to resolve, as it
# resolved run 05's 45.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0
set_global_routing_layer_adjustment TopMetal1 0.15

# keep every route out of the tile row
# The tiles obstruct Metal1 to Metal5, but the 19.68 um channels between them and the strips at
# the die's edges stay open on every layer, and TopMetal1 runs over them. In run 10 the 54 nets
# that took those ways were the worst detours of the route: a gated clock net of 317 um
# between channel A and the distribution channel went up a tile channel and along the die's
# north edge (3,018 um, 0.59 pF, 1.55 ns, the -1.23 ns hold miss in feeder 0), and a repair
# buffer on such a wire lies up to 180 rows from a free row, beyond the legalizer's reach
# (DPL-0036). Nothing at the top needs the tile row but the tiles' pins, which sit on Metal4
# at each tile's south edge, so every layer is closed from 15 um above that edge to the die's
# north edge.
set die [$block getDieArea]
set tile_bottom ""
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "nbf_tile"} continue
  set bottom [[$tile getBBox] yMin]
  if {$tile_bottom eq "" || $bottom < $tile_bottom} {
    set tile_bottom $bottom
  }
}
set closed [list [expr {[$die xMin] / double($dbu)}] [expr {$tile_bottom / double($dbu) + 15.0}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set_global_routing_region_adjustment $closed -layer $layer -adjustment 1.0
}
puts "grt: every layer closed over the tile row, $closed"
