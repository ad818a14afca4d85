# Numbat-BF top final database

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
read_db $::env(FINAL_INPUT)
source flow/numbat_bf/rc.tcl

# rename nets that share a name with an instance
# Placement gives each added tie cell and its net the same name, which Yosys reads as one
# identifier and rejects when it reads the netlist.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net rename "[$net getName]_net"
  incr renamed
}
puts "final: $renamed nets renamed apart from their instances"

# fill the rows
# Plain fill cells only: the kit's decap cells break its rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_cells final

# write the database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $::env(TOP_DIR)/6_final.odb
write_def $::env(TOP_DIR)/6_final.def
write_verilog $::env(TOP_DIR)/6_final.v
puts "final: written $::env(TOP_DIR)/6_final.odb, .def and .v"

# report timing on extracted parasitics
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
report_corner_timing "numbat_bf final, nominal extraction"
report_check_types -max_slew -max_capacitance -max_fanout -violators
