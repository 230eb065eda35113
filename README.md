# Hillerod-SDM

Hillerod-SDM is the receive soft demapper and trellis/Reed-Solomon decoder of
one line of a 16-port MGfast distribution-point chip. It takes equalized tones
from the FEQ on `clk_fe`, decodes the 16-state 4D trellis code in two
soft-output Viterbi passes, deinterleaves the bytes, corrects them with an
erasure-capable RS(255) decoder and hands them to the DTU deframer on
`clk_sys`. It is one flat level, `hillerod_sdm`, in ASAP7 at 847.872 MHz, with
16 SRAM macros, in the modes FUNC_HI, FUNC_LO and SHIFT.

<img src="runs/r11_local_routed.png" width="600" alt="Routed design, run R11 with its second closing ECO and its local ECO">

Routed design (run R11 with its second closing ECO and its local ECO, releases 1.4 and 1.5, turned a
quarter clockwise, north to the right):
placed cells by density, the macros, the clock cells by kind, the trunk
wires from the core centre, and the worst setup path of each mode at SS. The
tone tables stand in the north row, the deinterleaver in the south row, the
survivor and window register files on the east side.

**The block is not signed off.** Release 1.5 (`920950b`) is run R11, the
third clock structure (a two-level H-tree, region buffers, taps and a
driver or gate copy per cluster of sinks) with the tree stages' clock-slew
fixes and the scan lock-up latches moved up their branches, with its second
closing ECO and then a local ECO on that routed database: the database of
release 1.4, with the open items reduced to the clock targets. `make
signoff` from a clean checkout of `920950b` beside the specification's lock
gave `SIGNOFF PASS hillerod_sdm: 28 passed` from the `signoff` command:
setup and hold are met in every mode and corner (setup +14.5 ps in FUNC_HI
at SS, hold +10.0 ps at FF), routing has no violation, the DRC windows run
have no judged marker, no pin is over the slew limit at any corner, and
clock slew at TT is within 60 ps on every clock pin. The `make signoff`
target itself fails, on the project's own `make clock-check`: the clock
insertion and skew targets of 350 / 80 ps are missed in every mode
(381.9 / 85.9 ps in FUNC_HI at SS). Three routed clock structures have
missed them, and they stand in `signoff/pending` with their best figures
and causes. While they are open, the block is not signed off. The
project's other checks pass: scan shift, four-state start, rate switch
(zero delay, and with SDF at SS and FF), SLVT share and utilization.

