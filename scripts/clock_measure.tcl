# Top clock and cell measurement

# Stop with the reason.
proc fail {text} {
  puts "clock_measure: FAIL $text"
  exit 1
}

# Print a report line and keep it for the file.
proc say {text} {
  global lines
  puts $text
  lappend lines $text
}

# Drop the escapes from a database name.
proc bare {name} {
  return [string map {\\ {}} $name]
}

# Return the late (max) or early (min) arrival in ns of a clock's rising edge at a pin, or an
# empty string where it does not arrive.
proc rise_arrival {pin clock_name side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> clock]} continue
    if {$clock ne $clock_name} continue
    set time [expr {1e9 * [$path arrival]}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Return the mean of a list of numbers.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the driver at the head of a clock net, walking back through buffers and inverters, as
# {port NAME}, {cell NAME} or none. Every buffer and inverter passed is kept in tree_cells.
proc clock_source {net} {
  global sources tree_cells passing
  set key [$net getName]
  if {[dict exists $sources $key]} {
    return [dict get $sources $key]
  }
  set source none
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      set source [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $passing [[$inst getMaster] getName]]} {
      dict set tree_cells [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
        }
      }
    } else {
      set source [list cell [$inst getName]]
    }
  }
  dict set sources $key $source
  return $source
}

# check the inputs
foreach name {MEASURE_CORNER MEASURE_ODB MEASURE_SPEF_DIR MEASURE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set sdc constraints/numbat_bf_func.sdc
if {[info exists ::env(MEASURE_SDC)] && $::env(MEASURE_SDC) ne ""} {
  set sdc $::env(MEASURE_SDC)
}
set corner $::env(MEASURE_CORNER)
# The kit gives the SRAMs' fast corner at -55 C and the cells' at -40 C.
set conditions {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $conditions $corner]} {
  fail "MEASURE_CORNER is $corner, not one of [dict keys $conditions]"
}
lassign [dict get $conditions $corner] condition sram_condition
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$condition.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_condition.lib
}
set tile_view build/nbf_tile/nbf_tile_$corner.lib
lappend libraries $tile_view
set spef $::env(MEASURE_SPEF_DIR)/$condition.spef
foreach file [concat $libraries [list $::env(MEASURE_ODB) $spef $sdc]] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}

# read the views and the layout
puts "clock_measure: $corner, reading $::env(MEASURE_ODB)"
foreach library $libraries {
  read_liberty $library
}
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# Rename instances and nets whose names hold an escaped slash to the plain form.
# The tree builder escapes the slashes of its names under a kept module, and sign-off extracts a
# copy of the layout renamed this way, so its SPEF matches only after the same renaming. The
# database is never written.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

# read the parasitics with the SPEF's own divider
puts "clock_measure: $corner, reading $spef"
set divider ""
set stream [open $spef]
for {set count 0} {$count < 50 && [gets $stream line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $stream
if {$divider eq ""} {
  fail "$spef has no DIVIDER in its header"
}
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
  fail "$spef cannot be read: $message"
}
sta::set_path_divider /

# check that every driven net with a load is annotated
# The report also lists drivers whose net has no load (unused tile outputs), which need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> \
    unannotated listing partial]} {
  fail "cannot read report_parasitic_annotation"
}
if {$partial > 0} {
  fail "$spef leaves $partial nets partly unannotated"
}
set listed {}
foreach line [split [string trim $listing] "\n"] {
  dict set listed [bare [string trim $line]] 1
}
if {[dict size $listed] != $unannotated} {
  fail "report_parasitic_annotation lists [dict size $listed] unannotated drivers and counts $unannotated"
}
set missed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [bare [$iterm getName]]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend drivers [bare [$term getName]]
    } else {
      incr loads
    }
  }
  if {$loads == 0} continue
  foreach driver $drivers {
    if {[dict exists $listed $driver]} {
      lappend missed [bare [$net getName]]
    }
  }
}
if {[llength $missed] > 0} {
  fail "$spef leaves [llength $missed] loaded nets unannotated, such as [lrange $missed 0 4]"
}

