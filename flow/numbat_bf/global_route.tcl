# Numbat-BF top global route

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
read_db $::env(TOP_DIR)/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo 10.0

# Place a diode on a net at a location in database units.
proc place_diode {net name x y} {
  global block diode_master
  set diode [odb::dbInst_create $block $diode_master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# protect the nets across the tiles' edges
# The tile's abstract has no antenna values, so check_antennas never counts the top's long
# wires onto its inputs against the gates inside, nor the tile's own wires against the gates
# that its outputs drive. Every tile input gets a diode just below the halo, and every gate
# that a tile drives gets one beside it.
set inputs 0
set loads 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "nbf_tile"} continue
  set tile_name [$tile getName]
  set bottom [expr {[[$tile getBBox] yMin] - round(($halo + 4.0) * $dbu)}]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set label [string map {[ _ ] ""} [[$iterm getMTerm] getName]]
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      place_diode $net ${tile_name}_diode_$label [$box xMin] $bottom
      incr inputs
    } else {
      set index 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $tile} continue
        lassign [[$load getInst] getLocation] x y
        place_diode $net ${tile_name}_diode_${label}_$index $x $y
        incr index
        incr loads
      }
    }
  }
}
puts "grt: $inputs diodes at tile inputs, $loads at gates that the tiles drive"

# legalize the diodes
global_connect
detailed_placement
check_placement -verbose

source flow/numbat_bf/route_resources.tcl

# route
file mkdir $::env(TOP_DIR)/reports
# Overflow is allowed so that the route ends with a report of where it stands. The detailed
# router refuses guides that are still congested (DRT-0352), so a route that ends short stops
# in the next stage.
global_route -congestion_iterations 50 -verbose -allow_congestion \
  -congestion_report_file $::env(TOP_DIR)/reports/5_grt_congestion.rpt
estimate_parasitics -global_routing

report_corner_timing "numbat_bf global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cells grt_route

# The timing repair is the next stage's
# In an incremental route the resizer reroutes after every change, and with the distribution
# channel at its capacity each change sent the router back into its maze passes: repair_design
# was still in them 8 minutes after its first legalization (run 11), which had also failed on
# a wire buffer (DPL-0036).
write_db $::env(TOP_DIR)/5_grt_route.odb
puts "grt: written $::env(TOP_DIR)/5_grt_route.odb"
