==========================
Hillerod-SDM design review
==========================

The plan was reviewed before design work by reviewers who had no part in it
and worked concrete cases through it. The table keeps each failing case, its
severity, what the design does about it and the test or run that covers it.
Bench runs are those of ``tb/hillerod_sdm_tb.sv``; "sign-off" means the
``signoff`` command on the configuration in ``signoff/hillerod_sdm.toml``.
A second review of the plan added the cases S1 to S6.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Power-up in the 424 MHz profile with clk_hi stopped: mux flops with a
       synchronous reset in the clock they gate never clear, so the core
       clock and its reset synchronizer never start.
     - high
     - The four mux chain flops are non-scan flops with an asynchronous reset
       from ``rst_core_n`` that selects clk_sys; a stopped clk_hi rests low.
     - Bench run ``clkhi_stopped``, and the four-state Icarus start of the
       final netlist with clk_hi stopped (``make gate-xstart``, run R05).
   * - R2
     - After reset, stage 2 reads window entries never written and the packer
       emits bytes from random loadings.
     - high
     - Every tone carries a valid bit, cleared by reset; invalid tones
       produce no section record and no byte.
     - Bench runs from reset, compared from the first output beat; sign-off's
       gate-level runs from random and all-ones starts on the final netlist
       (run R05).
   * - R3
     - First traffic at the largest D reads delay-line cells never written,
       so syndromes and ``dfr_uncorr`` become unknown.
     - high
     - A read of a cell never written since the core reset gives a zero byte
       marked erased; the model does the same.
     - Bench run ``max_depth`` (D = 128 from reset), also in sign-off's
       gate-level runs (run R05).
   * - R4
     - A change of R or D with data in flight frames old codewords with the
       new settings.
     - high
     - R and D are taken only between a core reset and its first symbol; a
       later PARITY or DEPTH is a protocol error and is ignored.
     - Bench run ``late_rd``: output unchanged, ``sts_cfg_err`` set.
   * - R5
     - Global settings copied at the parser act about 450 tones too early, on
       the previous symbol's tail.
     - high
     - The threshold travels with every tone through the window and the
       survivor words; the tone count is used only at the parser.
     - Bench run ``settings`` against the model.
   * - R6
     - A step gap after a macro read loses the read data (the macro model
       drives X), and a table write in the gap returns the old word.
     - high
     - Every macro read is captured in the next cycle by a flag that the read
       sets; table writes use cycles without a read.
     - Bench run ``lo_gaps`` (random FEQ gaps and deframer backpressure), bit
       exact.
   * - R7
     - The last tone of a symbol waits for the next symbol to push it
       through the stages, far beyond 256 cycles.
     - medium
     - Drain steps after a symbol's last tone push the stages empty; an
       assertion in the step control bounds the arrival at stage 2.
     - The step-control assertion, active in every RTL run.
   * - R8
     - Case analysis held selected clock-gate enables at 1, leaving the core
       untimed, and the clk_hi mux flops unclocked in FUNC_LO and SHIFT.
     - medium
     - Only the deselected gate's enable is held at 0, stopped clock ports are
       held at 0, and the flow SDC leaves scan_en free.
     - ``signoff run --early`` in CI; sign-off's constrained and slack checks
       in all three modes on the routed design (run R05).
   * - R9
     - Clock insertion of about 420 ps to the north tone tables against the
       350 ps target.
     - high
     - North macros mirrored so their clock pins face the middle, read data
       registered at the inner end of each channel, trunk on M6 and M7.
     - ``flow/clock_skew.tcl`` (``make clock-check``), runs R04, R05 and R07.
       The case holds: clk_hi insertion is 586.6 ps at SS on the routed
       design (R05), with the tone-table macros among the latest sinks. It
       stands as an open item; release 1.3 (R11) reaches 381.9 ps, with a
       lock-up latch the latest sink. The chains have no lock-up latch from
       ``e6a35e1``; R11's tree then gives 365.4 ps in FUNC_HI at SS at the
       tree stage, and a fourth structure no better than 359.8 ps in any
       mode (run R12).
   * - R10
     - The clk_hi mux flops, clocked at the pin, make a skew figure over all
       clk_hi registers read 240 ps.
     - medium
     - Skew and insertion are measured over the sinks below the muxes; the
       four control flops are listed apart and timed normally.
     - The same script, which prints the four pins it leaves out (runs R04
       and R05).
   * - R11
     - IR drop judged at the typical corner, although the targets are stated
       at SS 0.63 V.
     - medium
     - The limits set the power corner to SS.
     - Sign-off's ir check at SS, fed where the chip's M8 straps cross the
       block's M7 straps. It runs at SS; R05 missed the 2.5% bar (VDD
       5.18%), and releases 1.2 and 1.3 pass it (VDD 1.74%, VSS 1.66%).
   * - R12
     - The cell limit of 100,000 lets synthesis reach 150,000 cells, and no
       limit bounds insertion or skew.
     - medium, partly taken
     - The cell limit is a ceiling at twice the plan because synthesis
       settings alone move the count by half; the planned size is reached
       with ``RELIABILITY_DEPTH`` and reported from the project's own count.
       Insertion and skew are bounded by the project's script.
     - The synthesis record in ``runs/``; the clock script (runs R04 and
       R05).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Drain steps between symbols run invalid tones through the
       add-compare-select, so a symbol's last decisions depend on the gap.
     - high
     - In an invalid section the path metrics take the start values and
       every state takes state 0's reliability register; tracebacks are
       blocked per symbol and the final one starts from state 0, so the
       bytes do not depend on the gap.
     - Bench runs ``lo_gaps`` and ``settings`` (symbols followed by gaps)
       against the model, which has no drain steps.
   * - S2
     - SHIFT sign-off holds the datapath clock gates' test enables at 1, so
       their registers have no clk_scan.
     - high
     - In SHIFT, scan_en is held at 1 only at the scan flops' select pins;
       the gates' test enables stay free.
     - Sign-off's constrained check in SHIFT (unclocked registers).
   * - S3
     - ``rst_sys_n`` alone clears ``sts_rate_hi`` while the core is on
       clk_hi, and the system stops clk_hi under a running core.
     - high
     - ``sts_rate_hi`` is the clk_hi gate's enable through two clk_sys flops
       that ``rst_sys_n`` does not clear.
     - Bench run ``resets`` (``rst_sys_n`` alone in the 848 MHz profile).
   * - S4
     - Asynchronous reset assertion reaches the handshake flops inside their
       setup window, so the neighbour can take a false beat.
     - medium
     - The input and output sides synchronize both edges of their reset; the
       core reset reaches the core logic through a two-flop synchronizer.
     - Sign-off's crossings check (the raw reset reaches only synchronizer
       chains), 15 of 15 items on the final netlist (run R05); bench run
       ``resets`` with a sweep of assertion offsets.
   * - S5
     - A short symbol's threshold is overwritten by the next configuration
       before its start tag reaches the erasure marker.
     - high
     - The threshold travels with every tone, so no shadow register can be
       overtaken.
     - Bench run ``settings`` (symbols of 8 and 128 tones followed at once by
       a new threshold).
   * - S6
     - Stage-1 latency of 224 steps exceeds 256 cycles in FUNC_LO, where only
       84.8% of cycles are steps.
     - medium
     - ``L1`` = 160 steps (blocks of 12 sections), so 166 steps take at most
       211 cycles at the profile's rate.
     - The step-control assertion in the ``lo_gaps`` run.

