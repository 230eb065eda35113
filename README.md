# Hillerod-SDM

Hillerod-SDM is the receive soft demapper and trellis/Reed-Solomon decoder of
one line of a 16-port MGfast distribution-point chip. It takes equalized tones
from the FEQ on `clk_fe`, decodes the 16-state 4D trellis code in two
soft-output Viterbi passes, deinterleaves the bytes, corrects them with an
erasure-capable RS(255) decoder and hands them to the DTU deframer on
`clk_sys`. It is one flat level, `hillerod_sdm`, in ASAP7 at 847.872 MHz, with
16 SRAM macros, in the modes FUNC_HI, FUNC_LO and SHIFT.

<img src="runs/r09_routed.png" width="600" alt="Routed design, run R09">

Routed design (run R09, turned a quarter clockwise, north to the right):
placed cells by density, the macros, the clock cells by kind, the trunk
wires from the core centre, and the worst setup path of each mode at SS. The
tone tables stand in the north row, the deinterleaver in the south row, the
survivor and window register files on the east side.

**The block is not signed off.** Three clock structures have been routed.
The third, R09 (a two-level H-tree, region buffers, taps and a driver or
gate copy per cluster of at most 64 sinks), is now the flow's tree. Routed
and extracted it gives 400.1 ps of insertion and 101.8 ps of skew in
FUNC_HI at SS (registers within 78.3 ps, the four lock-up latches latest)
and meets both targets at FF in FUNC_HI and FUNC_LO, but misses 350 / 80 ps
at SS in every mode. On R09's extracted routed block setup is met in every
mode and hold misses on 13 endpoints at FF by at most 2.9 ps; its closing
ECO's change list (344 cells) has not been applied yet, and R09 has not
been through sign-off.
The last sign-off ran on R08, the second structure, straight from its
detailed route, because R08's closing ECO (5,076 hold buffers) could not be
applied: its detailed route stopped twice on a scan input without an access
point, and each restart routes the whole block again. That run passed
design, bench, size, structure, coverage, mutants, equiv, gatesim, drc,
lvs, power, placement, parasitics and corners; its rtl item failed only on
a stale open-items row, since removed. Run alone on the same database
afterwards, ir, crossings (once two crossings were listed), grid, sdc,
constrained, exceptions and macros pass. Hold at FF, slew, clock slew and
port skew, and the clock targets stay open. It is a measurement, not a
release, and release 1.0 has not been made. The open items stand in `signoff/pending`.

