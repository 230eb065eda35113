# Hillerod-SDM sign-off configuration
include = "signoff/hillerod_sdm.limits.toml"
design = "design.json"

[files]
synth = "build/hillerod_sdm/1_synth.v"
odb = "build/hillerod_sdm/6_final.odb"
gds = "build/hillerod_sdm/6_final.gds"

# macros: the kit's LEF and Liberty, with our own models of the kit's pins
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# modes, the main one first
[[mode]]
name = "FUNC_HI"
sdc = ["constraints/hillerod_sdm_func_hi.sdc"]

[[mode]]
name = "FUNC_LO"
sdc = ["constraints/hillerod_sdm_func_lo.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/hillerod_sdm_shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_fe_n", "rst_core_n", "rst_sys_n"]
reason = "outside pins, asserted asynchronously and released through a two-flop synchronizer in each clock they reach"

# input FIFO, clk_fe to the core
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.u_fifo.write_gray", "u_input_fifo.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.u_fifo.write_idle", "u_input_fifo.u_fifo.read_open"]
reason = "levels of the FIFO clear handshake, held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.u_fifo.store"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

# output FIFO, core to clk_sys
# Synthesis merges the top bit of the read Gray pointer with the binary one.
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.u_fifo.write_gray", "u_output_fifo.u_fifo.read_gray", "u_output_fifo.u_fifo.read_pointer"]
reason = "Gray-coded FIFO pointers, one bit changing per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.u_fifo.write_idle", "u_output_fifo.u_fifo.read_open"]
reason = "levels of the FIFO clear handshake, held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.u_fifo.store"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

# clock-mux enable chains
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.hi_enable"]
to = ["u_clock_control.sys_chain"]
gated_by = ["u_clock_control.select_hi"]
reason = "glitch-free mux: the clk_sys chain may enable only while the clk_hi gate enable is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.select_hi"]
to = ["u_clock_control.sys_chain"]
gated_by = ["u_clock_control.hi_enable"]
reason = "mux select, a level that changes only while the step is held, joined by the clk_hi gate enable"

# status
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.hi_enable"]
to = ["u_clock_control.u_rate_sync.*"]
reason = "clk_hi gate enable, a level, shown as sts_rate_hi"

[[crossing]]
scheme = "synchroniser"
from = ["u_parser.cfg_error"]
reason = "sticky protocol error, a level until the next core reset"

# scan, added at layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"
