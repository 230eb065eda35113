R14: the reset mend laid out from an empty build folder
=========================================================

R14 is the layout of the RTL with the mend of the resets of one domain alone
(``3827ce1``): ``rst_fe_n`` only holds the FEQ link, the input FIFO is
cleared by the core reset alone, and a beat on offer during the core reset
is taken after it and dropped. The RTL changed after the freeze because two
reported cases showed release 1.5 parsing the FEQ's stream wrongly after a
reset of one side (interface specification, Resets). A first mend, which
kept the clear and let the parser resynchronize by count, was replaced
before layout after a review (design review, Review of the reset mend). The
switch time check in the clock control changed with it; it is simulation
code, and its synthesized logic is proved equal to release 1.5's.

The flow is that of release 1.5's successors on ``main``: R11's clock tree,
chains without lock-up latches, sides balanced to within half a buffer, the
faster placement repair and the local ECO that reads its nets from the run's
own reports. It runs in a fresh clone with an empty build folder beside the
specification's lock, at the pinned thread counts (``make -j2 signoff``).

Build
=====

Stage times, with other work on the machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Peak memory (GB)
   * - Synthesis
     - 1
     - 433
     - 0.9
   * - Floorplan, macros, pins, taps, power grid, scan swap
     - 8
     - 58
     - 1.0
   * - Power grid checks (each net)
     - 8
     - 95, 94
     - 1.7
   * - Global placement
     - 8
     - 246
     - 2.6
   * - Scan stitch and constraint check
     - 8
     - 114
     - 1.7
   * - Placement repair
     - 8 (one in use)
     - 725
     - 2.1
   * - Detailed placement
     - 8
     - 70
     - 2.0
   * - Clock trees
     - 8
     - 180
     - 3.5
   * - Balancing
     - 8
     - 817
     - 3.9
   * - Repair with the trees
     - 8 (one in use)
     - 1,214
     - 3.9
   * - Global route with repair
     - 8
     - 1,850
     - 5.2
   * - Detailed route
     - 12
     - 4,517
     - 21.6
   * - Closing ECO, SDCs and extraction (three modes)
     - 8
     - 372, 237, 205
     - 3.2
   * - Closing ECO, change list
     - 8
     - 1,985
     - 7.6
   * - Closing ECO, applied and routed
     - 12
     - 3,700
     - 24.0
   * - Closing ECO, report
     - 8
     - 440
     - 6.8
   * - Local ECO (first try, stopped)
     - 12
     - 708
     - 11.7
   * - Local ECO
     - 12
     - 3,038
     - 38.9
   * - Local ECO, report
     - 8
     - 394
     - 6.8
   * - Fill and final database
     - 8
     - 229
     - 3.5

Synthesis gives 114,952 cells (43,900 um2). The count moves by a few
thousand with text that synthesis drops: the same RTL with only the switch
check's text changed gave 112,112 and 116,609 cells, and each of those
resynthesized byte for byte.

The stitcher puts 13,285 scan flops in 16 chains of 830 or 831, with three
crossings between trees (chains 0 and 1 into the input side, chain 15 into
the output side), no latch, and every tree entered once per chain.

Tree stage
==========