Findings of the design work
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The register exchange with four reliabilities an entry took 104,000
       cells in two stages at depth 24, and the first synthesis 221,400 cells.
     - high
     - One reliability per section; ``RELIABILITY_DEPTH`` 12, the value
       nearest the planned size; 112,544 cells.
     - Runs R01 and R02.
   * - D2
     - A 2-entry traceback queue and a double-buffered reorder of two halves
       overflow when 8-tone symbols follow a final traceback of 23 sections.
     - high
     - Queue of ``(RELIABILITY_DEPTH + 30) / 8`` entries and a 48-section
       reorder ring.
     - Assertions in the demapper; unit bench ``tests/unit/demapper``.
   * - D3
     - A variable part-select on the left of an assignment is read by Yosys as
       a shift from a negative index, so the netlist-side reading zeroed two
       deinterleaver slots.
     - high
     - Writes at constant offsets in a loop.
     - ``signoff --only mutants`` baseline, all runs pass.
   * - D4
     - Assertions fired before reset in random-start runs, where the reset
       synchronizer itself starts random.
     - low
     - Checks start once the core reset has been seen.
     - Random-start builds of the bench (330 runs without a firing).
   * - D5
     - Sign-off's crossings check on R08's routed block found two crossings
       of the clock control that the configuration did not list: the
       clk_sys gate enable into the core clock's enable synchronizer and
       into the clk_hi chain's first flop.
     - medium
     - Both are levels behind two flops of the receiving clock, as the
       clock structure intends; each has a ``[[crossing]]`` entry with its
       reason.
     - ``signoff --only crossings`` on R08's routed block: 17 of 17 items.