# read the functional constraints on the built tree
puts "clock_measure: $corner, reading $sdc"
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::find_timing_cmd 0

# sort the clock pins into registers and macros
set lines {}
set title "numbat_bf $corner ($condition)"
set clock_ports {clk clk hclk ahb_hclk}
set arrival [dict create]
set early [dict create]
set register_clock [dict create]
set register_pin [dict create]
set macro_pins [dict create]
dict for {clock_name port} $clock_ports {
  set clock [sta::find_clock $clock_name]
  if {$clock eq "NULL"} {
    fail "$sdc defines no clock $clock_name"
  }
  set missing {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set late [rise_arrival $pin $clock_name max]
    if {$late eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict set macro_pins [$inst getName] [list $clock_name $pin $late]
      continue
    }
    dict set arrival [$inst getName] $late
    dict set register_clock [$inst getName] $clock_name
    dict set register_pin [$inst getName] $iterm
    dict set early [$inst getName] [rise_arrival $pin $clock_name min]
  }
  if {[llength $missing] > 0} {
    fail "$clock_name does not arrive at [llength $missing] clock pins, such as [lrange $missing 0 4]"
  }
  if {$clock_name ni [dict values $register_clock]} {
    fail "$clock_name reaches no register of the top"
  }
}

# find the head of each register's clock net
# Buffers, inverters and the kit's delay cells pass the clock on, and clock gates start a group.
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set passing [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      dict set passing [$master getName] 1
    }
  }
}
set sources [dict create]
set tree_cells [dict create]
set group_of [dict create]
dict for {name iterm} $register_pin {
  dict set group_of $name [clock_source [$iterm getNet]]
}
dict for {name entry} $macro_pins {
  clock_source [[sta::sta_to_db_pin [lindex $entry 1]] getNet]
}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] in $gate_cells} {
    clock_source [[$gate findITerm CLK] getNet]
  }
}

# check the traced tree against the buffers that the timer sees carrying a clock
set clocked 0
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} continue
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set output [$pins next]
    if {[sta::pin_direction $output] ne "output" || ![sta::is_clock $output]} continue
    incr clocked
    if {![dict exists $tree_cells [[sta::sta_to_db_inst $instance] getName]]} {
      fail "[get_full_name $instance] carries a clock but lies on no path to a clock pin"
    }
  }
  $pins finish
}
if {$clocked != [dict size $tree_cells]} {
  fail "the trace passes [dict size $tree_cells] buffers and the timer sees a clock on $clocked"
}

# group the gates with their clones
# A gate copy is named after its gate with _clone_N added, so both count as one group.
set groups [dict create]
set gate_names [dict create]
dict for {name source} $group_of {
  set clock_name [dict get $register_clock $name]
  lassign $source kind head
  if {$kind eq "cell" && [[[$block findInst $head] getMaster] getName] in $gate_cells} {
    regsub {_clone_\d+$} [bare $head] {} label
    dict set gate_names $label [bare $head] 1
  } elseif {$kind eq "port"} {
    set label "ungated"
  } else {
    set label "[bare $head] ($kind)"
  }
  dict lappend groups [list $clock_name $label] $name
}

# report the clock arrival at the top's registers
say "$title: arrival is the late arrival of the rising clock edge at a pin, derates included"
say "$title: $::env(MEASURE_ODB), $spef, $sdc"
say ""
say "clocks at the top's registers (ns)"
say [format "%-6s %-9s %9s %7s %7s %7s %7s %9s %9s %9s %9s" clock port registers mean min max skew \
  "mid mean" "mid min" "mid max" "mid skew"]
