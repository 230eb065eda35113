# Detailed route, then antennas again on the real wires
source flow/load.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(STAGE_DIR)/route_drc.rpt \
  -output_maze $::env(STAGE_DIR)/route_maze.log \
  -save_guide_updates \
  -verbose 1

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route \
    -output_drc $::env(STAGE_DIR)/route_drc_antenna.rpt \
    -verbose 1
  check_antennas -report_file $::env(STAGE_DIR)/antenna_final.rpt
}

save_stage 5_2_route.odb
