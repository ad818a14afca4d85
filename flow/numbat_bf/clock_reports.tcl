# Numbat-BF top clock tree report of one stage

source flow/numbat_bf/views.tcl
source flow/numbat_bf/report.tcl
source scripts/clock_report.tcl
set stage $::env(CLOCK_STAGE)
read_db $::env(TOP_DIR)/$stage.odb
set ::clock_tree_built 1
read_flow_constraints constraints/numbat_bf_func.sdc
set_propagated_clock [all_clocks]
source flow/numbat_bf/rc.tcl

# estimate or extract the parasitics of the stage
switch -glob $stage {
  4_cts* {
    estimate_parasitics -placement
  }
  5_grt {
    estimate_parasitics -global_routing
  }
  default {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  }
}

report_clock_tree $stage $::env(TOP_DIR)/reports/${stage}_clock.rpt
