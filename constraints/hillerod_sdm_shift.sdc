# SHIFT: every register on clk_scan through the test muxes
set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan_en is held at the scan flops' select pins only. The clock gates' test
# enables stay free, because OpenSTA passes no edge through a gate held open.
set_case_analysis 1 [get_ports test_mode] ;# test clock selected at every mux
set_case_analysis 0 [get_ports {clk_hi clk_sys clk_fe}] ;# functional clocks held low by the tester
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"] ;# scan flops shift

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# every data port on clk_scan, at 40% of its period
set scan_clock [at_mean_arrival clk_scan]
set data_inputs [get_ports {scan_en scan_in[*] feq_valid feq_data[*] dfr_ready}]
set data_outputs [get_ports {scan_out[*] feq_ready dfr_valid dfr_data[*] dfr_cw_start dfr_uncorr sts_rate_hi sts_cfg_err}]
set_input_delay {*}$scan_clock -max 4000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 4000 $data_outputs
set_output_delay {*}$scan_clock -min 0 $data_outputs

# resets
# Every reset pin is synchronized on both edges by two flops in each clock it
# reaches, and rst_core_n also clears the clock selection's four enable-chain
# flops directly, so the path from the pin is bounded by the clock period, not timed to one.
set reset_ports [get_ports {rst_fe_n rst_core_n rst_sys_n}]
set_input_delay {*}[at_mean_arrival clk_scan] 0 -add_delay $reset_ports
set_max_delay 10000 -ignore_clock_latency -from $reset_ports ;# two-flop synchronizers in each clock, and the enable-chain clear
set_false_path -hold -from $reset_ports ;# no hold relation to any clock

# on-chip variation, and more on the macros, which have only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
