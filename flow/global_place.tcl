# Global placement, routability driven
source flow/load.tcl
load_stage 2_6_scan.odb

# Synthesis buffers go before placement, so that repair rebuffers from placed
# wires. Timing-driven placement was dropped at this size, because each of its
# passes rebuffers every net and took over half an hour.
remove_buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# clock port buffers
# buffer_ports leaves the clock ports alone, so each gets a strong buffer that
# gives the pin stage a sharp edge and meets the port rule.
foreach port $::env(CLOCK_PORTS) {
  insert_buffer -net $port -buffer_cell $::env(CLOCK_PORT_BUFFER) -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# tie cells
# Synthesis leaves one tie cell for each constant, whose net then reaches the
# test enables of every clock gate. Each load gets a tie cell of its own.
repair_tie_fanout -separation 2 $::env(SYNTH_TIELO_PORT)
repair_tie_fanout -separation 2 $::env(SYNTH_TIEHI_PORT)
global_connect

global_placement \
  -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_stage "global placement"
save_stage 3_1_global_place.odb
