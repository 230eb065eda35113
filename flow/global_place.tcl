# Global placement, routability driven
source flow/load.tcl
load_stage 2_6_scan.odb

# Synthesis buffers go before placement, so that repair rebuffers from placed
# wires. Timing-driven placement was dropped at this size, because each of its
# passes rebuffers every net and took over half an hour.
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
global_connect

global_placement \
  -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_stage "global placement"
save_stage 3_1_global_place.odb
