R13: the next release, built from an empty build folder
=========================================================

R13 is the flow of ``main`` with R11's tree, scan chains without lock-up
latches, the balancing stage's half-buffer rule for the side trees and the
faster placement repair, built in a fresh clone with an empty build folder at
the pinned thread counts (8 for every flow stage, 12 for the detailed route
and the ECO routes). It is meant to become the next release, so that the
released database is one that a clean checkout rebuilds.

Build
=====

Synthesis, floorplan, power grid and its checks, scan swap and global
placement ran first, in a clone of ``9c6a988`` whose Makefile was that of
``e6a35e1`` (the thread counts); none of their inputs has changed since, so
their hashes equal those of the later commits and make kept them. The clone
then followed ``main`` as the stitcher (``e6a35e1``), the tree settings
(``0fb3ede``), the balancing rule (``a966cd3``) and the placement repair
(``7e538aa``) landed, each before its stage ran. A first placement repair
with the old script was stopped when the faster one landed, and the stage ran
again with it.

Stage times on the shared machine (other runs were loading it, so the times
run up to twice those of a quiet machine; synthesis took 315 s in the rebuild
of ``9c6a988``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Peak memory (GB)
   * - Synthesis
     - 1
     - 608
     - 1.0
   * - Floorplan, macros, pins, taps, power grid, scan swap
     - 8
     - 63
     - 1.0
   * - Power grid checks (each net)
     - 8
     - 133
     - 1.7
   * - Global placement
     - 8
     - 311
     - 2.5
   * - Scan stitch and constraint check
     - 8
     - 163
     - 1.7
   * - Placement repair
     - 8 (one in use)
     - 1,079
     - 2.0
   * - Detailed placement
     - 8
     - 109
     - 2.0
   * - Clock trees
     - 8
     - 205
     - 3.5
   * - Balancing
     - 8
     - 991
     - 3.9
   * - Repair with the trees
     - 8 (one in use)
     - 1,640
     - 3.8
   * - Global route with repair
     - 8
     - 3,070
     - 5.1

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
     - 366.4 / 60.2
     - 271.2 / 57.6
   * - FUNC_LO (``clk_sys``)
     - 381.8 / 60.2
     - 281.0 / 57.6
   * - SHIFT (``clk_scan``)
     - 387.9 / 60.2
     - 283.4 / 57.6

The chains hold 13,281 flops in 16 chains with four crossings between trees
and no latch. The balancing stage put the input side 9.2 ps and the output
side 5.4 ps after the core's mean in SHIFT at SS, and the output side 0.8 ps
after it in FUNC_LO.

Repair with the trees
=====================

Setup ends at +19.0 ps in the flow SDC (R11: +0.5). Hold does not: the
repair found 3,438 endpoints under its 10 ps margin (R11: 3,452), worked
through its passes to the same area (+0.9%), and stopped with the two inputs
of the clock control's enable synchronizer (``u_enable_sync.first[0]`` and
``first[1]``) at -133.2 ps at FF, with the message that it could not repair
every hold check within the margin. These paths start at the enable flops,
which are clocked at the pins, and end in the core tree, so they need about
the core's insertion in delay. R11's repair had stood at the same -133.2 ps
at the same point of its passes and then fixed them in its last passes (final
+10.0 ps); R13's passes ended before that.

Global route
============

No overflow, 866,763 um of wire (R11: 866,994) and 910 clock nets. The
stage's repairs on the global routes brought setup to +16.3 ps (R11: +20.3)
and hold to +10.0 ps at FF with 2,101 hold buffers (R11: 1,402), the enable
synchronizer's inputs among them. Its hold repair took most of the stage's
3,070 s, as in R11 (about 1 s a buffer, each followed by an incremental
global route).

The detailed route did not end: the session stopped during it, and the
build cache did not survive to the next one. R13 was not taken further,
because the RTL then changed (the reset mend of R14), and R14 builds that
RTL from an empty build folder with the same flow.