All three modes are signed off on one layout: one database, one list of
ECO changes, and sign-off's `slack` items `setup/MODE/CORNER` and
`hold/MODE/CORNER` for FUNC_HI, FUNC_LO and SHIFT at SS and FF (setup also
at TT), with its `clocks` and `electrical` checks, all on that database.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, FUNC_HI (`tone_rate_pct`) | at least 99 | 100 | `signoff --only bench`, `64d4ede` |
| Output bit exact against the reference model | every run | 12 of 12 runs, 18 of 18 items | sign-off bench, R08, `08e86ac` |
| Bench on the synthesized and routed netlists | every run, four starts | 24 of 24 items | sign-off gatesim, R08, `08e86ac` |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 19 of 20 | `signoff --only mutants`, `00c3b24` |
| Coverage, lines / branches | 90% / 90% | 97.6% / 97.9% | `signoff --only coverage`, `00c3b24` |
| Rate switch, routed netlist, zero delay | at most 8 clk_sys cycles | 5.48 to clk_hi, 4.48 back | `make gate-switch`, R08, `f78d627` |
| Rate switch, netlist with SDF at SS and FF | at most 8 cycles, no short pulse, no tone lost | 5.72 / 5.18 cycles at SS, 5.44 / 4.27 at FF, shortest leaf phase 500 ps, every tone and byte (routed, before the ECO) | `make gate-switch-sdf`, R08, `f78d627` |
| Scan shift, routed netlist | 16 chains | 16 of 16, 13,281 flops | `make gate-scan`, R08, `f78d627` |
| Control outputs known after reset, four-state | both starts | pass, clk_hi running and stopped | `make gate-xstart`, R08, `f78d627` |
| Stage-2 arrival | at most 256 cycles | 167 (RTL) | step-control assertion, `64d4ede` |
| Size | about 50,000 cells in the first estimate; 112,544 as the specification's Size section derives it at `RELIABILITY_DEPTH` 12; limit 150,000 logic cells | 112,544 synthesized; 123,359 cells routed in R08 with the trees, repair and hold buffers, taps and fillers aside; sign-off's size items pass | R02, `ccfe1b2`; R08, `08e86ac` |
| SLVT share, utilization (fillers aside) | at most 25%, at most 70% | 16.9%, 55.0% routed in R09; 17.3%, 55.7% in R08 | `make cell-check`, R09, `a8e58ff`; R08, `08e86ac` |
| Setup WNS at SS: FUNC_HI / FUNC_LO / SHIFT | at least 0 | +16.2 / +509.6 ps / met; met at TT and FF in every mode (sign-off's setup items all pass); R09 routed and extracted: +29.4 / +560.7 / +2,535.5 ps (ECO stage timing) | sign-off timing reports, R08, `08e86ac`; R09, `a8e58ff` |
| Hold, every mode, SS / TT / FF | at least 0 | 7 / 117 / 1,462 to 1,466 endpoints failing, worst -74.4 / -88.9 / -114.8 ps, from `scan_in` (miss; routed without the ECO); R09 routed and extracted (ECO stage timing, SS / FF): 0 / 13 endpoints, worst -2.9 ps, and 0 after its change list of 344 cells by the stage's estimate (not applied) | sign-off timing reports, R08, `08e86ac`; R09, `a8e58ff` |
| Hold at FF by kind, FUNC_HI; output hold | at least 0 | 877 scan SI and 435 D pins from registers, 141 pins of three macros, 9 from ports; `dfr_data` output hold in SHIFT at FF -4.0 ps on 7 ports (miss) | sign-off timing reports, R08, `08e86ac` |
| DRC, LVS (metal traced to cell pins), antenna | clean | DRC pass in R08; LVS see below; the flow's antenna check found no violation | sign-off drc, R08, `08e86ac` |
| IR drop at SS, VDD / VSS | at most 2.5% | 1.74% / 1.67% on R08's routed block (pass); 5.18% / 3.81% in R05 with the old grid | `signoff --only ir`, R08 built at `08e86ac`, configuration of `e4c05bd`; R05, `7593aac` |
| Slew limit (0.32 ns) | every pin | 102 pins over at SS, 36 at TT, 39 at FF, up to 0.470 ns at FF on clock pins of gate copies on one tap net (miss); the other 10 of 19 electrical items pass | sign-off electrical, R08, `08e86ac` |
| Clock slew at TT; port-register skew | 60 ps; 59 ps (clk_hi), 100 ps (clk_sys) | 117 ps on 27 of 13,355 clock pins; clk_hi 93 ps at SS, clk_sys in FUNC_LO 103.8 ps at FF (miss), led by a register behind the tap net of band 5 | `signoff --only clocks`, R08 built at `08e86ac`, configuration of `e4c05bd` |
| Clock-domain crossings | every crossing listed and of its scheme | 17 of 17 items pass once the two crossings of R08's clock control are listed | `signoff --only crossings`, R08, `c3fb57d` |
| Clock insertion / skew at SS, FUNC_HI clk_hi | 350 / 80 ps | 400.1 / 101.8 ps routed in R09, registers alone 376.6 / 78.3 (miss); at FF 287.5 / 72.4 (met); R08 663.5 / 263.8, R05 586.6 / 169.9 | `make clock-check`, R09, `a8e58ff`; R08, `08e86ac`; R05, `7593aac` |
| Clock insertion / skew at SS, FUNC_LO clk_sys | 350 / 80 ps | 410.3 / 102.3 ps routed in R09 (miss); at FF 295.2 / 73.2 (met); R08 674.5 / 271.9, R05 629.7 / 407.6 | as above |
| Clock insertion / skew at SS, SHIFT clk_scan | 350 / 80 ps | 415.5 / 117.0 ps routed in R09 (miss), at FF 295.9 / 97.9 (miss); R08 678.8 / 309.7, R05 584.1 / 378.0 | as above |
| Hold buffers | as few as the trees allow | 6,056 routed in R09 (4,977 after the trees, 1,079 at global route); 10,104 in R08, whose ECO change list of 5,076 more was not applied; 16,256 in R05 | R09, `a8e58ff`; R08; R05 |

The figures come from the runs recorded in `runs/`. R09's routed figures
come from the flow of `a8e58ff`, whose stages up to placement are those of
R08. Open items stand in `signoff/pending`.

## Release

Release 1.0 has not been made. It is to be the commit whose `make signoff`,
run from a clean checkout beside the specification's lock, gives the
figures above, on R09 with its closing ECO applied. The R08 measurement was
run from a clean checkout of `08e86ac` with the stages up to the detailed
route taken from the build cache (their inputs unchanged), the final
database built with `ECO_STAGE=0`, and the gate-level and SDF checks run
again at `f78d627` after their two fixes. That checkout did not stand beside
the lock, so sign-off's `lock` item read N/A there; CI compares the lock.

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
| `make place` | Synthesis, floorplan, power grid (each supply net checked whole in a stage of its own), scan, placement and repair into `build/hillerod_sdm/` |
| `make cts balance cts_repair` | Clock trees, their balancing (off by default, `CTS_BALANCE`), setup and hold repair with the trees |
| `make global_route route eco final gds` | Global route with repair (the trunk's wide rule off while the router runs, back on for the detailed route), detailed route, the closing ECO stage (one change list for every mode and corner, applied to the routed block, which is then routed again in full; report in `5_3_eco_report.txt`), fill, final database, netlist, DEF and GDS |
| `make views` | LEF abstract, SPEF and a Liberty model per mode and corner (each corner in a session of its own), netlist and SDCs in `build/hillerod_sdm/views/` |
| `make signoff` | Everything above, then `signoff run` and the project's own checks: clock insertion and skew, scan shift, four-state start, rate switch (zero delay, and with SDF at SS and FF), SLVT share and utilization |
| `make gate-switch-sdf`, `make gate-switch-sdf-fails` | Both rate switches on the final netlist with SDF at SS and FF; the second shows that the check fails on a netlist with the gate enables swapped |
| `make timing-report` | Placed timing of each mode at SS and FF |
| `make capture-timing`, `make capture-timing-fails` | Scan capture timing of a database (`CAPTURE_DATABASE`) at SS and FF, the SHIFT SDC with the scan flops' select at 0; the second shows that it fails on bad inputs |
| `make final ECO_STAGE=0` | Final database straight from the detailed route, to measure a routed run whose closing ECO has not run; never a release |
| `openroad -python flow/clock_wires.py DATABASE` | Routed length of every trunk net by layer, with its wide rule, and of the other clock nets |
| `python3 flow/routed_picture.py GDS PNG` | Picture of the routed layout (run with `$PYTHON_EXE`, which has KLayout) |
| `make layout-picture` | Picture of a database (`DATABASE`, by default the final one): cell density, macros, clock cells by kind, the trunk, and the worst setup path of each mode at SS, also written to a text file beside the picture |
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
