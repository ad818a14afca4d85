# Numbat-BF top repair and detailed placement

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
read_db $::env(TOP_DIR)/3_scan.odb
read_flow_constraints constraints/numbat_bf_func.sdc
source flow/numbat_bf/rc.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Drop the zones, which have done their work in global placement, so that the legalizer does
# not pull their members back into them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

# Share each tie cell among at most 8 loads within 40 um, the kit's fanout limit. Synthesis
# leaves one tie cell for each module (the sequencer's drives 1,699 reset pins), and a tie cell
# for every load would add 61,000 um2.
proc split_ties {cell port} {
  global block
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $master} continue
    set net [[$tie findITerm $port] getNet]
    if {$net eq "NULL"} continue

    # sort the loads into 40 um squares, and cut each square's loads into groups of 8
    set squares [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $tie} continue
      lassign [[$iterm getInst] getLocation] x y
      dict lappend squares "[expr {$y / 40000}],[expr {$x / 40000}]" $iterm
    }
    set groups {}
    foreach iterms [dict values $squares] {
      for {set first 0} {$first < [llength $iterms]} {incr first 8} {
        lappend groups [lrange $iterms $first [expr {$first + 7}]]
      }
    }
    if {[llength $groups] <= 1} continue

    # give every group but the first a new tie cell at its centre
    foreach group [lrange $groups 1 end] {
      set name "[$tie getName]_split$count"
      set new_tie [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block $name]
      [$new_tie findITerm $port] connect $new_net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $new_net
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $new_tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $new_tie setPlacementStatus PLACED
      incr count
    }

    # move the original tie to the first group
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups 0] {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength [lindex $groups 0]]
    $tie setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
  }
  puts "dpl: $count $cell cells added"
}

split_ties sg13g2_tiehi L_HI
split_ties sg13g2_tielo L_LO

# buffer the broadcast to the tiles
# Every net that reaches more than one tile (window, offsets, enables, weights and taps) gets a
# buffer of its own under each tile's pin, in the distribution channel. Unbuffered, one
# register drove four tile pins and their diodes along the 2,500 um row (1,463 fF, run
# numbat_bf 06). The trunk to the four buffers is left to repair_design.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set feeds 0
foreach net [$block getNets] {
  set tile_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "nbf_tile" && [$iterm isInputSignal]} {
      lappend tile_pins $iterm
    }
  }
  if {[llength $tile_pins] < 2} continue
  foreach iterm $tile_pins {
    set tile [$iterm getInst]
    set label [string map {[ _ ] ""} [[$iterm getMTerm] getName]]
    set name "[$tile getName]_feed_$label"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set branch [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm disconnect
    $iterm connect $branch
    set pin [$iterm getBBox]
    set y [expr {[[$tile getBBox] yMin] - round(16.0 * $dbu)}]
    $buffer setLocation [$pin xMin] $y
    $buffer setPlacementStatus PLACED
    incr feeds
  }
}
puts "dpl: $feeds tile feed buffers added"
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement

# repair slew, capacitance and fanout, then setup at the slow corner
# The margins cover the spread of the extracted capacitance about the fitted wire model.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -repair_tns 100

# legalize
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# report the slow corner with its derates
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_cells dpl

# join the supply pins of the cells added here
global_connect

write_db $::env(TOP_DIR)/3_dpl.odb
puts "dpl: written $::env(TOP_DIR)/3_dpl.odb"