Clock structure review
======================

The clock structure of the Clock tree section was reviewed before its first
routed run by a reviewer who had no part in it, from the requirements, the
design specification and the interface specification, with read-only
queries of a trial tree built on R05's placement (R08 probe). Its cases C1
to C16 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The tree script hung 11 of the 22 macro clock pins on leaves below
       datapath clock gates, so those macros would clock only while an
       unrelated enable is high.
     - high
     - A macro is hung only on a leaf whose path to the root passes no clock
       gate; the script stops if it finds none.
     - The ``cts`` stage log lists each macro's leaf; bench and gate-level
       runs on the final netlist (sign-off's gatesim).
   * - C2
     - The trunk's wide-wire rule was rejected by ``create_ndr`` with a
       warning only, and global routing put the trunk on M4 and M5.
     - high
     - The rule is written in the form the tool takes and read back, and the
       stage stops unless M6 and M7 carry the width and spacing; global
       routing holds every clock net on M6 and M7.
     - The ``cts`` stage, and ``flow/clock_wires.py`` on the routed block.
       In run R08 global routing held every clock net on M6 and M7, ran
       extra iterations against overflow and dropped the rule on seven of
       the trunk's 15 nets, and the routed root net runs 326 um on M5. The
       cause was the router's count of a wide-rule net (R09 record, Global
       routing); since R09 the rule is off in global routing and back on
       for the detailed router, and five of R09's six trunk nets and its
       root net run on M6 and M7. One first-level branch still runs 80.5 um
       on M5, moved there by the passes against overflow (open).
   * - C3
     - The insertion budget of 347 ps did not match the trial tree, which
       reached 569 ps at SS with 11 to 13 cells from pin to sink.
     - high
     - The trunk lost a level (eight taps), the pin stage lost a cell and
       the budget was redone from the measured parts.
     - ``make clock-check`` and the path of the latest sink: 457.8 ps for
       registers at the tree stage in R08 and 587.5 ps routed, 371.0 ps in
       R09 at the tree stage, 367.9 ps in release 1.2 (R11, routed, with its
       ECO), 365.0 ps in release 1.3 (R11 with its second ECO), in
       release 1.4 (its local ECO after it) and in release 1.5 (release
       1.4's database) (open).
   * - C4
     - Balancing was off by default, leaving 372 ps of skew in FUNC_LO and
       360 ps in SHIFT, and port budgets that move by 250 ps between modes.
     - high
     - Side and leaf balancing are on (``CTS_BALANCE = sides leaves``;
       latch balancing went with the lock-up latches in ``e6a35e1``); from
       R11 the output side is also matched in SHIFT, on its mux's
       ``clk_scan`` input.
     - ``make clock-check``; sign-off's clocks check (port skew).
   * - C5
     - Taps with 2 and with 50 loads, leaf trees of 2 to 4 levels, small gate
       copies and macro buffers spread the core's arrivals by 95 ps.
     - high
     - Leaf balancing within each tree pads every leaf more than a window
       (30 ps) earlier than the tree's latest leaf.
     - ``make clock-check`` at SS and FF: in R08 the registers and macros
       spread 57 ps in FUNC_HI at SS after balancing, the lock-up latches
       up to 60 ps more. R10 routed: registers 68 ps, latches up to 47 ps
       after the latest register, from their falling edge; R11 moves each
       latch up its branch, and at the tree stage its latches lie 10 ps
       above the registers' window at most (70.3 ps of skew in FUNC_HI at
       SS); routed, 85.3 ps, the latest sink still a latch; release 1.2
       (R11 with its ECO), 87.5 ps, registers 294.8 to 367.9 ps and
       ``scan_lockup_15_0`` at 382.3 ps; release 1.3 (its second ECO),
       85.9 ps, registers 296.0 to 365.0 ps and ``scan_lockup_15_0`` at
       381.9 ps; release 1.4 (its local ECO after it) and release 1.5
       (release 1.4's database), 85.9 ps, registers 295.9 to 365.0 ps and
       ``scan_lockup_15_0`` at 381.9 ps. Without the lock-up latches
       (``e6a35e1``), R11's tree gives 59.3 ps at SS in every mode at the
       tree stage and 67.5 ps in SHIFT at FF (run R12) (open).
   * - C6
     - The flow SDC leaves ``test_mode`` free with a minimum input delay, so
       OpenSTA checks a hold of -4.7 ns at the scan clock's AND, and hold
       repair would pad the port.
     - medium
     - The hold repair stages take ``test_mode`` out of hold analysis; it is
       static, and the mode SDCs hold it by case analysis.
     - The hold buffer count of the repair stages: 8,239 in R08.
   * - C7
     - Sign-off's clocks check reported the mux chain flops as registers with
       no tree between port and flop.
     - medium
     - Every clock port now drives a port buffer first.
     - Sign-off's clocks check on the next routed database.
   * - C8
     - A delay chain behind the input mux also delays ``clk_fe``, which is
       asynchronous to the core and needs none.
     - medium
     - The input side's chain sits on the mux's ``clk_scan`` input only.
     - ``make clock-check`` for clk_fe in FUNC_HI and FUNC_LO.
   * - C9
     - LVT delay chains balanced at SS come out about 45 ps early at FF
       against an SLVT core tree.
     - medium
     - The chains use SLVT buffers, which scale more nearly with the core
       tree. Reopened by D1: they still scale less (0.63 to 0.66 against the
       core's 0.71 from SS to FF).
     - ``make clock-check`` at FF.
   * - C10
     - No procedure is given for entering or leaving test mode; a change of
       ``test_mode`` with clocks running can cut a clock pulse.
     - medium
     - The interface specification, section Resets, gives the sequence:
       every reset held and ``clk_scan`` low at each change of
       ``test_mode``, and 80 ns of reset after it.
     - The bench's ``clkhi_stopped`` run enters and leaves test mode by
       this sequence (with 30 shift cycles between) and then checks a whole
       stream bit for bit against the model.
   * - C11
     - A core reset asserted during a ``clk_hi`` pulse can merge it with a
       ``clk_sys`` pulse at the OR.
     - low
     - None: it happens only while the core is in reset.
     - The bench's ``resets`` run asserts ``rst_core_n`` twice inside a
       ``clk_hi`` pulse with a ``clk_sys`` rise before its end, counts both,
       and checks the stream after each bit for bit (testbench, Core reset
       inside a clk_hi pulse). The merged pulse itself is seen only at gate
       level with delays, which does not run this case.
   * - C12
     - A ``clk_hi`` that stops high leaves its gate open, and no reset moves
       the core to ``clk_sys``.
     - low
     - The interface specification, section Resets, requires ``clk_hi`` to
       stop low.
     - Not covered by a test. The rule binds the chip's clock source, and
       the bench's clock source stops every clock low, so no run drives a
       ``clk_hi`` that stops high.
   * - C13
     - ``sts_rate_hi`` samples the ``clk_hi`` gate enable on the output tree,
       later than the ``clk_sys`` chain does at the pin, so it can fall one
       ``clk_sys`` edge before the gate opens.
     - low
     - None yet: the safety claim holds, the edge-exact statement does not.
     - The gate-level rate switch with delays (``make gate-switch-sdf``).
   * - C14
     - Scan capture is never timed: SHIFT holds every scan enable at 1.
     - low
     - None needed in the modes: the kit's scan flops keep their setup and
       hold checks on D whatever the select, so SHIFT times the capture
       paths on ``clk_scan`` as well. ``constraints/hillerod_sdm_capture.sdc``
       holds the select at 0 for a timing run of its own.
     - ``make capture-timing`` at SS and FF. On R08's repaired placement
       with estimated wires it gave the same figures as the SHIFT SDC, down
       to the D pins (worst D setup 5,108 ps at SS, worst D hold 6.6 ps at
       FF).
   * - C15
     - Port budgets follow the tree's mean arrival, so registers above the
       mean eat the minimum input delay (R05's ``scan_in`` hold misses).
     - low
     - A balanced tree keeps the spread around the mean small; hold repair
       adds the rest.
     - Sign-off's slack check.
   * - C16
     - A comment in the scan stitcher said every lock-up latch is clocked by
       the core tree, which is wrong for a chain that holds both side trees.
     - low
     - Settled: the stitcher puts no lock-up latch in a chain any more, and
       the comment went with the latch code. In its place the stitcher says
       that all three trees run on clk_scan in SHIFT, balanced to one
       insertion, so a crossing between trees is an ordinary flop-to-flop
       path with its hold fixed by repair, and that each tree's flops stay
       together in a chain.
     - Reading of ``flow/scan_stitch.py``; the chain check of
       ``flow/check_placed.py`` (no latch on a chain, every tree entered at
       most once) and its fault runs.


Review of the latch-free chains and the fourth structure
========================================================

The Clock tree section with its per-stage budget and the fourth structure
(run R12), and the Scan section without lock-up latches, were reviewed
before release 1.6 was built by a reviewer who had no part in them,
from the requirements, the specification's limits, the design specification,
the interface specification, the clock control RTL, the constraints and the
tree and stitching scripts, with read-only timing queries of R12's tR11
database (R11's tree without latches, placement parasitics). The review
found the latch removal sound: tR11 has the four crossings that the Scan
section names, all from the core into a side tree, with +82.5 to +185.6 ps of
hold in SHIFT at SS and +60.8 to +122.8 ps at FF before any hold repair, and
no cell but the clock gates acts on the falling edge. Its cases D1 to D7
follow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The side trees are matched to the core at SS only, and the balancing
       stopped up to a buffer short. The chains scale less than the core
       from SS to FF, so in SHIFT at FF the input side (214.7 to 219.5 ps)
       came 11.1 ps ahead of the core's earliest register (225.8 ps): 67.5
       ps of skew against the core's own 56.4. Release 1.5's registers read
       77.7 ps in SHIFT at FF.
     - medium
     - The balancing stage adds the last buffer while a side is more than
       half a buffer early (``flow/clock_balance.tcl``), so each side ends
       within half a buffer of the core's mean at SS and later than before
       at FF.
     - ``flow/clock_skew.tcl`` at the tree stage: tR11's trees balanced
       again with the fix (R12, tD1) give 56.4 ps of skew in SHIFT at FF,
       the core's own, and unchanged figures at SS; ``make clock-check`` and
       sign-off's hold items in SHIFT on release 1.6 (run R14): 79.6 ps of
       skew in SHIFT at FF, hold met (+6.3 ps at FF).
   * - D2
     - The first budget table put 70 ps on the pin stage, which holds only
       in FUNC_HI: the pin stage takes 93.4 ps in FUNC_LO and 99.6 ps in
       SHIFT.
     - medium
     - The Clock tree section budgets SHIFT, the binding mode: 240 ps below
       the OR for 340 ps, against 287 ps measured.
     - ``flow/clock_skew.tcl`` at the tree stage in SHIFT at SS.
   * - D3
     - The side feeds (tA5) are no worse than R11's tree in any mode and
       corner and better in FUNC_LO and SHIFT, yet the block keeps R11's
       tree. At the tree stage they also bring ``clk_sys`` on the output
       side in FUNC_HI from 366.6 to 344.5 ps.
     - medium
     - None for release 1.6: a structure is routed only when it meets
       the tree-stage bar, and tA5 misses it. The side feeds stay a setting,
       off, for the next structure. Routed, ``clk_sys`` in FUNC_HI read
       324.4 ps in release 1.5.
     - ``make clock-check`` on release 1.6: ``clk_sys`` in FUNC_HI 297.4 ps
       at SS.
   * - D4
     - The routed projection and the routing allowance behind the 340 / 60
       ps bar came from figures that included the lock-up latches.
     - low
     - The Clock tree section now projects from the registers alone:
       routing R11's tree moved their insertion by -0.4 to -6.3 ps and their
       skew by +9.7 to +14 ps, so the latch-free tree is expected to miss
       350 ps by about 15, 25 and 31 ps and to meet 80 ps.
     - ``make clock-check`` on release 1.6: insertion 374.5, 381.9 and
       390.8 ps at SS (24.5, 31.9 and 40.8 over), more than projected, and
       skew 73.9, 95.6 and 73.9 ps, so FUNC_LO misses 80 ps against the
       projection, with its output side 95 ps early.
   * - D5
     - The integration notes said the chains have no lock-up latch, while
       their table (run R11) and release 1.5 have four.
     - low
     - The notes say that the chains have no lock-up latch, as in release
       1.6.
     - ``make gate-scan``, ``flow/check_placed.py`` and the integration
       tables of release 1.6: 16 chains, 13,285 flops, three crossings and
       no latch.
   * - D6
     - Two labels of the budget table were wrong: the region cell's input
       wire is the 81 um trunk run, and the gate copy drives 19 registers.
     - low
     - Corrected.
     - The path report of ``u_demapper.u_window.queue[258]`` (R12, tR11).
   * - D7
     - The interface specification said that no core-clock pulse is shorter
       than the half period of its source. At a leaf the low phase is 534 ps
       at SS against 590 ps, because the falling edge lags by 55.7 ps.
     - low
     - The interface specification now limits the rule to the high pulse
       and states the low phase's shortening.
     - ``make gate-switch-sdf``, which prints the shortest phases.


Review of the reset mend
========================

A first mend of the resets of one domain alone kept the clear of the input
FIFO on ``rst_fe_n`` and let the parser resynchronize: tone beats filled
symbols by count until the next start or configuration beat, which first
padded the open symbol with zero tones, and TABLE_DATA was refused until a
TABLE_POS. It was reviewed, before any layout run of it, by a reviewer who
had no part in it, from the requirements, the interface and design
specifications, the RTL and a directed testbench of the reviewer's own on a
copy of the RTL (zero noise in FUNC_LO, the output compared codeword by
codeword with the reference model's). Cases E1 and E2 showed that no count
can restore what a cleared FIFO loses, so the mend was replaced: ``rst_fe_n``
now only holds the link and the input FIFO is cleared by the core reset
alone. The reviewer's cases were run again on the replacement. Its other
findings follow, with what became of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A reset that loses ``N/2`` or more tone beats removes whole symbols,
       start beats included, from the byte stream. With 8-tone symbols and
       a full FIFO (17 beats lost), five of the FEQ's symbols became one and
       every later codeword was shifted; the same held for every ``N`` up to
       34 tones.
     - high
     - ``rst_fe_n`` loses no beat. The reviewer's cases with 8, 32, 34 and
       64 tones and a full FIFO then gave every judged codeword as sent.
     - ``fe_reset_symbols`` and the ``resets`` run (full FIFO inside a
       symbol, every codeword as sent); the reviewer's short-symbol cases
       are not in the repository.
   * - E2
     - A lost setting that applies to the next symbol cannot be sent again
       in time: a lost TONES left later symbols at the old length and its
       repeat fell inside a symbol, and lost PARITY and DEPTH left R and D
       at their reset values.
     - high
     - As E1: nothing is lost, so no setting needs repeating.
     - As E1. The reviewer's TONES and PARITY cases gave every codeword as
       sent on the replacement.
   * - E3
     - The beat on offer at ``rst_fe_n`` moved first after it, and a
       TABLE_DATA beat there was refused and set ``sts_cfg_err`` although
       the FEQ could not have sent TABLE_POS before it.
     - medium
     - None needed: the replacement refuses no TABLE_DATA.
     - The ``resets`` run's input resets, each with a beat on offer.
   * - E4
     - An interrupted symbol at the end of a stream never got its last
       tone, so it and the symbols before it were never drained.
     - medium
     - None needed: the FEQ's remaining beats complete the symbol.
     - The drain-end check of ``fe_reset_symbols`` and ``resets``.
   * - E5
     - The Protocol errors table had no exception for configuration beats
       in a resync.
     - medium
     - None needed: the replacement has no resync.
     - Interface specification, Protocol errors.
   * - E6
     - The test for an input reset that begins while the core is out of
       reset compared two separately synchronized copies of the resets, so
       a reset near the other's release could start a resync.
     - low
     - None needed: the logic is gone with the resync.
     - n/a
   * - E7
     - The stale-offer flop of the input side was set only during the core
       reset. With ``clk_fe`` started after the reset and a random start,
       it powered up set and the first beat ever offered was dropped.
     - low
     - The flop also clears whenever ``feq_valid`` is low, which by the link
       rule means that no beat is held.
     - The reviewer's late-``clk_fe`` case (23 of 23 codewords as sent). No
       run of the project starts ``clk_fe`` after the core reset. The
       ``resets`` run covers the same clear in a legal case: the FEQ,
       reset as the core reset ends, withdraws its held beat, and its next
       beat must be kept.
   * - E8
     - "The beat on offer is kept" did not say which beat, since beats can
       move between the assertion and the hold.
     - low
     - The ``rst_fe_n`` row now says that nothing is lost.
     - Interface specification, Resets.
   * - E9
     - "The first beat after a reset moves in the first cycle in which valid
       and ready are both high" is false after a core reset, whose held beat
       is dropped.
     - low
     - The sentence now names the exception.
     - Every core reset of the bench, which counts the held beat as dropped.
   * - E10
     - The integration notes said a reset takes effect two edges after the
       pin changes (the interface specification says at most three) and
       repeated the clock selection's sentence.
     - low
     - Corrected.
     - Integration notes, Resets.
