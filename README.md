# Hillerod-SDM

Hillerod-SDM is the receive soft demapper and trellis/Reed-Solomon decoder of
one line of a 16-port MGfast distribution-point chip. It takes equalized tones
from the FEQ on `clk_fe`, decodes the 16-state 4D trellis code in two
soft-output Viterbi passes, deinterleaves the bytes, corrects them with an
erasure-capable RS(255) decoder and hands them to the DTU deframer on
`clk_sys`. It is one flat level, `hillerod_sdm`, in ASAP7 at 847.872 MHz, with
16 SRAM macros, in the modes FUNC_HI, FUNC_LO and SHIFT.

<img src="runs/r03_placed.png" width="110" alt="Placed design: macros grey, logic light blue, flops dark blue">

Detailed placement of the full design (run R03): tone tables in the north row,
deinterleaver in the south row, survivor and window register files on the east
side, RS codeword buffers above the deinterleaver, FEQ pins at mid-west.

**The block is not signed off.** The flow stops at placement, where FUNC_HI
meets the clk_hi period with ideal clocks; clock trees, hold repair, routing,
GDS and the whole sign-off run are still to come.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, FUNC_HI (`tone_rate_pct`) | at least 99 | 100 | bench `workload` |
| Output bit exact against the reference model | every run | 12 of 12 runs pass | bench |
| Mutants caught, all / control | 85% / 70% | 26 of 30 / 19 of 20 | `signoff --only mutants` |
| Coverage, lines / branches | 90% / 90% | 97.6% / 97.9% | `signoff --only coverage` |
| Rate switch | at most 8 clk_sys cycles | 4.75 (RTL) | mode-controller assertion |
| Stage-2 arrival | at most 256 cycles | 167 (RTL) | step-control assertion |
| Synthesized cells | plan 50,000, limit 150,000 logic cells | 112,544 | R02 |
| SLVT share | at most 25% | 18.1% | R02, `flow/cell_share.py` |
| Utilization (cells and macros over core) | 52% | 52.0% | R02 |
| Core outline | about 1 : 5 | 129.65 x 648.27 um | R02 |
| Placed WNS, FUNC_HI at SS (ideal clocks) | no worse than -59 ps | +22.0 ps | R03 |
| Skew, insertion, IR drop, DRC, LVS | see the limits | not run | |

The figures come from the runs recorded in `runs/`, on the commit that adds
them. Open items stand in `signoff/pending`.

## Using it

Tools that the project needs, all on the build machine: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3 with NumPy, and the ASAP7 kit under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command (CI): sign-off lock, design, bench, coverage and mutants; the flow through global placement; `signoff run --early` on the placed database; the floorplan and scan checker and its failure test |
| `make place` | Synthesis, floorplan, power grid, scan, placement and repair into `build/hillerod_sdm/` |
| `make timing-report` | Placed timing of each mode at SS and FF |
| `python3 tests/cases/generate.py` | Regenerates the committed test cases from the reference model |
| `python3 model/test_sdm_model.py` | Tests of the reference model |
| `python3 tests/unit/demapper/run.py`, `python3 tests/unit/backend/run.py` | Unit benches against the model |

Each flow stage saves a database and reruns only when the content of its
inputs changes. `build/` may be a link to a cache folder.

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
