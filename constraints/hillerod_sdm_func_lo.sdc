# FUNC_LO: core and output side on clk_sys, input side on clk_fe, clk_hi stopped
set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_sys -period 2000 [get_ports clk_sys]
create_clock -name clk_fe -period 4717.69 [get_ports clk_fe]
set_clock_uncertainty -setup 60 [get_clocks clk_sys]
set_clock_uncertainty -setup 141.53 [get_clocks clk_fe]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# clk_hi is stopped low in this profile. Only the deselected clk_hi gate is
# held, because OpenSTA passes no edge through a gate whose enable is held at 1.
set_case_analysis 0 [get_ports test_mode] ;# functional clocks selected
set_case_analysis 0 [get_ports scan_en] ;# scan flops take functional data
set_case_analysis 0 [get_ports clk_hi] ;# clk_hi is stopped low in this profile
set_case_analysis 0 [get_pins -of_objects [get_cells u_clock_control.u_hi_gate.*] -filter "direction == input && name == ENA"] ;# deselected clk_hi gate

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# FEQ link on clk_fe
set fe_clock [at_mean_arrival clk_fe]
set_input_delay {*}$fe_clock -max 1900 [get_ports {feq_valid feq_data[*]}]
set_input_delay {*}$fe_clock -min 0 [get_ports {feq_valid feq_data[*]}]
set_output_delay {*}$fe_clock -max 1900 [get_ports feq_ready]
set_output_delay {*}$fe_clock -min 0 [get_ports feq_ready]

# deframer link and status on clk_sys
set sys_clock [at_mean_arrival clk_sys]
set_input_delay {*}$sys_clock -max 900 [get_ports dfr_ready]
set_input_delay {*}$sys_clock -min 0 [get_ports dfr_ready]
set_output_delay {*}$sys_clock -max 900 [get_ports {dfr_valid dfr_data[*] dfr_cw_start dfr_uncorr sts_rate_hi sts_cfg_err}]
set_output_delay {*}$sys_clock -min 0 [get_ports {dfr_valid dfr_data[*] dfr_cw_start dfr_uncorr sts_rate_hi sts_cfg_err}]

# scan ports on the core clock, at 40% of its period
set_input_delay {*}$sys_clock -max 800 [get_ports {scan_in[*]}]
set_input_delay {*}$sys_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$sys_clock -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$sys_clock -min 0 [get_ports {scan_out[*]}]

# resets
# Every reset pin is synchronized on both edges by two flops in each clock it
# reaches, and rst_core_n also clears the clock selection's four enable-chain
# flops directly, so the path from the pin is bounded by the fastest clock, not timed to one.
set reset_ports [get_ports {rst_fe_n rst_core_n rst_sys_n}]
set_input_delay {*}[at_mean_arrival clk_sys] 0 -add_delay $reset_ports
set_input_delay {*}[at_mean_arrival clk_fe] 0 -add_delay $reset_ports
set_max_delay 2000 -ignore_clock_latency -from $reset_ports ;# two-flop synchronizers in each clock, and the enable-chain clear
set_false_path -hold -from $reset_ports ;# no hold relation to any clock

# input side to core and output side
# clk_fe is asynchronous to clk_sys. The input FIFO pointers are Gray-coded
# and pass two-flop synchronizers, so each crossing is bounded by the clk_sys period.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_sys] ;# Gray pointers and two-flop synchronizers
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_fe] ;# Gray pointers and two-flop synchronizers
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_sys] ;# asynchronous clocks
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_fe] ;# asynchronous clocks

# on-chip variation, and more on the macros, which have only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
