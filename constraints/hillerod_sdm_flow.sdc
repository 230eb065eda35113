# Implementation constraints: every clock, with scan_en, test_mode and the clock-gate enables left free
set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_hi -period 1179.42 [get_ports clk_hi]
create_clock -name clk_sys -period 2000 [get_ports clk_sys]
create_clock -name clk_fe -period 2358.85 [get_ports clk_fe]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 35.38 [get_clocks clk_hi]
set_clock_uncertainty -setup 60 [get_clocks clk_sys]
set_clock_uncertainty -setup 70.77 [get_clocks clk_fe]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# clk_scan reaches the registers only through the test muxes, which test_mode holds
set_clock_groups -physically_exclusive -group {clk_scan} -group {clk_hi clk_sys clk_fe} ;# test_mode selects one or the other

# ports
set reset_ports [get_ports {rst_fe_n rst_core_n rst_sys_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# FEQ link on clk_fe
set fe_clock [at_mean_arrival clk_fe]
set_input_delay {*}$fe_clock -max 950 [get_ports {feq_valid feq_data[*]}]
set_input_delay {*}$fe_clock -min 0 [get_ports {feq_valid feq_data[*]}]
set_output_delay {*}$fe_clock -max 950 [get_ports feq_ready]
set_output_delay {*}$fe_clock -min 0 [get_ports feq_ready]

# deframer link and status on clk_sys
set sys_clock [at_mean_arrival clk_sys]
set_input_delay {*}$sys_clock -max 900 [get_ports dfr_ready]
set_input_delay {*}$sys_clock -min 0 [get_ports dfr_ready]
set_output_delay {*}$sys_clock -max 900 [get_ports {dfr_valid dfr_data[*] dfr_cw_start dfr_uncorr sts_rate_hi sts_cfg_err}]
set_output_delay {*}$sys_clock -min 0 [get_ports {dfr_valid dfr_data[*] dfr_cw_start dfr_uncorr sts_rate_hi sts_cfg_err}]

# scan and test on clk_scan
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 4000 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_clock -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$scan_clock -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0 [get_ports {scan_out[*]}]

# Every reset pin is synchronized on both edges by two flops in each clock it
# reaches, and rst_core_n also clears the clock selection's four enable-chain
# flops directly, so the path from each pin is bounded by the fastest clock it
# reaches, not timed.
set_input_delay {*}[at_mean_arrival clk_hi] 0 -add_delay $reset_ports
set_input_delay {*}[at_mean_arrival clk_sys] 0 -add_delay $reset_ports
set_input_delay {*}[at_mean_arrival clk_fe] 0 -add_delay $reset_ports
set_input_delay {*}[at_mean_arrival clk_scan] 0 -add_delay $reset_ports
set_max_delay 1179.42 -ignore_clock_latency -from $reset_ports ;# two-flop synchronizers in each clock, and the enable-chain clear
set_false_path -hold -from $reset_ports ;# no hold relation to any clock

# Core and output side cross through Gray-coded FIFO pointers and two-flop
# synchronizers, so each crossing is bounded by the clk_hi period.
set_max_delay 1179.42 -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_sys] ;# Gray pointers and two-flop synchronizers
set_max_delay 1179.42 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_hi] ;# Gray pointers and two-flop synchronizers
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_sys] ;# asynchronous clocks
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_hi] ;# asynchronous clocks

# clk_fe is asynchronous to the core and the output side in every mode, with
# the same synchronizers, so its crossings take the same bound.
set_max_delay 1179.42 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks {clk_hi clk_sys}] ;# Gray pointers and two-flop synchronizers
set_max_delay 1179.42 -ignore_clock_latency -from [get_clocks {clk_hi clk_sys}] -to [get_clocks clk_fe] ;# Gray pointers and two-flop synchronizers
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks {clk_hi clk_sys}] ;# asynchronous clocks
set_false_path -hold -from [get_clocks {clk_hi clk_sys}] -to [get_clocks clk_fe] ;# asynchronous clocks

# on-chip variation, and more on the macros, which have only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
