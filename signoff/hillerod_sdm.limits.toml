# Hillerod-SDM sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 50,000, because
# synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR drop at the slow corner, with the assumed macro power
[power]
corner = "SS"

[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeregfile_128x64 = 1.0
fakeregfile_64x64 = 1.0
fakeram7_256x32 = 1.0

# clocks by mode
[[timing.clock]]
name = ["clk_hi"]
modes = ["FUNC_HI"]
period_ns = 1.179423
uncertainty_ns = [0.008, 0.035383]

[[timing.clock]]
name = ["clk_fe"]
modes = ["FUNC_HI"]
period_ns = 2.358846
uncertainty_ns = [0.008, 0.070765]

[[timing.clock]]
name = ["clk_fe"]
modes = ["FUNC_LO"]
period_ns = 4.717693
uncertainty_ns = [0.008, 0.141531]

[[timing.clock]]
name = ["clk_sys"]
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["clk_scan"]
modes = ["SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# FEQ link on clk_fe
[[timing.port]]
name = ["feq_*"]
modes = ["FUNC_HI"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]

[[timing.port]]
name = ["feq_*"]
modes = ["FUNC_LO"]
input_ns = [0.0, 1.9]
output_ns = [0.0, 1.9]

# deframer link and status on clk_sys
[[timing.port]]
name = ["dfr_*", "sts_*"]
modes = ["FUNC_HI", "FUNC_LO"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# every other port and mode, scan shift included
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput, from the bench's workload
[[goal]]
figure = "bench_tone_rate_pct"
min = 99.0

# outline fixed at RTL freeze: 52% starting utilization of the frozen
# netlist (44,097 um2 of cells and macros), core 130.248 x 651.24 um,
# die 132.408 x 653.40 um
[[goal]]
figure = "die_area_um2"
max = 86520.0
