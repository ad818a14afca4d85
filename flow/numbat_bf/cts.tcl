# Numbat-BF top clock tree

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
read_db $::env(TOP_DIR)/3_dpl.odb
read_flow_constraints constraints/numbat_bf_func.sdc
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo 10.0

# take the memories off the clock
# The tree builder gives macros a tree of their own and balances it against the registers as a
# whole. The memories have no insertion delay but the tiles do, so with both on that tree the
# memories are clocked well before their read registers. They are hung on the register tree
# once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm A_CLK]
  lappend memory_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $memory_clocks] memory clock pins taken off the tree"

# build the tree
# The kit's Liberty allows a fanout of 8 on clock nets too, so leaf clusters hold at most 8
# sinks and the trunk is buffered every 100 um. The tiles' clock pins carry the insertion
# delay of their views, which the builder balances against the top's registers. Every one of
# the 300 gated nets gets a root buffer of its own, so the root is sg13g2_buf_8 and the leaves
# sg13g2_buf_4: with sg13g2_buf_16 roots and sg13g2_buf_8 leaves the tree took 85,000 um2.
# Dummy loads are left out because with two corners loaded the builder finds no cell for them
# (CTS-0118). The tree's nets get no wider spacing: the global router gave up the rule net by
# net on the gated trees and restarted its extra iterations each time.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load -apply_ndr none

# Return the tree buffers under a net that drive flops, through buffers only.
proc register_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        set output [[$inst findITerm X] getNet]
        lappend nets $output
        foreach load [$output getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load_master isSequential] && ![$load_master isBlock] && [$load_master findMTerm Q] ne "NULL"} {
            lappend leaves $inst
            break
          }
        }
      }
    }
  }
  return [lsort -unique $leaves]
}

# hang each memory on the register tree
# Each memory gets a copy of the nearest leaf buffer, driven from the same net, so its clock
# arrives with the registers' clock. A leaf whose driving net already has 8 loads is passed
# over, to keep the fanout limit.
set db [ord::get_db]
foreach entry $memory_clocks {
  lassign $entry memory root
  set pin [[$memory findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf [register_leaves $root] {
    set input [[$leaf findITerm A] getNet]
    if {[llength [$input getITerms]] > 8} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer with a free load under [$root getName] for [$memory getName]"
  }
  set name "[string map {\\ "" [ _ ] "" / _} [$memory getName]]_clock"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  [$memory findITerm A_CLK] connect $net

  # place the buffer beyond the halo on the pin side
  set box [$memory getBBox]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + round(($halo + 1.0) * $dbu)}]
  } else {
    set y [expr {[$box yMin] - round(($halo + 5.0) * $dbu)}]
  }
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside leaf %s, %.0f um away" [$memory getName] $name \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# read the constraints again
# Port budgets count from the mean arrival of the built tree, which the SDC measures only once
# clock_tree_built is set.
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]

# legalize the tree buffers
global_connect
detailed_placement
estimate_parasitics -placement

# split the clock nets whose sinks see too much slew
# Sign-off allows 150 ps at the typical corner, about 190 ps at the slow one.
source flow/numbat_bf/clock_slew.tcl
if {[split_slow_clock_nets cts 0.15] > 0} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_corner_timing "numbat_bf clock tree, before repair"
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3

# repair setup and hold at both corners
# Setup is repaired to 0.3 ns because slack reads lower at global route than here. Hold is
# repaired to 0.04 ns, the difference seen between these estimates and the extracted layout.
# The memories' inputs need most of the hold cells, since their hold time is about 0.8 ns at
# the slow corner.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.04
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
puts "cts: written $::env(TOP_DIR)/4_cts.odb"