``flow/clock_skew.tcl`` on the balanced database with placement parasitics
(insertion / skew of the core clock, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - FF
   * - FUNC_HI (``clk_hi``)
     - 366.2 / 59.7
     - 269.5 / 54.6
   * - FUNC_LO (``clk_sys``)
     - 380.9 / 59.7
     - 278.1 / 54.6
   * - SHIFT (``clk_scan``)
     - 386.3 / 59.7
     - 281.5 / 66.5

At SS the figures are within 1.6 ps of R13's on release 1.5's RTL, so the
clock targets of 350 / 80 ps will be missed on insertion again. In SHIFT at
FF the skew is 66.5 ps against R13's 57.6, within the target but 10 ps
more; the side trees' balance at FF was not broken down here.

Repair with the trees
=====================

The repair added 5,434 hold buffers and ended at +10.5 ps of setup in the
flow SDC. Hold reached +10.0 ps at FF before the legal placement, and +6.9 ps
after it; the global route's repair comes next. R13's repair, on release
1.5's RTL, had stopped with the clock control's enable synchronizer inputs at
-133.2 ps.

Global and detailed route
=========================

The global route has no overflow, 879,852 um of wire and 883 clock nets. Its
repairs on the global routes brought setup to +20.7 ps and hold to +10.0 ps
at FF, with 1,367 hold buffers (R13: 2,101, for the enable synchronizer's
inputs among others). It took 1,850 s at 8 threads, peak 5.2 GB.

The detailed route, at 12 threads, ended with no violation after its
optimization passes (32,052 after the first, 3,830 after the second) in
4,517 s with a peak of 21.6 GB: 691,950 um of wire and 1,262,105 vias.

Closing ECO
===========

The detailed route, extracted (the ECO's SDCs, ps):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS (endpoints)
   * - FUNC_HI SS / FF
     - +6.5 / +394.8
     - -14.1 (3) / -17.3 (8)
   * - FUNC_LO SS / FF
     - +538.3 / +752.9
     - -14.0 (3) / -17.1 (7)
   * - SHIFT SS / FF
     - +2,561.8 / +3,397.2
     - -15.9 (3) / -20.2 (10)

106 pins were over their slew limit. The change list sizes up 76 drivers
for slew and adds 33 buffers for it (10 from ``repair_design``, 3 behind
drivers with no larger size, 20 on long nets). It adds 7,406 hold cells to
the ECO's 20 ps hold margin (the repair's own log line says ``Inserted 3013
hold buffers``, which counts fewer than the cells that it added) and 11 on
``scan_in`` paths, in all 7,450 cells added and 76 resized (R11: 7,292 and
57). In its estimate setup stays at +6.6 ps in FUNC_HI at SS
(R11's route gave +13.1 extracted) and hold ends at +20.0 ps at FF in every
mode. It took 1,985 s, after 814 s for the three SDCs and the extraction.

The change list was applied in 3,700 s at 12 threads (peak 24.0 GB), with
856 of the 883 clock nets kept with their wires and guides and no clock
net over 65 ps at SS. The detailed route went from 29,816 violations after
its first pass to 2,878, 1,417, 27 and none. ``5_3_eco_report.txt``, on the
block extracted again:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - FUNC_HI SS / FF
     - +14.6 / +384.0
     - +41.5 / +5.0
   * - FUNC_LO SS / FF
     - +527.8 / +750.2
     - +41.5 / +5.0
   * - SHIFT SS / FF
     - +2,353.2 / +3,272.7
     - +27.5 / +5.0

Setup came out 8 ps better than the estimate, and hold 15 ps worse at FF,
where the tone-table macros' enables end at +5.0 and +8.5 ps. 35 pins are
over the slew limit at SS: 22 scan enable pins of clock gates on one net
behind a BUFx8 of the ECO (up to 349.9 ps), 4 on another such net (up to
327.3 ps), and a scan flop's QN net of 8 loads (331.5 ps). The two BUFx8
are the change list's own slew buffers, sized to 5% under the limit in its
estimate, which reads a changed net from placement; routed and extracted,
their nets came out over it.

Local ECO
=========

The first local ECO stopped in its first hold round. Buffering the second
tone-table macro's write enable (8.5 to 22.1 ps) took the third macro's
write enable on the same net from over 10 ps to 4.0 ps, since the buffer's
input loads the net less than the macro pin, and the stage then stopped on
any endpoint that fell under the margin. Such an endpoint is now buffered
in the next round, and the stage stops only on one under zero. The local
ECO also repairs slew now, on the extracted wires: a driver is sized up one
step a round, and a clocked driver or one with no larger size gets a
buffer in front of its loads over the limit. On the closing ECO's database
a first try of that repair, without the route, took the 35 pins to none in
two rounds (the two BUFx8 to BUFx10, then one of them to BUFx12, and one
buffer behind the flop), with hold unchanged.

The local ECO with both changes (``c13e65f``) took three hold rounds. The
first buffered the first macro's chip enable (5.0 to 6.8 ps) and the
second macro's write enable (8.5 to 22.1 ps), after which the third
macro's write enable read 4.0 ps. The second buffered that pin (20.1 ps) and
the chip enable again (17.7 ps), after which the fourth macro's write
enable read 9.1 ps, and the third buffered it (24.9 ps): 5 hold buffers.
The slew repair then found 81 pins within 5% of the limit and, in three
rounds, sized up the two BUFx8 (one to BUFx12, the other to BUFx16f), four
logic drivers one step, and put a buffer behind the scan flop, 7 cells in
all. It left 13 pins within 5% of the limit and none over it. In the
stage's estimate hold at FF then reads +6.8 ps in every mode, where every
endpoint was over 10 ps after the hold rounds. A resized driver or a
buffered net, which is timed without its wire until the route is
extracted, made some path faster. Setup is unchanged but in SHIFT.

The stage routed the 29 changed nets again in one detailed-route call of 4
passes (126 violations after the first, none after the last), and the
router changed no other net. It took 3,038 s at 12 threads, with a peak of
38.9 GB, against 21.6 GB for the detailed route: the session holds the
timing of all six scenes beside the router. The first try had stopped
after 708 s. ``5_4_eco_local_report.txt``, on the block extracted again:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
   * - FUNC_HI SS / FF
     - +14.6 / +384.0
     - +41.5 / +6.3
   * - FUNC_LO SS / FF
     - +527.8 / +750.2
     - +41.5 / +6.3
   * - SHIFT SS / FF
     - +2,397.5 / +3,288.5
     - +27.5 / +6.3

No pin is over the slew, capacitance or fanout limit, and there is no
routing or antenna violation. Fill and the final database took 229 s.


Release 1.6: sign-off of R14
============================

Release 1.6 is R14's final database at ``c13e65f``. Each part of ``make
signoff`` ran by its own make target in R14's clone, with the ``signoff``
command beside the hand-off views, so that it started before the views were
written.

The ``signoff`` command (``make signoff-run``, 7,990 s beside the other
parts) gave ``SIGNOFF PASS hillerod_sdm: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``:

* slack, 60 of 60: setup +14.6 ps in FUNC_HI at SS
  (``u_stage1.path_metric[185]`` to ``path_metric[146]``), hold +6.3 ps at
  FF (``u_stage2.u_traceback.section[1]`` to the second survivor register
  file's read address), +26.0 ps at TT and +27.5 ps at SS.
* electrical, 19 of 19: no pin over the slew limit, the worst 318.8 ps at SS
  on the scan enable of the clock gate ``_211709__copy6``, whose net the
  local ECO's slew repair sized up (327.3 ps before it).
* clocks, 24 of 24: clock slew at TT 56.3 ps at worst, port-register skew
  11.9 ps for ``clk_hi`` and 44.5 ps for ``clk_sys`` in FUNC_LO at SS.
* drc (185 of 924 windows, no judged marker), routing (no violation, open
  or short), lvs 7 of 7, ir 1.74% / 1.67%, gatesim 24 of 24 (both
  netlists), bench 18 of 18, coverage 97.6% / 98.0%, mutants 28 of 30 and
  19 of 20, and every other check pass.

The project's own checks on the final database and netlist:

* ``make clock-check`` fails on insertion in every mode at SS and on skew
  in FUNC_LO (ps):

  .. list-table::
     :header-rows: 1

     * - Mode and clock
       - SS
       - FF
     * - FUNC_HI ``clk_hi``
       - 374.5 / 73.9
       - 285.5 / 69.2
     * - FUNC_LO ``clk_sys``
       - 381.9 / 95.6
       - 290.4 / 94.1
     * - SHIFT ``clk_scan``
       - 390.8 / 73.9
       - 295.7 / 79.6

  ``u_demapper.u_stage2.pair_gap_q[364]`` is the latest register in every
  mode (374.5 ps in FUNC_HI at SS). Against release 1.5 the insertion is
  7.4 to 10.9 ps lower at SS and the skew 12.0 and 13.6 ps lower in FUNC_HI
  and SHIFT, since no lock-up latch ends a branch. In FUNC_LO the skew is
  9.1 ps higher: the output side's registers arrive from 286.3 ps at SS
  (``u_output_fifo.dfr_data[26]``), 95.6 ps before the latest core
  register, where the tree stage had 59.7 ps. ``clk_fe`` (152.9 / 9.5 ps at
  SS) and ``clk_sys`` in FUNC_HI (297.4 / 11.1) meet both targets.
* ``make gate-scan``: 16 of 16 chains shift, 13,285 flops.
* ``make gate-xstart``: every control output and the core clock known after
  reset, with ``clk_hi`` running and stopped.
* ``make gate-switch`` (zero delay): the hold drops 6.55 and 6.66
  ``clk_sys`` cycles after the request to ``clk_hi`` and 6.48 after the one
  back, with no core clock phase shorter than the check's limit.
* ``make gate-switch-sdf``: 7.14 and 6.95 cycles to ``clk_hi`` and 7.41
  back at SS, 6.55, 6.95 and 6.41 at FF, against 8; the shortest leaf phase
  is 535 ps at SS; 1,024 of 1,024 tones in and 992 of 992 bytes out at each
  corner. ``make gate-switch-sdf-fails`` fails the same check on the netlist
  with the gate enables swapped (stalled at 7,108 ns) and on the one whose
  hold drops late (8.91, 9.41 and 9.90 cycles at FF, 9.50, 9.41 and 9.90 at
  SS).
* ``make cell-check``: SLVT 15.7% of the cells, utilization 56.0% with taps
  and every added cell, fillers aside.

Hold buffers: 14,223 in the final block, 6,801 from the trees' repair and
the global route, 7,406 from the closing ECO's hold repair, 11 on
``scan_in`` paths and 5 from the local ECO (R11: 14,233).

The layout picture of the final database is ``r14_final.png``, with the
worst setup path of each mode at SS in ``r14_final_paths.txt`` (FUNC_HI
+20.0 ps with ideal clocks on the extracted SS parasitics).

Left open
=========

* The FUNC_LO skew after routing (95.6 ps at SS, against 59.7 at the tree
  stage) comes from the output side arriving early. It has not been broken
  down by stage.
* The local ECO peaked at 38.9 GB, so it must not run beside another route
  on a 48 GB machine.
* ``flow/eco_slew.tcl`` repeats five procedures of ``flow/eco_fixes.tcl``,
  because moving them into one file would change the closing ECO's content
  stamp and run that ECO again (about 1.6 hours). They are to be merged with
  the next change to the closing ECO.
* Only 185 of the 924 DRC windows were run, as in every release.
