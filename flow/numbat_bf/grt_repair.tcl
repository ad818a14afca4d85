# Numbat-BF top repair against the global route

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
read_db $::env(TOP_DIR)/5_grt_route.odb
set ::clock_tree_built 1
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]

# keep the routed estimate of every net
# In an incremental route the resizer reroutes after every change, and with the distribution
# channel at its capacity each change sent the router back into its maze passes (run 11). The
# global route's estimate of every net is therefore written out and read back as parasitics,
# and the nets that the repair changes get the fitted wire model's estimate from their
# placement. The stage after this one routes the repaired netlist again from the start.
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
file mkdir $::env(TOP_DIR)/reports
estimate_parasitics -global_routing -spef_file $::env(TOP_DIR)/reports/5_grt_route.spef
sta::clear_sta
if {[namespace exists ::clock_arrival]} {
  set ::clock_arrival::referenced {}
}
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef $::env(TOP_DIR)/reports/5_grt_route_$corner.spef
  if {![file exists $spef]} {
    error "grt repair: the routed estimate $spef was not written"
  }
  read_spef -corner $corner $spef
}
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
report_corner_timing "numbat_bf global route, before repair"

# Release 1.2 keeps the global route and routes only the nets that the repair changes
# (GRT_INCREMENTAL). Its first route ends with no overflow, and routed again from the start the
# repaired netlist ended 103 tracks short (run 21), with a detour of 1.3 pF.
set incremental [expr {[info exists ::env(GRT_INCREMENTAL)] && $::env(GRT_INCREMENTAL)}]
if {$incremental} {
  set dbu [$block getDefUnits]
  source flow/numbat_bf/route_resources.tcl
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
}

# repair slew, capacitance and fanout, then setup and hold
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.04
report_corner_timing "numbat_bf global route, repaired on the routed estimate"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# legalize the new and resized cells
# Wire buffers can lie over a bank, so the window is wider than the placer's default of 500
# sites and 100 rows. In an incremental route every other cell is locked, so that only the
# changed cells leave the route's guides: in run 22 the legalizer moved 1,888 others.
# The resizer also resizes cells that the floorplan fixed (FIRM), such as the window merge's OR
# gates in feeder channel B: in run 24's first try a wider OR gate overlapped its neighbour
# (DPL-0033). Those are freed for the legalizer, which moves them to the nearest gap, and made
# FIRM again.
set locked {}
set freed {}
if {$incremental} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set unchanged [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
    if {$unchanged && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {!$unchanged && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
  puts "grt repair: [llength $freed] resized fixed cells freed for the legalizer"
}
global_connect
detailed_placement -max_displacement {2000 1000}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
report_cells grt_repair
if {$incremental} {
  global_route -end_incremental -congestion_report_file $::env(TOP_DIR)/reports/5_grt_congestion.rpt
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_flow_constraints constraints/numbat_bf_func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_corner_timing "numbat_bf global route, repaired and routed again"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
foreach corner {slow fast} {
  file delete $::env(TOP_DIR)/reports/5_grt_route_$corner.spef
}

write_db $::env(TOP_DIR)/5_grt_repaired.odb
puts "grt repair: written $::env(TOP_DIR)/5_grt_repaired.odb"
