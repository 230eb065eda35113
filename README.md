# Hillerod-SDM

Hillerod-SDM is the receive soft demapper and trellis/Reed-Solomon decoder of
one line of a 16-port MGfast distribution-point chip. It takes equalized tones
from the FEQ on `clk_fe`, decodes the 16-state 4D trellis code in two
soft-output Viterbi passes, deinterleaves the bytes, corrects them with an
erasure-capable RS(255) decoder and hands them to the DTU deframer on
`clk_sys`. It is one flat level, `hillerod_sdm`, in ASAP7 at 847.872 MHz, with
16 SRAM macros, in the modes FUNC_HI, FUNC_LO and SHIFT. Sign-off judges all
three modes on one routed database.

<img src="runs/r14_final.png" width="600" alt="Routed design, run R14 with its closing ECO and its local ECO">

Routed design of release 1.6 (run R14 with its closing ECO and its local
ECO), turned a quarter clockwise with north to the right. It shows the
placed cells by density, the macros, the clock cells by kind, the trunk wires
from the core centre and the worst setup path of each mode at SS. The tone
tables stand in the north row, the deinterleaver in the south row, and the
survivor and window register files on the east side.

## Targets and results

Release 1.6 is run R14 at commit `c13e65f`, the first layout of the RTL with
the reset mend. Its figures come from `make signoff`'s parts on R14's final
database (the `signoff` command and the project's own checks, each run by
its make target) unless the row names another source. Earlier releases are
compared in the run records' table of releases.