dict for {clock_name port} $clock_ports {
  set late {}
  set midway {}
  dict for {name clock} $register_clock {
    if {$clock ne $clock_name} continue
    lappend late [dict get $arrival $name]
    lappend midway [expr {([dict get $arrival $name] + [dict get $early $name]) / 2.0}]
  }
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  set middle_low [tcl::mathfunc::min {*}$midway]
  set middle_high [tcl::mathfunc::max {*}$midway]
  say [format "%-6s %-9s %9d %7.3f %7.3f %7.3f %7.3f %9.3f %9.3f %9.3f %9.3f" $clock_name $port \
    [llength $late] [mean $late] $low $high [expr {$high - $low}] [mean $midway] \
    $middle_low $middle_high [expr {$middle_high - $middle_low}]]
}
say "The mid columns take each register midway between its early and late arrival, as sign-off"
say "does for the port budgets."

# report the arrival by gate group
dict for {clock_name port} $clock_ports {
  say ""
  say "gate groups of $clock_name, by mean arrival (ns)"
  say [format "%-58s %5s %9s %7s %7s %7s" group gates registers mean min max]
  set rows {}
  dict for {key names} $groups {
    lassign $key clock label
    if {$clock ne $clock_name} continue
    set times [lmap name $names {dict get $arrival $name}]
    set gates [expr {[dict exists $gate_names $label] ? [dict size [dict get $gate_names $label]] : 0}]
    lappend rows [list $label $gates [llength $names] [mean $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  if {[llength $rows] == 0} {
    fail "$clock_name has no gate group"
  }
  set rows [lsort -real -index 3 $rows]
  foreach row $rows {
    say [format "%-58s %5d %9d %7.3f %7.3f %7.3f" {*}$row]
  }
  set first [lindex $rows 0]
  set last [lindex $rows end]
  say [format "%s: %d groups, group means %.3f (%s) to %.3f ns (%s), %.3f ns apart" $clock_name \
    [llength $rows] [lindex $first 3] [lindex $first 0] [lindex $last 3] [lindex $last 0] \
    [expr {[lindex $last 3] - [lindex $first 3]}]]
}

# compare each memory clock with its feeders and read registers
say ""
say "memory clock pins against the registers that drive their inputs and read their outputs (ns);"
say "A_CLK-min is taken from the earliest feeder"
say [format "%-24s %7s %7s %7s %7s %9s %7s %7s %7s" memory A_CLK feeders mean A_CLK-f A_CLK-min \
  readers mean A_CLK-r]
set memories 0
foreach name [lsort -dictionary [dict keys $macro_pins]] {
  lassign [dict get $macro_pins $name] clock_name pin late
  set inst [$block findInst $name]
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  incr memories

  # find the registers that start the paths into the memory
  set inputs {}
  set pins [[$pin instance] pin_iterator]
  while {[$pins has_next]} {
    set input [$pins next]
    if {[sta::pin_direction $input] eq "input" && $input ne $pin} {
      lappend inputs $input
    }
  }
  $pins finish
  set feeders [dict create]
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[$start is_top_level_port]} continue
    set start_inst [[sta::sta_to_db_pin $start] getInst]
    if {[dict exists $arrival [$start_inst getName]]} {
      dict set feeders [$start_inst getName] [dict get $arrival [$start_inst getName]]
    }
  }

  # find the registers that read A_DOUT, through buffers alone
  set readers [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {[dict exists $passing [[$load_inst getMaster] getName]]} {
        lappend nets [[$load_inst getFirstOutput] getNet]
      } elseif {[[$load getMTerm] getName] eq "D" && [dict exists $arrival [$load_inst getName]]} {
        dict set readers [$load_inst getName] [dict get $arrival [$load_inst getName]]
      }
    }
  }
  if {[dict size $feeders] == 0 || [dict size $readers] == 0} {
    fail "[bare $name] has [dict size $feeders] feeder and [dict size $readers] read registers"
  }
  set feeder_mean [mean [dict values $feeders]]
  set reader_mean [mean [dict values $readers]]
  set feeder_first [tcl::mathfunc::min {*}[dict values $feeders]]
  say [format "%-24s %7.3f %7d %7.3f %+7.3f %+9.3f %7d %7.3f %+7.3f" [bare $name] $late \
    [dict size $feeders] $feeder_mean [expr {$late - $feeder_mean}] [expr {$late - $feeder_first}] \
    [dict size $readers] $reader_mean [expr {$late - $reader_mean}]]
}
if {$memories == 0} {
  fail "no memory found"
}

