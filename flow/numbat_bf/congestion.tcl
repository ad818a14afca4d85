# Numbat-BF top congestion estimate

source flow/numbat_bf/views.tcl
read_db $::env(TOP_DIR)/3_dpl.odb
read_sdc constraints/numbat_bf_func.sdc
source flow/numbat_bf/rc.tcl

# route globally with the adjustments that the detailed router will get
# Metal2 loses most to pin access along the rows, and Metal3 to the cells' own wiring.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -allow_congestion -congestion_iterations 3 -verbose \
  -congestion_report_file $::env(TOP_DIR)/reports/congestion.rpt

# report timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