| Target | Specification | Release 1.6 | Run and check | Commit |
|---|---|---|---|---|
| Throughput, FUNC_HI (`tone_rate_pct`) | at least 99 | 100 | R14, sign-off bench | `c13e65f` |
| Output bit exact against the reference model | every run | 12 of 12 runs, 18 of 18 items | R14, sign-off bench | `c13e65f` |
| Resets of one domain alone, the four reported cases | every codeword as sent, no protocol error | every beat matches (20 of 25, 20 of 102, 0 of 10 and 0 of 117 codewords as sent on release 1.5's RTL) | `make bench-resets` | `c13e65f`, `be6b065` (release 1.5's RTL) |
| Bench on the synthesized and routed netlists | every run, four starts | 24 of 24 items | R14, sign-off gatesim | `c13e65f` |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 19 of 20 | R14, sign-off mutants | `c13e65f` |
| Coverage, lines / branches | 90% / 90% | 97.6% / 98.0% | R14, sign-off coverage | `c13e65f` |
| Rate switch, zero delay | at most 8 clk_sys cycles from the request to the release of the hold | 6.55 and 6.66 to clk_hi, 6.48 back | R14, `make gate-switch`, and the RTL bench's `switch` run | `c13e65f` |
| Rate switch, final netlist with SDF at SS and FF | at most 8 cycles to the release of the hold, no short pulse, no tone lost | 7.14 / 6.95 cycles to clk_hi and 7.41 back at SS, 6.55 / 6.95 and 6.41 at FF; shortest leaf phase 535 ps at SS, 1,024 of 1,024 tones in and 992 of 992 bytes out | R14, `make gate-switch-sdf` | `c13e65f` |
| Scan shift, final netlist | 16 chains | 16 of 16, 13,285 flops | R14, `make gate-scan` | `c13e65f` |
| Control outputs known after reset, four-state | both starts | pass with clk_hi running and stopped | R14, `make gate-xstart` | `c13e65f` |
| Stage-2 arrival | at most 256 cycles | 167 (RTL) | step-control assertion | `64d4ede` |
| Size | at most 150,000 logic cells | 114,936 synthesized (sign-off's `synth_cells`), 106,321 logic cells with buffers and ties aside (the size item), 125,931 in the routed block with taps and fillers aside | R14, sign-off size and `make cell-check` | `c13e65f` |
| SLVT share, utilization (fillers aside) | at most 25%, at most 70% | 15.7%, 56.0% | R14, `make cell-check` | `c13e65f` |
| Setup WNS, every mode | at least 0 | +14.6 ps in FUNC_HI at SS, met at SS, TT and FF in every mode | R14, sign-off slack | `c13e65f` |
| Hold WNS, every mode, SS / TT / FF | at least 0 | met in every mode and corner, +6.3 ps at FF (a stage-2 traceback address into its survivor register file), +26.0 at TT, +27.5 at SS | R14, sign-off slack | `c13e65f` |
| DRC, routing, LVS (metal traced to cell pins), antenna | clean | no judged DRC marker in the 185 of 924 windows run (the rest not run); no routing violation, open or short; LVS 7 of 7; no antenna violation in the flow's check (sign-off has no antenna rules for the kit) | R14, sign-off drc, routing and lvs | `c13e65f` |
| IR drop at SS, VDD / VSS | at most 2.5% | 1.74% / 1.67% | R14, sign-off ir | `c13e65f` |
| Slew limit (0.32 ns) | every pin | no pin over at SS, TT or FF (worst 318.8 ps at SS, a clock gate's scan enable), no capacitance or fanout miss | R14, sign-off electrical | `c13e65f` |
| Clock slew at TT, port-register skew | 60 ps, and 59 ps (clk_hi) / 100 ps (clk_sys) | 56.3 ps at worst, port-register skew items pass (11.9 ps for clk_hi at SS) | R14, sign-off clocks | `c13e65f` |
| Clock-domain crossings | every crossing listed and of its scheme | 17 of 17 items | R14, sign-off crossings | `c13e65f` |
| Clock insertion / skew, FUNC_HI clk_hi | 350 / 80 ps | **missed**, 374.5 / 73.9 ps at SS (insertion over), 285.5 / 69.2 at FF, registers 300.6 to 374.5 ps at SS with `u_demapper.u_stage2.pair_gap_q[364]` latest | R14, `make clock-check` | `c13e65f` |
| Clock insertion / skew, FUNC_LO clk_sys | 350 / 80 ps | **missed**, 381.9 / 95.6 ps at SS and 290.4 / 94.1 at FF, the output side's registers 95 ps before the core's latest (clk_fe meets them, 152.9 / 9.5 at SS) | R14, `make clock-check` | `c13e65f` |
| Clock insertion / skew, SHIFT clk_scan | 350 / 80 ps | **missed**, 390.8 / 73.9 ps at SS (insertion over), 295.7 / 79.6 at FF | R14, `make clock-check` | `c13e65f` |
| Hold buffers | as few as the trees allow | 14,223 (6,801 in the routed block, 7,406 from the closing ECO's hold repair to 20 ps and 11 from its step for the `scan_in` paths, 5 from the local ECO) | R14, its closing ECO and its local ECO | `c13e65f` |

The run table and the run records are in `runs/`, the main sign-off figures
in `runs/signoff.csv`, and the open items in `signoff/pending`.

## Status

**The block is not signed off.** Release 1.6 is commit `c13e65f`, run R14:
the RTL with the reset mend, built from an empty build folder in a fresh
clone at the pinned thread counts, with its closing ECO and its local ECO.
Its sign-off from that clone beside the specification's lock gave
`SIGNOFF PASS hillerod_sdm: 28 passed` from the `signoff` command, so setup
and hold are met in every mode and corner, and routing, DRC, LVS, slew and
IR drop pass. The project's `make clock-check` fails, because the clock
insertion target of 350 ps is missed in every mode at SS (374.5, 381.9 and
390.8 ps) and the skew target of 80 ps in FUNC_LO (95.6 ps at SS, 94.1 at
FF). Three routed clock structures have missed them (R14 is built on the
third), and they stand in `signoff/pending` with their best figures and
causes. Every other project check passes on the final netlist: scan shift,
the four-state start, the rate switch with zero delay and with SDF at SS
and FF, each failing on its faulty netlists (`make gate-fails`, `make
gate-switch-sdf-fails`), and `make cell-check`.

The RTL changed after the freeze for two faults of release 1.5 in resets of
one domain alone. An `rst_fe_n` with beats in the input FIFO cleared them
and left the parser's symbol open and short, so later symbols and settings
were parsed wrongly. A beat that the FEQ held on offer through `rst_core_n`,
as the link rule asks, acted on the freshly reset parser. Since `3827ce1`
`rst_fe_n` only holds the FEQ link and loses nothing, the input FIFO is
cleared by the core reset alone, and a beat on offer during the core reset
is taken after it and dropped. The interface specification's Resets table
says what each reset alone does. The bench tests the four reported cases
(`make bench-resets`, each failing on release 1.5's RTL and passing on
release 1.6's).

R14's flow differs from release 1.5's (R11's) in these ways:

- Every flow stage runs at a fixed thread count (8, and 12 for the detailed
  route and the ECO routes), which is part of its hash.
- The scan chains have no lock-up latches. The few places where a chain
  passes between the core tree and a side tree (three in R14) are ordinary
  flop-to-flop paths in SHIFT, whose hold the repair stages fix. The
  latches' falling edge had made them the core tree's latest sinks in every
  routed run.
- The balancing stage puts the side trees within half a buffer of the
  core's mean at the tree stage. After routing, the output side arrives
  95 ps before the core's latest register in FUNC_LO.
- The placement repair takes about 12 minutes instead of over an hour. It
  repairs the scan enable's 13,367-load net first.
- The local ECO reads the nets that it routes again from the run's own
  reports, and passes a database with nothing to fix through unchanged. It
  also repairs slew on the extracted wires: R14's closing ECO left 35 pins
  over the limit at SS, and the local ECO took them to none. An endpoint
  that falls under its hold margin when a buffer moves a load off its net
  is taken up in the next hold round.
- The rate switch checks time each switch to the release of the hold, the
  switch's real end.
- The floorplan and scan check judges the chain count at every stage after
  stitching, and fails on a stitched database with no chain.

A fourth clock structure was tried at the tree stage (run R12, fourteen
settings). None met the 340 / 60 ps planned there, so none was routed and
R11's tree stays. R13, the rebuild of release 1.5's RTL from an empty build
folder, stopped in its detailed route when the build cache was lost, and was
not continued once the RTL changed.

## Using it

Tools that the project needs, all on the build machine: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy, and the ASAP7 kit under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI calls: sign-off's lock, design, bench, coverage and mutants, the flow through global placement, `signoff run --early` on the placed database, the floorplan and scan checker with its failure test, and `make bench-resets` |
| `make bench-resets` | The bench's full-size cases of resets of one domain alone (an input reset with the FIFO full inside a symbol, then RATE or more symbols; a TABLE_DATA or start beat held through a core reset) |
| `make place` | Synthesis, floorplan, power grid (each supply net checked whole), scan, placement and repair into `build/hillerod_sdm/` |
| `make cts balance cts_repair` | Clock trees, their balancing (`CTS_BALANCE`) and setup and hold repair with the trees |
| `make global_route route` | Global route with repair (the trunk's wide rule off while the global router runs) and detailed route |
| `make eco eco_local` | The closing ECO (one change list for every mode and corner, then the block routed again but for the clock nets that no change touches, report in `5_3_eco_report.txt`) and the local ECO (hold buffers where extracted hold is under 10 ps, larger drivers or buffers where extracted slew is within 5% of the limit or over it, and the nets so changed or named by the run's own router report, or by a sign-off folder of the same database named by `ECO_LOCAL_FINDINGS`, routed again with every other wire kept; with nothing to fix the database passes unchanged; report in `5_4_eco_local_report.txt`) |
| `make final gds` | Fill, final database, netlist, DEF and GDS |
| `make views` | The hand-off views below |
| `make signoff` | Everything above, then `signoff run` (main figures to `runs/signoff.csv`) and the project's own checks: `make clock-check` (clock insertion and skew), scan shift, four-state start, rate switch with zero delay and with SDF at SS and FF, and `make cell-check` (SLVT share and utilization) |
| `make final ECO_STAGE=0`, `ECO_STAGE=1` | Final database from the detailed route (as release 1.0) or from the closing ECO without the local ECO (releases 1.1 to 1.3) |
| `make gate-switch-sdf`, `make gate-switch-sdf-fails` | Both rate switches on the final netlist with SDF at SS and FF, timed to the release of the hold, and the same check failing on a netlist with the gate enables swapped and on one whose hold drops late |
| `make gate-fails`, `make switch-assertion-fails` | The zero-delay gate-level checks failing on netlists with one fault each (a late hold among them), and the RTL switch time assertion failing the bench's `switch` run on RTL whose hold drops late |
| `make capture-timing`, `make capture-timing-fails` | Scan capture timing of `CAPTURE_DATABASE` at SS and FF (SHIFT SDC, scan select at 0), and the check failing on bad inputs |
| `make test-patches` | The final stage's check of the detailed router's patch shapes, passing on the detailed route and failing on an extracted copy |
| `make timing-report` | Placed timing of each mode at SS and FF |
| `make layout-picture` | Picture of `DATABASE` (the final one by default) with the worst setup path of each mode at SS, also as text |
| `python3 flow/routed_picture.py GDS PNG` | Picture of the routed layout (run with `$PYTHON_EXE`, which has KLayout) |
| `openroad -python flow/clock_wires.py DATABASE` | Routed length of every trunk net by layer with its wide rule, and of the other clock nets |
| `python3 tests/cases/generate.py` | Regenerates the committed test cases from the reference model |
| `python3 model/test_sdm_model.py` | Tests of the reference model |
| `python3 tests/unit/demapper/run.py`, `python3 tests/unit/backend/run.py` | Unit benches against the model |

Each flow stage saves a database and reruns only when the content of its
inputs changes. `build/` may be a link to a cache folder.

The RTL (`rtl/`, one module per file, with its testbench in `tb/`) was
frozen at `ccfe1b2`, from which R02 to R07 were built. It has changed twice
since: in the clock pin stage at `b22d96a`, after R07's probes found 151 ps
of the clock spent at the pins (R08 to R13 were built from that commit), and
in the resets of one domain alone at `3827ce1`, after two reported cases
parsed the FEQ's stream wrongly (R14).
An RTL change needs a reason from a report, a review or a failing test,
stated in its commit message and in `runs/`. The documents are in `doc/`,
the Python reference model in `model/`, the generated cases, unit benches and
flow check tests in `tests/`, the constraints per mode in `constraints/`, the
flow's OpenROAD and OpenDB scripts in `flow/`, and the sign-off
configuration with the specification's limits in `signoff/`.

## Hand-off views

`make views` writes the chip team's views of the final database into
`build/hillerod_sdm/views/`, each timing view in an OpenROAD session of its
own. The views and the generated tables of the integration notes come from
release 1.6's database (R14).

| View | File | Content |
|---|---|---|
| Layout | `hillerod_sdm.gds` | The final GDS, with the macros as outlines (the kit has no macro layout) |
| Abstract | `hillerod_sdm.lef` | Outline, signal pins on M4 and M5, M7 supply straps, M1 to M7 blocked |
| Netlist | `hillerod_sdm.v` | Final netlist without fillers and taps |
| Parasitics | `hillerod_sdm_ss.spef`, `hillerod_sdm_ff.spef` | Extracted per corner |
| Constraints | `hillerod_sdm_MODE_CORNER.sdc` | Plain SDC per mode and corner, with every object named, clocks propagated and port delays as numbers from the clock pin, read back by `sta` alone and checked to time every port as the project's SDC does |
| Timing models | `hillerod_sdm_MODE_CORNER.lib` | Liberty model per mode and corner, from the plain SDC of the same mode and corner |

The kit's fakeram and fakeregfile Liberty files have one typical
characterisation (`tt_1.0_25.0`), so at SS and FF the macros keep their
typical arcs with a 10% derate. The SDCs, any timing of the netlist with its
parasitics and the sign-off's slack figures rest on these typical views and
are estimates. The Liberty models' arcs do not, because no port reaches a
macro or is reached from one without a flop between (checked on the netlist
of run R05). The IR-drop figure counts the macros with their Liberty power
and an assumed power on top. `make integration-tables RUN=Rnn` regenerates
the figure tables of the Hillerod-SDM integration notes from the final
database, its views and its sign-off report.