# read the tile's own insertion from its view
set stream [open $tile_view]
set view [read $stream]
close $stream
set pattern {pin\s*\(\s*"?clk"?\s*\)\s*\{.*?max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*}
append pattern {values\s*\(\s*"([0-9.]+)"}
if {![regexp {time_unit\s*:\s*"1ns"} $view] || ![regexp $pattern $view -> tile_insertion]} {
  fail "$tile_view gives no late insertion at clk in ns"
}

# report the tile clock pins
say ""
say [format "tile clock pins (ns); the view adds %.3f ns of late insertion inside (%s)" $tile_insertion \
  [file tail $tile_view]]
say [format "%-12s %7s %14s" tile clk "clk + view"]
set tiles 0
foreach name [lsort -dictionary [dict keys $macro_pins]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "nbf_tile"} continue
  incr tiles
  set late [lindex [dict get $macro_pins $name] 2]
  say [format "%-12s %7.3f %14.3f" [bare $name] $late [expr {$late + $tile_insertion}]]
}
if {$tiles == 0} {
  fail "no tile found"
}

# count the top's own cells by kind
# Fill cells and the macros are left out, as in the flow's own cell count.
set kinds {
  tree_buffers "clock tree buffers"
  tree_inverters "clock tree inverters"
  gates "clock gates"
  delays "hold delay cells (sg13g2_dlygate*)"
  buffers "other buffers"
  diodes "antenna diodes"
  registers "flops and latches"
  ties "tie cells"
  logic "inverters and logic"
}
set counts [dict create]
foreach kind [dict keys $kinds] {
  dict set counts $kind 0
}
set tree_masters [dict create]
set fill 0
set excluded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set cell [sta::find_liberty_cell $master_name]
  if {[$master isFiller]} {
    incr fill
    continue
  }
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr excluded
    continue
  }
  if {[dict exists $tree_cells [$inst getName]]} {
    set kind [expr {[$cell is_inverter] ? "tree_inverters" : "tree_buffers"}]
    dict incr tree_masters $master_name
  } elseif {$master_name in $gate_cells} {
    set kind gates
  } elseif {[string match sg13g2_dlygate* $master_name]} {
    set kind delays
  } elseif {$cell ne "NULL" && [$cell is_buffer]} {
    set kind buffers
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set kind diodes
  } elseif {[$master isSequential]} {
    set kind registers
  } elseif {[string match sg13g2_tie* $master_name]} {
    set kind ties
  } else {
    set kind logic
  }
  dict incr counts $kind
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no cells of the top's own"
}
say ""
say "the top's own cells, $fill fill cells, $excluded tap and end cells and the macros aside"
dict for {kind label} $kinds {
  say [format "%-40s %7d" $label [dict get $counts $kind]]
}
say [format "%-40s %7d" total $total]
say [format "%-40s %7d" "clock tree buffers, inverters and gates" \
  [expr {[dict get $counts tree_buffers] + [dict get $counts tree_inverters] + [dict get $counts gates]}]]
set tree_mix [lmap master [lsort -dictionary [dict keys $tree_masters]] {
  format "%s %d" $master [dict get $tree_masters $master]
}]
say "clock tree cells by type: [join $tree_mix {, }]"

# write the report
file mkdir [file dirname $::env(MEASURE_OUT)]
set stream [open $::env(MEASURE_OUT) w]
puts $stream [join $lines "\n"]
close $stream
puts "clock_measure: $corner, wrote $::env(MEASURE_OUT)"
