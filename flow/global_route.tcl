# Global route within M2 to M7, antenna repair and repair on routed wires
source flow/load.tcl
set ::clock_tree_built 1
load_stage 4_3_repair.odb

# test_mode is static, and the flow SDC leaves it free only so that both of
# its values are timed for setup. Its hold checks against clk_scan, at the
# scan clock's AND among others, are not real paths, and hold repair would pad
# nanoseconds onto the port.
set_false_path -hold -from [get_ports test_mode]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage "global route"

repair_antennas -iterations 5 -ratio_margin 20
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PCT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_final.rpt

estimate_parasitics -global_routing
report_stage "repaired on global routes"
save_stage 5_1_global_route.odb