All three modes are judged on one layout: one database, and sign-off's
`slack` items `setup/MODE/CORNER` and `hold/MODE/CORNER` for FUNC_HI,
FUNC_LO and SHIFT at SS and FF (setup also at TT), with its `clocks` and
`electrical` checks, all on that database. The closing ECO stage makes one
list of changes for every mode and corner, never one per mode; releases
1.4 and 1.5 carry R11's second (7,292 cells added and 57 resized), and the
local ECO after it adds hold buffers by the timing of every mode and corner
at once.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, FUNC_HI (`tone_rate_pct`) | at least 99 | 100 | sign-off bench, release 1.5 (R11), `920950b` |
| Output bit exact against the reference model | every run | 12 of 12 runs, 18 of 18 items | sign-off bench, release 1.5 (R11), `920950b` |
| Bench on the synthesized and routed netlists | every run, four starts | 24 of 24 items | sign-off gatesim, release 1.5 (R11), `920950b` |
| Mutants caught, all / control | 85% / 70% | 28 of 30 / 19 of 20; sign-off's mutants items 2 of 2 | `signoff --only mutants`, `00c3b24`; sign-off mutants, release 1.5 (R11), `920950b` |
| Coverage, lines / branches | 90% / 90% | 97.6% / 97.9%; sign-off's coverage items 3 of 3 | `signoff --only coverage`, `00c3b24`; sign-off coverage, release 1.5 (R11), `920950b` |
| Rate switch, final netlist, zero delay | at most 8 clk_sys cycles | 5.48 to clk_hi, 4.48 back | `make gate-switch`, release 1.5 (R11), `920950b` |
| Rate switch, final netlist with SDF at SS and FF | at most 8 cycles, no short pulse, no tone lost | 5.78 / 5.59 cycles to clk_hi and 5.24 back at SS, 5.25 / 5.66 and 4.30 at FF; shortest leaf phase 533 ps at SS; 1,024 of 1,024 tones in, 992 of 992 bytes out | `make gate-switch-sdf`, release 1.5 (R11), `920950b` |
| Scan shift, final netlist | 16 chains | 16 of 16, 13,281 flops | `make gate-scan`, release 1.5 (R11), `920950b` |
| Control outputs known after reset, four-state | both starts | pass, clk_hi running and stopped | `make gate-xstart`, release 1.5 (R11), `920950b` |
| Stage-2 arrival | at most 256 cycles | 167 (RTL) | step-control assertion, `64d4ede` |
| Size | about 50,000 cells in the first estimate; 112,544 as the specification's Size section derives it at `RELIABILITY_DEPTH` 12; limit 150,000 logic cells | 112,544 synthesized; 123,947 cells in release 1.4 (R11 with its second ECO and its local ECO) with the trees, repair and hold buffers, taps and fillers aside (release 1.3: 123,943; release 1.2: 123,891; release 1.1: 116,931); sign-off's size items pass | R02, `ccfe1b2`; release 1.4 (R11), `d22f41f`; release 1.5, `920950b` |
| SLVT share, utilization (fillers aside) | at most 25%, at most 70% | 15.8%, 55.8% | `make cell-check`, release 1.5 (R11), `920950b` |
| Setup WNS, FUNC_HI / FUNC_LO / SHIFT | at least 0 | +14.5 ps in FUNC_HI at SS; met at SS, TT and FF in every mode (release 1.3 the same; release 1.2: +3.1 ps; release 1.1: +31.3 ps) | sign-off slack, release 1.5 (R11), `920950b` |
| Hold, every mode, SS / TT / FF | at least 0 | met in every mode and corner: +10.0 ps at FF (a tone-table macro's enable), +12.8 at TT, +16.9 at SS; release 1.3: one endpoint at -1.9 ps in SHIFT at FF, `scan_in[1]` to its chain's first register; release 1.2: 3 endpoints in each mode at FF, worst -7.5 ps | sign-off slack, release 1.5 (R11), `920950b` |
| DRC, LVS (metal traced to cell pins), antenna | clean | DRC: no judged marker in the 185 of 924 windows run, nor in three further draws (`--seed` 1 to 3; about 370 windows in the four draws) (release 1.3: one V1.S.2 marker at (77.33, 197.47) um); routing: no violation, no open or short (release 1.3: 3 M6 spacing violations beside the kept clock trunk wire `trunk_1_1_clk`); LVS 7 of 7; the flow's antenna check found no violation | sign-off drc and lvs, release 1.5 (R11), `920950b` |
| IR drop at SS, VDD / VSS | at most 2.5% | 1.74% / 1.66% (pass) | sign-off ir, release 1.5 (R11), `920950b` |
| Slew limit (0.32 ns) | every pin | no pin over at SS, TT or FF; no capacitance or fanout miss; release 1.2: 29 pins at SS; release 1.1: 20 at SS, 11 at TT, 16 at FF | sign-off electrical, release 1.5 (R11), `920950b` |
| Clock slew at TT; port-register skew | 60 ps; 59 ps (clk_hi), 100 ps (clk_sys) | 54.4 ps at worst, no clock pin over (release 1.2: 65.1 ps on 4 pins); the port-register skew items pass (28.1 ps for clk_hi at SS) | sign-off clocks, release 1.5 (R11), `920950b` |
| Clock-domain crossings | every crossing listed and of its scheme | 17 of 17 items | sign-off crossings, release 1.5 (R11), `920950b` |
| Clock insertion / skew at SS, FUNC_HI clk_hi | 350 / 80 ps | releases 1.5 and 1.4 (R11 with its second ECO and its local ECO) and release 1.3 (its second ECO): 381.9 / 85.9 ps, at FF 291.1 / 82.6 (miss), registers 295.9 to 365.0 ps (release 1.3: 296.0 to 365.0) and `scan_lockup_15_0` latest; release 1.2 382.3 / 87.5; R11 routed before its ECO 382.4 / 85.3; release 1.1 (R10) 410.3 / 113.3; R09 routed 400.1 / 101.8, at FF 287.5 / 72.4 (met); R08 663.5 / 263.8, R05 586.6 / 169.9 | `make clock-check`, release 1.5 (R11), `920950b`; release 1.4, `d22f41f`; release 1.3 (R11), `051f9a3`; release 1.2, `e43cced`; R11, `59febb7`; release 1.1 (R10), `c6a9ae9`; release 1.0 (R09), `d390e84`; R08, `08e86ac`; R05, `7593aac` |
| Clock insertion / skew at SS, FUNC_LO clk_sys | 350 / 80 ps | releases 1.5, 1.4 and 1.3: 392.8 / 86.5 ps, at FF 299.4 / 83.8 (miss); release 1.2: 392.4 / 88.0; release 1.1: 420.1 / 113.8; R09: 410.3 / 102.3, at FF 295.2 / 73.2 (met); R08 674.5 / 271.9, R05 629.7 / 407.6 | as above |
| Clock insertion / skew at SS, SHIFT clk_scan | 350 / 80 ps | releases 1.5, 1.4 and 1.3: 399.1 / 87.5 ps, at FF 301.2 / 91.3 (miss); release 1.2: 398.9 / 89.0; release 1.1: 426.0 / 135.9; R09: 415.5 / 117.0, at FF 295.9 / 97.9 (miss); R08 678.8 / 309.7, R05 584.1 / 378.0 | as above |
| Hold buffers | as few as the trees allow | 14,233 in release 1.4 (R11: 6,967 in the routed block, of which 5,566 were inserted after the trees and 1,402 at global route; 7,247 added by the second closing ECO's hold repair to 20 ps and 15 by its step for the scan_in paths; 4 by the local ECO); 14,229 in release 1.3; 14,214 in release 1.2; 6,910 in release 1.1; 6,056 in R09; 10,104 in R08; 16,256 in R05 | R11, `59febb7`, its second ECO, release 1.3 (R11), `051f9a3`, and its local ECO, release 1.4 (R11), `d22f41f`; release 1.2, `e43cced`; release 1.1, `c6a9ae9`; R09, `a8e58ff`; R08; R05 |

The figures come from the runs recorded in `runs/`. Release 1.5's come
from `make signoff` at `920950b`, whose flow is that of `59febb7` for every
stage up to the detailed route, that of `051f9a3` for the closing ECO and
that of `d22f41f` for the local ECO; the stages up to the local ECO were
taken from the build cache, their inputs unchanged. Every figure of the
table that release 1.4's `make signoff` also measured came out the same,
and `runs/signoff.csv` did not change. Open items stand in
`signoff/pending`.

## Release

**Release 1.5** is commit `920950b`: release 1.4's database and flow,
with the open items reduced to the clock insertion and skew targets. Its
`make signoff` ran from a clean checkout beside the specification's lock,
with every stage up to the local ECO, the final database and the views
taken from the build cache, and the `signoff` command gave SIGNOFF PASS
(28 checks pass; frozen, antenna, rebuilt, levels, faults and record not
applicable), its last check ending 8,206 s into the run. `make signoff`
fails on `make clock-check` alone: the 350 / 80 ps targets, which three
routed clock structures have missed, are open, and the block is not
signed off while they are. DRC is judged on a sample of 185 of the die's
924 windows; three further draws of the sample, run on the same GDS, found
no judged marker either, and the four draws together hold about 370 of the
windows, so the rest have not been run (R11 record, section "Release 1.5:
sign-off with the clock targets as the only open item").

**Release 1.4** is commit `d22f41f`, run R11 with its second closing ECO
and a local ECO on that routed database (`5_4_eco_local`): 4 hold buffers
on the two endpoints that were under 10 ps of extracted hold, and 11 nets
routed again (the three signal nets beside the kept trunk wire under a
rule with the wide-wire spacing, the clock net at the V1.S.2 marker with
its old cut blocked, the buffers' nets, and one net whose pin had no
access point), every other wire kept. Its `make signoff` ran from a clean
checkout beside the specification's lock, with the stages up to the local
ECO taken from the build cache, and gave SIGNOFF FAIL (25 items pass;
slack, drc and routing failed): the block is not signed off. The three
checks failed only on their open-items rows, under which nothing failed:
hold is met in every mode and corner (+10.0 ps at FF), routing has no
violation and the DRC windows run have no judged marker. The rows are
removed, and the open items are now the clock insertion and skew targets
alone, which three routed structures have missed. Against release 1.3,
setup, slew, IR drop and the clock-check figures are unchanged; hold, routing
and DRC now pass. The views of `make views` and the generated tables of the
integration notes come from this database, the same in release 1.5.

**Release 1.3** is commit `051f9a3`, run R11 with its second closing ECO
applied (7,292 cells added, 57 resized, every net routed again but 893 of
913 clock nets, whose routes were kept). Its `make signoff` ran from a clean
checkout beside the specification's lock, with the stages up to the
ECO taken from the build cache, and gave SIGNOFF FAIL (23 items
pass; slack open; routing, drc, clocks and electrical failed): the block is
not signed off. Clocks and electrical failed only on their open-items rows,
which stood over nothing that fails and are removed: clock slew at TT is
within 60 ps on every pin, and no pin is over the slew limit at any corner.
Its open items are those of `signoff/pending`: one hold endpoint in SHIFT
at FF (-1.9 ps), three M6 spacing violations beside a kept clock trunk
wire, one V1.S.2 DRC marker, and the clock insertion and skew targets,
which three routed structures have missed. Against release 1.2, hold
misses fall from 3 endpoints in each mode (worst -7.5 ps) to one in SHIFT
(-1.9 ps), setup slack rises from +3.1 to +14.5 ps, slew misses from 29 to
none, clock slew at TT is met again, and the clock-check figures move by
-0.4 to +0.5 ps in insertion and -1.6 to +2.3 ps in skew; routing and DRC,
clean in release 1.2, missed. The views and the generated tables of the
integration notes came from this database until release 1.4.

**Release 1.2** is commit `e43cced`, run R11 with its closing ECO applied
(7,256 cells added, 6 resized, every net routed again). Its `make signoff`
ran from a clean checkout beside the specification's lock, with the stages
up to the ECO taken from the build cache, and gave SIGNOFF FAIL (25 items
pass; slack and electrical open; clocks failed on clock slew at TT, 65.1
ps on 4 pins): the block is not signed off. Its open items are those of
`signoff/pending`: hold at FF (at most 7.5 ps, 3 endpoints in each mode),
slew (29 pins at SS), clock slew at TT, and the clock insertion and skew
targets, which three routed structures have missed. Against release 1.1,
the clock-check figures are 27 to 28 ps better in insertion and 26 to 47 ps
better in skew at SS, slew is clean at TT and FF, and hold misses fall from
8 to 3 endpoints a mode, but the worst hold miss is 0.6 ps larger, setup
slack fell from +31.3 to +3.1 ps, slew misses at SS rose from 20 to 29
pins, clock slew at TT now misses on 4 pins, and the ECO doubled the hold
buffers. The views and the generated tables of the integration notes came
from this database until release 1.3.

**Release 1.1** is commit `c6a9ae9`, run R10 with its closing ECO applied.
Its `make signoff` ran from a clean checkout beside the specification's
lock, with the stages up to the ECO taken from the build cache, and gave
SIGNOFF FAIL (24 items pass; slack and electrical open; drc and clocks
failed only because their open-items rows stood over nothing that fails):
the block is not signed off. Its open items were hold at FF (at most 6.9
ps, 8 endpoints in each mode), slew (20 pins at SS, 16 of them SE pins of
clock gates on one net, and the SE pins at TT and FF), and the clock
insertion and skew targets. Against release 1.0, DRC and clock slew were
clean and the slew misses at SS fell from 82 pins to 20, while hold at FF
was a few ps worse and the clock-check figures 10 to 25 ps worse.

**Release 1.0** is commit `d390e84`, run R09 taken from its detailed route
(`ECO_STAGE=0`), signed off the same way with SIGNOFF FAIL (24 items pass;
drc failed on one V1.S.2 marker; slack, clocks and electrical open). R09's
closing ECO was not released: its database had lost the detailed router's
patch shapes, because the ECO stage extracted the block in the session that
routed it and saved the database afterwards, which broke DRC over the die
(R09 and R10 records). The final stage now fails on a database without
patch shapes (`make test-patches`).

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
| `make cts balance cts_repair` | Clock trees, their balancing (side trees, leaves and lock-up latches, `CTS_BALANCE`), setup and hold repair with the trees |
| `make global_route route eco eco_local final gds` | Global route with repair (the trunk's wide rule off while the router runs, back on for the detailed route), detailed route, the closing ECO stage (one change list for every mode and corner, applied to the routed block, which is then routed again in full but for the clock nets that no change touches, which keep their routes; report in `5_3_eco_report.txt`), the local ECO stage (hold buffers where extracted hold is under 10 ps, and the nets named by the sign-off's routing and DRC markers, set in the Makefile, routed again; every other wire kept; report in `5_4_eco_local_report.txt`), fill, final database, netlist, DEF and GDS |
| `make views` | LEF abstract, SPEF and a Liberty model per mode and corner (each corner in a session of its own), netlist and SDCs in `build/hillerod_sdm/views/` |
| `make signoff` | Everything above, then `signoff run` and the project's own checks: clock insertion and skew, scan shift, four-state start, rate switch (zero delay, and with SDF at SS and FF), SLVT share and utilization |
| `make gate-switch-sdf`, `make gate-switch-sdf-fails` | Both rate switches on the final netlist with SDF at SS and FF; the second shows that the check fails on a netlist with the gate enables swapped |
| `make timing-report` | Placed timing of each mode at SS and FF |
| `make capture-timing`, `make capture-timing-fails` | Scan capture timing of a database (`CAPTURE_DATABASE`) at SS and FF, the SHIFT SDC with the scan flops' select at 0; the second shows that it fails on bad inputs |
| `make final ECO_STAGE=0`, `ECO_STAGE=1` | Final database straight from the detailed route, for a routed run whose closing ECO has not run or is not kept (release 1.0 was made this way, see Release), or from the closing ECO without the local ECO (releases 1.1 to 1.3) |
| `make test-patches` | The final stage's check of the detailed router's patch shapes, shown passing on the detailed route and failing on an extracted copy of it |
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
