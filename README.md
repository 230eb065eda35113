# Hillerod-SDM

Hillerod-SDM is the receive soft demapper and trellis/Reed-Solomon decoder of
one line of a 16-port MGfast distribution-point chip. It takes equalized tones
from the FEQ on `clk_fe`, decodes the 16-state 4D trellis code in two
soft-output Viterbi passes, deinterleaves the bytes, corrects them with an
erasure-capable RS(255) decoder and hands them to the DTU deframer on
`clk_sys`. It is one flat level, `hillerod_sdm`, in ASAP7 at 847.872 MHz, with
16 SRAM macros, in the modes FUNC_HI, FUNC_LO and SHIFT.

<img src="runs/r05_routed.png" width="110" alt="Routed design">

Routed design (run R05): tone tables in the north row, deinterleaver in the
south row, survivor and window register files on the east side, RS codeword
buffers above the deinterleaver, FEQ and clock pins at mid-west.

**The block is not signed off.** The first full pass (R05) was built by
`make signoff` from an empty build folder, routed with no DRC violation and
streamed to GDS, and the whole sign-off ran on it. Setup is met in every
mode at SS, TT and FF. The misses stand in `signoff/pending` with their
figures and causes: hold on the scan input and `feq_ready` port paths, IR
drop, slew at the clock-control gates and on some register clock pins, and the
clock tree, which misses its insertion and skew targets by far (runs R04,
R05 and R07). The `rtl` check's miss is explained and fixed in synthesis
(R06), which the next layout run is the first to use.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, FUNC_HI (`tone_rate_pct`) | at least 99 | 100 | `signoff --only bench` (R05) |
| Output bit exact against the reference model | every run | 12 of 12 runs, 18 of 18 items | bench |
| Bench on the synthesized and final netlists | every run, four starts | 24 of 24 items | sign-off gatesim (R05) |
| Mutants caught, all / control | 85% / 70% | 26 of 30 / 19 of 20 | `signoff --only mutants` |
| Coverage, lines / branches | 90% / 90% | 97.6% / 97.9% | `signoff --only coverage` |
| Rate switch, final netlist | at most 8 clk_sys cycles | 5.48 to clk_hi, 4.48 back | `make gate-switch` (R05) |
| Scan shift, final netlist | 16 chains | 16 of 16, 13,304 flops | `make gate-scan` (R05) |
| Control outputs known after reset, four-state | both starts | pass, clk_hi running and stopped | `make gate-xstart` (R05) |
| Stage-2 arrival | at most 256 cycles | 167 (RTL) | step-control assertion |
| Synthesized cells | plan 50,000, limit 150,000 | 110,490 (sign-off's count) | sign-off size (R05) |
| SLVT share, utilization (fillers aside) | at most 25%, at most 70% | 15.3%, 56.1% | `make cell-check` (R05) |
| Setup WNS at SS: FUNC_HI / FUNC_LO / SHIFT | at least 0 | +21.5 / +290.2 / +2,211 ps; met at TT and FF too | sign-off slack (R05) |
| Hold, register to register, every mode | at least 0 | +30.9 ps at SS, +9.6 ps at FF | sign-off slack (R05) |
| Hold, `scan_in` to the first scan flop | at least 0 | -40 to -68 ps, 10 to 13 endpoints (miss) | sign-off slack (R05) |
| Output hold, `feq_ready` in SHIFT | at least 0 | -92 to -108 ps (miss) | sign-off slack (R05) |
| DRC, LVS (metal traced to cell pins), antenna | clean | pass | sign-off drc, lvs, antenna (R05) |
| IR drop at SS, VDD / VSS | at most 2.5% | 5.18% / 3.81% (miss) | sign-off ir (R05) |
| Slew at the clock-control gates' SE pins | at most 0.32 ns | 0.61 ns (miss) | sign-off electrical (R05) |
| Clock insertion, FUNC_HI at SS / FF | at most 350 ps | 586.6 / 394.0 ps (miss) | `make clock-check` (R05) |
| Clock skew, FUNC_HI at SS / FF | at most 80 ps | 169.9 / 147.1 ps (miss) | `make clock-check` (R05) |
| Clock insertion / skew at SS, FUNC_LO clk_sys and SHIFT clk_scan | 350 / 80 ps | 629.7 / 407.6 and 584.1 / 378.0 ps (miss) | `make clock-check` (R05) |

The figures come from the runs recorded in `runs/`, on the commit that adds
them. Open items stand in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit `ccfe1b2`, from which every run since R02 was
built. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, stated in its commit message and in `runs/`.

## Using it

Tools that the project needs, all on the build machine: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy, and the ASAP7 kit under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command (CI): sign-off lock, design, bench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan checker and its failure test |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair into `build/hillerod_sdm/` |
| `make cts balance cts_repair` | Clock trees, their balancing (off by default, `CTS_BALANCE`), setup and hold repair with the trees |
| `make global_route route final gds` | Global route with repair, detailed route, fill, final database, netlist, DEF and GDS |
| `make views` | LEF abstract, SPEF and a Liberty model per mode and corner (each corner in a session of its own), netlist and SDCs in `build/hillerod_sdm/views/` |
| `make signoff` | Everything above, then `signoff run` and the project's own checks: clock insertion and skew, scan shift, four-state start, rate switch, SLVT share and utilization |
| `make timing-report` | Placed timing of each mode at SS and FF |
| `python3 flow/routed_picture.py GDS PNG` | Picture of the routed layout (run with `$PYTHON_EXE`, which has KLayout) |
| `python3 tests/cases/generate.py` | Regenerates the committed test cases from the reference model |
| `python3 model/test_sdm_model.py` | Tests of the reference model |
| `python3 tests/unit/demapper/run.py`, `python3 tests/unit/backend/run.py` | Unit benches against the model |

Each flow stage saves a database and reruns only when the content of its
inputs changes. `build/` may be a link to a cache folder.

## Hand-off views

`make views` writes the chip team's views of the final database into
`build/hillerod_sdm/views/`, each timing view in an OpenROAD session of its own:

| View | File | Content |
|---|---|---|
| Layout | `hillerod_sdm.gds` | The final GDS; the macros, which have no layout in the kit, stand as outlines |
| Abstract | `hillerod_sdm.lef` | Outline, signal pins on M4 and M5, M7 supply straps, M1 to M7 blocked |
| Netlist | `hillerod_sdm.v` | Final netlist without fillers and taps |
| Parasitics | `hillerod_sdm_ss.spef`, `hillerod_sdm_ff.spef` | Extracted per corner |
| Constraints | `hillerod_sdm_MODE_CORNER.sdc` | Plain SDC per mode and corner: every object named, clocks propagated, port delays as numbers from the clock pin, no driving cell and no helper script; read back by `sta` alone and checked to time every port as the project's SDC does |
| Timing models | `hillerod_sdm_MODE_CORNER.lib` | Liberty model per mode and corner, from the plain SDC of the same mode and corner |

The kit's fakeram and fakeregfile Liberty files have a single typical
characterisation (`tt_1.0_25.0`), so at SS and FF the macros keep their
typical arcs with a 10% derate. The SDCs, and any timing of the netlist with
its parasitics, rest on these typical views, as do the sign-off's slack
figures. The Liberty models' arcs do not: no port reaches a macro, or is
reached from one, without a flop between (checked on the netlist of run
R05). The IR-drop figure counts the macros with their Liberty power and an
assumed power on top, and the GDS has no macro layout.
`make integration-tables RUN=Rnn` regenerates the figure tables of the
Hillerod-SDM integration notes from the final database, its views and its
sign-off report.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface specification, design review |
| `model/` | Python reference model and transmitter |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and macro simulation models |
| `tests/` | Generated cases, unit benches, flow check tests |
| `constraints/` | One SDC per mode and the flow SDC |
| `flow/` | OpenROAD Tcl stages and OpenDB scripts |
| `signoff/` | Sign-off configuration, the specification's limits, open items |
| `runs/` | Run table and records |
