# Hillerod-SDM

Hillerod-SDM is the receive soft demapper and trellis/Reed-Solomon decoder of
one line of a 16-port MGfast distribution-point chip. It takes equalized tones
from the FEQ on `clk_fe`, decodes the 16-state 4D trellis code in two
soft-output Viterbi passes, deinterleaves the bytes, corrects them with an
erasure-capable RS(255) decoder and hands them to the DTU deframer on
`clk_sys`. It is one flat level, `hillerod_sdm`, in ASAP7 at 847.872 MHz, with
16 SRAM macros, in the modes FUNC_HI, FUNC_LO and SHIFT. Sign-off judges all
three modes on one routed database.

<img src="runs/r11_local_routed.png" width="600" alt="Routed design, run R11 with its second closing ECO and its local ECO">

Routed design of release 1.5 (run R11 with its second closing ECO and its
local ECO), turned a quarter clockwise with north to the right. It shows the
placed cells by density, the macros, the clock cells by kind, the trunk wires
from the core centre and the worst setup path of each mode at SS. The tone
tables stand in the north row, the deinterleaver in the south row, and the
survivor and window register files on the east side.

## Targets and results

Release 1.5 figures come from its `make signoff` run unless the row names
another source. Earlier releases are compared in the run records' table of releases.

| Target | Specification | Release 1.5 | Run and check | Commit |
|---|---|---|---|---|
| Throughput, FUNC_HI (`tone_rate_pct`) | at least 99 | 100 | R11, sign-off bench | `920950b` |
| Output bit exact against the reference model | every run | 12 of 12 runs, 18 of 18 items | R11, sign-off bench | `920950b` |
| Resets of one domain alone, the four reported cases | every codeword as sent, no protocol error | **missed**: 20 of 25, 20 of 102, 0 of 10 and 0 of 117 codewords as sent on release 1.5's RTL; every beat matches on `main`'s RTL, not yet laid out | `make bench-resets` | `be6b065` (release 1.5's RTL), `1180f48` |
| Bench on the synthesized and routed netlists | every run, four starts | 24 of 24 items | R11, sign-off gatesim | `920950b` |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 19 of 20, and sign-off's mutants items 2 of 2 | `signoff --only mutants`, then R11 sign-off | `00c3b24`, `920950b` |
| Coverage, lines / branches | 90% / 90% | 97.6% / 97.9%, and sign-off's coverage items 3 of 3 | `signoff --only coverage`, then R11 sign-off | `00c3b24`, `920950b` |
| Rate switch, zero delay | at most 8 clk_sys cycles from the request to the release of the hold | 6.66 to clk_hi and 6.48 back on the synthesized netlist of `3827ce1`, as in the RTL; release 1.5's final netlist was timed only to the first edge from the new source (5.48 to clk_hi, 4.48 back) | `make gate-switch` on that synthesized netlist and the RTL bench's `switch` run; R11, `make gate-switch` | `3827ce1`, `920950b` |
| Rate switch, final netlist with SDF at SS and FF | at most 8 cycles to the release of the hold, no short pulse, no tone lost | release of the hold not measured; to the first edge from the new source 5.78 / 5.59 cycles to clk_hi and 5.24 back at SS, 5.25 / 5.66 and 4.30 at FF; shortest leaf phase 533 ps at SS, 1,024 of 1,024 tones in and 992 of 992 bytes out | R11, `make gate-switch-sdf` | `920950b` |
| Scan shift, final netlist | 16 chains | 16 of 16, 13,281 flops | R11, `make gate-scan` | `920950b` |
| Control outputs known after reset, four-state | both starts | pass with clk_hi running and stopped | R11, `make gate-xstart` | `920950b` |
| Stage-2 arrival | at most 256 cycles | 167 (RTL) | step-control assertion | `64d4ede` |
| Size | at most 150,000 logic cells | 112,660 synthesized (sign-off's `synth_cells`), 123,947 in the routed block with taps and fillers aside, size items pass | R11, sign-off size and `make cell-check` (the routed count read at `d22f41f` on the same database) | `920950b`, `d22f41f` |
| SLVT share, utilization (fillers aside) | at most 25%, at most 70% | 15.8%, 55.8% | R11, `make cell-check` | `920950b` |
| Setup WNS, every mode | at least 0 | +14.5 ps in FUNC_HI at SS, met at SS, TT and FF in every mode | R11, sign-off slack | `920950b` |
| Hold WNS, every mode, SS / TT / FF | at least 0 | met in every mode and corner, +10.0 ps at FF (a tone-table macro's enable), +12.8 at TT, +16.9 at SS | R11, sign-off slack | `920950b` |
| DRC, routing, LVS (metal traced to cell pins), antenna | clean | no judged DRC marker in the 185 of 924 windows run, nor in three further draws (`--seed` 1 to 3, about 370 windows in the four draws, the rest not run); no routing violation, open or short; LVS 7 of 7; no antenna violation in the flow's check | R11, sign-off drc, routing and lvs | `920950b` |
| IR drop at SS, VDD / VSS | at most 2.5% | 1.74% / 1.66% | R11, sign-off ir | `920950b` |
| Slew limit (0.32 ns) | every pin | no pin over at SS, TT or FF, no capacitance or fanout miss | R11, sign-off electrical | `920950b` |
| Clock slew at TT, port-register skew | 60 ps, and 59 ps (clk_hi) / 100 ps (clk_sys) | 54.4 ps at worst, port-register skew items pass (28.1 ps for clk_hi at SS) | R11, sign-off clocks | `920950b` |
| Clock-domain crossings | every crossing listed and of its scheme | 17 of 17 items | R11, sign-off crossings | `920950b` |
| Clock insertion / skew, FUNC_HI clk_hi | 350 / 80 ps | **missed**, 381.9 / 85.9 ps at SS and 291.1 / 82.6 at FF, registers 295.9 to 365.0 ps at SS with `scan_lockup_15_0` latest | R11, `make clock-check` | `920950b` |
| Clock insertion / skew, FUNC_LO clk_sys | 350 / 80 ps | **missed**, 392.8 / 86.5 ps at SS and 299.4 / 83.8 at FF (clk_fe meets them, 153.1 / 12.3 at SS) | R11, `make clock-check` | `920950b` |
| Clock insertion / skew, SHIFT clk_scan | 350 / 80 ps | **missed**, 399.1 / 87.5 ps at SS and 301.2 / 91.3 at FF | R11, `make clock-check` | `920950b` |
| Hold buffers | as few as the trees allow | 14,233 (6,967 in the routed block, 7,247 from the closing ECO's hold repair to 20 ps and 15 from its step for the `scan_in` paths, 4 from the local ECO) | R11, its second closing ECO and its local ECO | `59febb7`, `051f9a3`, `d22f41f` |

The run table and the run records are in `runs/`, the main sign-off figures
in `runs/signoff.csv`, and the open items in `signoff/pending`.

## Status

**The block is not signed off.** Release 1.5 is commit `920950b`, run R11
with its second closing ECO and a local ECO on that routed database. R11 is
the third clock structure, a two-level H-tree with region buffers, taps and
a driver or gate copy per cluster of sinks. Its `make signoff` from a clean
checkout beside the specification's lock gave `SIGNOFF PASS hillerod_sdm: 28
passed` from the `signoff` command, so setup and hold are met in every mode
and corner, and routing, DRC, LVS, slew and IR drop pass. The `make signoff`
target itself fails on the project's `make clock-check`, because the clock
insertion and skew targets of 350 / 80 ps are missed in every mode. Three
routed clock structures have missed them, and they stand in
`signoff/pending` with their best figures and causes.

Release 1.5 runs the flow of `59febb7` up to the detailed route, that of
`051f9a3` for the closing ECO and that of `d22f41f` for the local ECO. Its
`make signoff` took every flow stage from the build cache, and the release
was not rebuilt from an empty build folder. A rebuild from a fresh clone of
`9c6a988` with an empty build folder (`make -j2 THREADS=12 signoff`) matched
R11's record up to the global route. After the detailed route, its closing
ECO's change list differed from R11's (7,305 cells added against 7,292, 60
resized against 57, 16 hold buffers on the `scan_in` paths against 15,
setup +13.6 ps against +13.4 in the estimate, and +7.5 ps extracted in
FUNC_HI at SS against +14.5), because the stages had run at different
thread counts. The rebuild then stopped in the local ECO with 3 shorts. The
local ECO's settings named nets and a via marker of release 1.3's route,
and on the rebuilt route the marker fell on the clock net
`tap_2_1_0_7_clk`. The flow now pins each stage's thread count, whatever
`THREADS` says, and the next release will be built from an empty build
folder.

Release 1.5 has two faults in resets of one domain alone, found after it
was released. An `rst_fe_n` with beats in the input FIFO cleared them and
left the parser's symbol open and short, so later symbols and settings were
parsed wrongly. A beat that the FEQ held on offer through `rst_core_n`, as
the link rule asks, acted on the freshly reset parser. The RTL on `main`
mends both (`3827ce1`, a change after the RTL freeze): `rst_fe_n` only holds
the FEQ link and loses nothing, the input FIFO is cleared by the core reset
alone, and a beat on offer during the core reset is taken after it and
dropped. The interface specification's Resets table says what each reset
alone does. The bench tests the four reported cases (`make bench-resets`,
each failing on release 1.5's RTL and passing on `main`), and sign-off's
bench, coverage and mutants pass on `main` (18 of 18 items, 97.6% / 98.0%,
28 of 30 and 19 of 20).

So release 1.5 is not the layout of `main`'s RTL, and no layout of that RTL
has been signed off yet. Run R14 builds it from an empty build folder in a
fresh clone at the pinned thread counts, with the flow below. It is routed
with no violation (extracted: +6.5 ps setup in FUNC_HI at SS, hold down to
-20.2 ps at FF before the ECO), and its closing ECO's change list (7,450
cells added, 76 resized, hold +20.0 ps at FF in the estimate) was being
applied when this was written. The local ECO, the final stages and sign-off
have not run. At the tree stage it reads 366.2 / 59.7 ps in FUNC_HI, 380.9 /
59.7 in FUNC_LO and 386.3 / 59.7 in SHIFT at SS, so the clock targets will
again be missed. Its stage times and figures are in the R14 run record.

Since release 1.5 the flow on `main` has also changed:

- Every flow stage runs at a fixed thread count (8, and 12 for the detailed
  route and the ECO routes), which is part of its hash.
- The scan chains have no lock-up latches. The few places where a chain
  passes between the core tree and a side tree (four in R11, three in R14)
  are ordinary flop-to-flop paths in SHIFT, whose hold the repair stages
  fix. The latches' falling edge had made them the core tree's latest sinks
  in every routed run.
- A fourth clock structure was tried at the tree stage (run R12, fourteen
  settings). None met the 340 / 60 ps planned there, so none was routed and
  R11's tree stays.
- The balancing stage puts the side trees within half a buffer of the
  core's mean, which brings the tree-stage skew in SHIFT at FF from 67.5 to
  56.4 ps.
- The placement repair takes about 12 minutes instead of over an hour.
  It now repairs the scan enable's 13,367-load net first.
- The local ECO no longer names objects of one route: it reads them from
  the run's own reports, and passes a database with nothing to fix through
  unchanged.
- The rate switch checks time each switch to the release of the hold, the
  switch's real end: 6.55 / 6.66 cycles to `clk_hi` and 6.48 back on the
  synthesized netlist of `main` (`make gate-switch`), against 8.
- The floorplan and scan check judges the chain count at every stage after
  stitching, and fails on a stitched database with no chain.

R13, the rebuild of release 1.5's RTL from an empty build folder, stopped in
its detailed route when the build cache was lost, and was not continued once
the RTL changed.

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
frozen at `ccfe1b2`, from which R02 to R07 were built. It has changed once
since, in the clock pin stage at `b22d96a`, after R07's probes found 151 ps
of the clock spent at the pins, and R08 to R11 were built from that commit.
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
release 1.4's database, which release 1.5 carries unchanged.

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
