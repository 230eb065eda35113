=======================================
R09: third clock structure, routed
=======================================

R09 is a third clock structure for the core, built on R08's placement
(``3_4_placed.odb``) in a build folder of its own. Its tree script was first
run beside the flow as a probe through the ``cts``, ``balance`` and
``cts_repair`` stages, and is now the flow's ``flow/cts.tcl``, with the wide
rule on the root and trunk nets only (see Global routing). The pin stage,
the side trees and the balancing stage are those of R08. Run again with the
rule on the root and trunk only, the stages up to ``cts_repair`` gave the
probe's figures (setup +12.6 ps, 4,977 hold buffers), since the wire
estimates do not see the rule.

Structure
=========

R08 spends about 185 ps below its trunk taps: a heavily loaded tap slows the
region buffer behind it, and the tree builder adds three levels below each
region. R09 replaces both with clusters that the script builds itself.

#. Trunk: two levels of an H-tree from the core centre, one ``BUFx24`` per
   branch (163 um runs, then 81 um runs to the nodes between two bands).
#. Region buffers: a ``BUFx24`` at each node for each of the two columns
   of a band (65 x 81 um), each driving at most 12 taps.
#. Taps: 96 ``BUFx16f``, each at the centroid of at most 8 leaf drivers.
#. Leaf drivers: the sinks of each clock domain are split by location into
   clusters of at most 64 sinks within a 50 um half-perimeter. A free
   cluster gets a ``BUFx12f`` at its centroid, a gated cluster its own
   ``ICGx8DC`` copy of the gate on the same enable (85 gates swapped in
   place, 317 copies), and each macro clock pin a ``BUFx12f`` beside it.
   Gated and free sinks thus pass the same five cells after the OR, and no
   tree builder runs on the core.

Figures
=======

Measured on ``4_2_balance.odb`` with ``flow/clock_skew.tcl`` and clock wires
estimated on M6 and M7, at SS and FF with the sign-off derates:

.. list-table::
   :header-rows: 1

   * - Insertion / skew (ps)
     - R08
     - R09
   * - FUNC_HI clk_hi, SS
     - 517.8 / 116.9
     - 400.8 / 87.5
   * - FUNC_HI clk_hi, FF
     - 369.3 / 95.0
     - 291.6 / 70.9
   * - FUNC_LO clk_sys, SS
     - 529.3 / 133.7
     - 412.3 / 87.4
   * - FUNC_LO clk_sys, FF
     - 377.0 / 110.8
     - 299.3 / 75.4
   * - SHIFT clk_scan, SS
     - 538.4 / 174.6
     - 421.4 / 123.6
   * - SHIFT clk_scan, FF
     - 381.0 / 144.7
     - 303.3 / 109.3

The latest sink in every mode is a scan lock-up latch, on the falling edge.
Without the four latches the registers and macros of FUNC_HI at SS arrive
between 313.2 and 371.0 ps in R09 (57.8 ps of skew), against 400.9 to
457.8 ps in R08. The latest register's path in R09:

.. list-table::
   :header-rows: 1

   * - Part, FUNC_HI at SS (ps)
     - R09
     - R08
   * - Pin stage: port, port buffer, gate, OR
     - 78.1
     - 76.5
   * - Root, wire and ``BUFx24``
     - 44.0
     - 44.6
   * - First level, 163 um and ``BUFx24``
     - 66.1
     - 67.1
   * - Region buffer, 81 um and ``BUFx24`` (R08: second level and tap)
     - 58.4
     - 83.4
   * - Tap, wire and ``BUFx16f`` with 8 loads (R08: region buffer)
     - 71.9
     - 80.8
   * - Leaf, gate copy with 49 sinks (R08: three levels and padding)
     - 52.7
     - 105.4
   * - Latest register
     - 371.0
     - 457.8

Every buffer stage costs 34 to 42 ps at SS, and each long hop another 20 to
30 ps of wire, so five stages below the OR come to about 290 ps. On a rough
placement, tap fanouts of 8 to 16, region fanouts of 3 to 12 and leaf spans
of 40 to 80 um all gave 374 to 388 ps. The structure therefore misses the
350 ps insertion target at SS by about 20 ps on registers and 50 ps on the
latches, before routing. Skew in SHIFT and FUNC_LO stays above 80 ps because
the output side, balanced for ``clk_sys``, arrives about 80 ps early in SHIFT,
where ``clk_scan`` reaches its mux without passing the core's gate and OR.

The structure has a cost: at the tree stage setup read -229 ps (TNS
-23.2 ns) against R08's -85.5 ps, because the step enables now reach about
400 gate copies over the whole core. One enable inverter drove 89 loads with
1.7 ns of slew before repair. The SLVT share at ``4_2_balance.odb`` is 17.8%.

Repair after the tree (``cts_repair``, flow SDC, SS and FF) closed setup and
hold on both structures, with fewer hold buffers on R09:

.. list-table::
   :header-rows: 1

   * - After ``cts_repair``
     - R08
     - R09
   * - Setup WNS at SS before / after repair (ps)
     - -91.2 / +26.6
     - -251.3 / +12.6
   * - Hold WNS at FF before / after repair (ps)
     - -369.7 / +4.8
     - -250.0 / +4.8
   * - Hold buffers added
     - 8,239 (4,042 endpoints)
     - 4,977 (3,402 endpoints)
   * - Area with macros (um2)
     - 46,933
     - 46,546

Global routing
==============

The first global route of R09, with the wide rule on the root, trunk and
region nets and the flow's 100 congestion passes, took the rule off two
region nets of 12 loads each and was stopped after 71 minutes, still in its
passes::

   [INFO GRT-0019] Found 869 clock nets.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: region_2_1_1_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: region_3_0_0_clk

Probes on a copy of R09's ``4_3_repair.odb`` then found the cause, which
R08's global route (3 h 54 min of passes, seven trunk nets off the rule, the
root net on M5) shares:

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - Rule on root and trunk only, 1 pass, congestion allowed
     - 18 s of routing. Every clock net's guides lie on M6 and M7. Overflow
       only on 9 gcell edges, each beside a trunk buffer, each with a
       wide-rule net among its sources, at a usage of about 300 tracks
       against a capacity of 15 to 21
   * - The same with 5 passes
     - the rule taken off ``trunk_0_1``, ``trunk_0_0`` and ``trunk_0`` in
       turn, one after each round of passes; those three nets then run 89
       to 164 um on M5 and M4, below the clock layers, and the overflow is
       gone (5 min 49 s)
   * - Rule with all of M2 to M7 defined (default width below M6)
     - overflow as before, rule taken off after the fourth pass
   * - Rule on the region nets too, with all layers defined
     - overflow, rule taken off two region nets after the fourth pass

The usage of about 300 tracks is the router's count for a wide-rule net at
the edges where the net meets its buffers, not a lack of tracks: M6 and M7
are 5.5% and 1.1% used, and R08's detailed router drew the wide wires that
kept their rule without a violation. Rules of 0.032, 0.064 and 0.16 um
width with 0.032 to 0.096 um spacing all gave it. The router's passes
therefore cannot remove it, and take the rule off one net after another,
which also frees the net from the clock layers. That is how R08's root net
came to run on M5. Allowing the overflow does not serve either: the
incremental route inside the repairs that follow the global route stops on
it::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The global route stage therefore takes the rule off its nets, routes with
every clock net held on M6 and M7 at the default width (whose RC the tree
was built and repaired with), repairs on those routes, prints each rule
net's guides by layer, and puts the rule back for the detailed router,
which draws the wide, spaced wires inside the guides. R09's global route
without the rule ran its passes and ended with no overflow in 47 s.

The rule now stands on the root and trunk nets only (seven nets), and the
region nets keep the default width. It came off the region nets in a first
form of this fix, which routed with the rule and one pass, and whose 435
overflowing edges included two of ordinary nets next to the region nets.
With the rule off in global routing that reason is gone, though the tree
script's comment (``flow/cts.tcl``) still gives it; the stage was not run
again for a comment, and the region nets' rule is left for a later run.

Global route stage
==================

With the rule off for global routing (``flow/global_route.tcl``), the stage
took 2,451 s at 4 threads, 47 s of it global routing, against R08's
19,041 s. Repair on the global routes:

.. list-table::
   :header-rows: 1

   * - Figure (flow SDC, FUNC_HI)
     - Before repair
     - After repair
   * - Setup WNS / TNS at SS
     - -90.0 ps / -3.56 ns
     - +20.1 ps / 0
   * - Hold WNS at FF
     - -21.1 ps (981 endpoints)
     - +10.0 ps
   * - Cells added
     - none
     - 132 slew buffers on 69 nets, 12 setup buffers, 70 cells resized,
       1,079 hold buffers
   * - Area with macros
     - 46,546 um2
     - 46,646 um2 (55%)

R09 thus carries 6,056 hold buffers (4,977 after the trees, 1,079 at global
route), against R08's 10,104. The guides that the stage prints put five of
the six trunk nets and the root net on M6 and M7, but ``trunk_0_0_clk``, a
first-level branch of 83 um, on M5. A probe on the same database shows the
router's passes against overflow moving it there::

   iterations 0 guides trunk_0_0_clk: M1 2, M2 2, M3 2, M4 2, M5 2, M6 5, M7 83
   iterations 100 guides trunk_0_0_clk: M1 2, M2 2, M3 2, M4 3, M5 83, M6 3, M7 1

The first route, which holds every net that drives clock buffers on M6 and
M7, left overflow on 783 gcell edges of the signal layers, most at the
reorder buffer's write enables (``u_demapper.u_reorder.entry_write``), at
x 80 to 90 um and y 180 to 220 um, and at x 50 to 60 um, y 20 to 110 um. The
passes that clear it reroute the nets on those edges without the clock
layers. The branch therefore runs at the default width on M5.

Detailed routing
================

The detailed route took 3,559 s at 12 threads and 21.5 GB: 31,798
violations after the first pass, then 3,807, 2,301, 75, 1, 1 and 0. No
antenna violation. 680,635 um of wire and 1,225,718 vias (R08: 708,394 um,
1,288,345 vias). ``flow/clock_wires.py`` on the routed database:

.. list-table::
   :header-rows: 1

   * - Net
     - Routed (um)
   * - ``trunk_0_clk``, ``trunk_1_clk`` (root to the first nodes)
     - 161.6 and 162.8 on M7
   * - ``trunk_0_1_clk``, ``trunk_1_0_clk``, ``trunk_1_1_clk``
     - 76.9, 80.9 and 81.5 on M7
   * - ``trunk_0_0_clk``
     - 80.5 on M5
   * - 863 other clock nets
     - 10.0 mm on M2, 16.0 on M3, 5.2 on M4, 2.8 on M5, 2.7 on M6, 1.7 on M7

Routed and extracted
====================

``make clock-check`` on the routed block (final database built with
``ECO_STAGE=0``, SPEF per corner from the views), with the sign-off
derates:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS insertion / skew (ps)
     - FF insertion / skew (ps)
     - SS registers and macros, earliest to latest (ps)
     - R08 routed, SS (ps)
   * - clk_hi, FUNC_HI
     - 400.1 / 101.8
     - 287.5 / 72.4
     - 298.3 to 376.6, median 330.5
     - 663.5 / 263.8
   * - clk_sys, FUNC_LO
     - 410.3 / 102.3
     - 295.2 / 73.2
     - 308.0 to 386.2, median 340.0
     - 674.5 / 271.9
   * - clk_scan, SHIFT
     - 415.5 / 117.0
     - 295.9 / 97.9
     - 298.5 to 390.1, median 342.5
     - 678.8 / 309.7
   * - clk_sys, FUNC_HI (output side)
     - 361.9 / 33.8
     - 256.3 / 31.1
     - 328.1 to 361.9
     - 439.4 / 36.8
   * - clk_fe
     - 152.3 / 10.2
     - 96.7 / 8.9
     - 142.1 to 152.3
     - 152.6 / 10.5

``make cell-check`` on the routed block: 115,667 cells with taps and fillers
aside (R08: 123,359), SLVT 16.9%, utilization 55.0%.

The routed clock now matches the tree stage's estimate (400.8 / 87.5 ps in
FUNC_HI at SS), where R08's routed clock was 146 ps later than its own.
The targets are met at FF in FUNC_HI and FUNC_LO, and missed at SS. The
latest sinks in every mode are the four scan lock-up latches (382 to
415 ps at SS), which act on the falling edge; the latest register is
``u_demapper.u_stage2.pair_gap_q[361]`` (376.6 ps in FUNC_HI). Without the
latches the registers and macros of FUNC_HI at SS span 78.3 ps, within the
80 ps target, and the insertion misses 350 ps by 27 ps. In SHIFT the output
side's registers arrive earliest (``u_output_fifo.dfr_data[18]`` at 298.5
ps), because the output side is balanced for ``clk_sys`` and ``clk_scan``
passes neither the core's gate nor the OR. The output side's insertion in
FUNC_HI (361.9 ps) follows the core's, to which its root is delayed.

Closing ECO, change list only
=============================

The ECO stage's first part (``make build/hillerod_sdm/eco/changes.txt``:
extraction, each mode's SDC resolved in its own session, then every mode
and corner timed with the sign-off derates) ran on R09's detailed route
(``5_3_eco_fixes`` log):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps), endpoints failing
     - Hold after the change list, changed nets estimated (ps)
   * - FUNC_HI, SS / FF
     - +29.4 / +375.1
     - +5.0 / -1.1, 4 at FF
     - +21.1 / +10.0
   * - FUNC_LO, SS / FF
     - +560.7 / +775.0
     - +4.3 / -1.5, 4 at FF
     - +17.9 / +10.0
   * - SHIFT, SS / FF
     - +2,535.5 / +3,386.2
     - +2.6 / -2.9, 5 at FF
     - +14.9 / +10.0

R08's routed block had 1,462 to 1,485 hold misses at FF, up to -112 ps, and
its change list held 5,076 hold buffers. R09's misses only 13 endpoints by
at most 2.9 ps, and its change list adds 344 cells (hold buffers to the
10 ps margin and 7 slew buffers on 11 nets). 82 pins are over their slew
limit before the list and 52 after it; they were not broken down. The list
was then applied in three tries, below.

Closing ECO, applied
====================

``make eco`` (``flow/eco.tcl``) applies the change list to the routed
database, legalizes the new cells with every other cell locked, routes,
extracts and times every mode and corner again.

* First try, at 6 threads, routing only the 685 nets that the changes
  touched: the incremental global route ended within 10 minutes, and the
  detailed router began from the routed wires (500 violations after the
  first pass, about 14 minutes a pass, 211 at 70% of the second). The
  session ended during it.
* Second try, the same at 12 threads: after the second pass the router
  stopped on a pin without an access point::

    [ERROR DRT-1231] Pin u_demapper.u_reorder.ring\[954\]$_DFF_P_/D does not have access point

  The stage's retry took the wires off that net (``net1405``) and ran the
  detailed route again, which went from 590 violations to 78 in one pass
  and then stayed at 78 for 60 passes of a few seconds each, and the stage
  stopped with ``detailed route left 78 violations``. Of the 78, 37 were
  shorts and 21 end-of-line keep-outs on M2, 9 cut spacings on V5. 67 of them
  lay between a net that the changes touched (of the 685) and one that
  they did not touch, 8 between two untouched nets, 2 between a touched
  net and a supply net and 1 between two touched nets. The router left the
  untouched nets' wires in place and could not clear the touched nets
  around them.
* Third try: the stage now routes the whole changed block again, as the
  global and detailed route stages do (wires and guides of every signal
  net removed, the trunk's wide rule off for the global route and back on
  for the detailed route). The stage took 55 minutes at 12 threads
  (24.1 GB): global route without overflow, detailed route from 29,181
  violations to 0 in seven passes, no antenna violation. Its timing of the
  extracted result (``5_3_eco_report.txt``):

  .. list-table::
     :header-rows: 1

     * - Mode, corner
       - Setup WNS (ps), routed / after
       - Hold WNS (ps), endpoints failing, routed / after
     * - FUNC_HI, SS / FF
       - +29.4 / +25.4; +375.1 / +372.4
       - +5.0, 0 / +2.2, 0; -1.1, 4 / -11.6, 77
     * - FUNC_LO, SS / FF
       - +560.7 / +506.4; +775.0 / +735.3
       - +4.3, 0 / +2.2, 0; -1.5, 4 / -11.6, 77
     * - SHIFT, SS / FF
       - +2,535.5 / +2,541.8; +3,386.2 / +3,387.2
       - +2.6, 0 / +2.2, 0; -2.9, 5 / -11.6, 77

  Pins over their slew limit went from 82 to 23. Hold at FF came out worse
  than before the list, and the stage says so (``Worse than routed, below
  zero``). The failing endpoints are mostly D and SI pins of the window
  queue ``u_demapper.u_window.queue[*]`` (-4 to 0 ps) and pins of three
  macros; the worst, -11.6 ps, is the scan path from
  ``u_tone_table.request_macro[1]`` to ``u_tone_table.request_read``, whose
  capture clock arrives 42 ps after the launch clock. The full route routed the
  clock nets again too, and its log shows why they came out different:

  .. code-block:: text

     [INFO GRT-0019] Found 0 clock nets.

  The stage read the database without the flow's SDC, so the global router
  knew no clock, routed the 869 clock nets as signal nets instead of
  holding them on M6 and M7 (the global route stage finds all 869), and the
  clock arrivals moved by more than the list's 10 ps hold margin; they were
  not measured pin by pin against the routed block. The stage now reads the
  flow's SDC before its route and times the result in a session of its own
  (``flow/eco_report.tcl``); a probe of it on R09 up to the detailed route
  found the 869 clock nets. It has not been run through the detailed route.

Sign-off of the ECO database, stopped
====================================

``make signoff`` ran from a clean checkout of ``39debe0`` beside the
specification's lock, on the final database built from the ECO of the third
try, and was stopped after 50 minutes, once these items had come in:

* lock, design, bench, size, structure, coverage, mutants, equiv, gatesim
  and rtl pass.
* drc fails, 2 of 9 items. 18 wires, vias or pins of the database on M2 are
  missing from the GDS, and the deck finds, in the 185 of 924 windows that
  it ran, 50,041 ``V1.M2.EN.2`` (enclosure of V1 by M2 on one side, 5 nm),
  2,910 ``M3.S.6`` and 459 ``M2.S.6`` (corner-to-corner spacing), 32
  ``V1.S.3``, one ``V1.S.2`` and one ``M2.S.2``, spread over the die. The
  same deck found no ``V1.M2.EN.2`` on R08, which was routed by the detailed
  route stage. The ECO's detailed route reported no violation and ran with
  the same vias and settings as the detailed route stage (their logs list
  the same default vias and messages), so the cause lies between the
  router and the GDS. It was found later (R10 record, "Cause of the ECO
  database's DRC markers"): the stage then extracted and timed the block
  in the session that had routed it and saved the database afterwards,
  and ``extract_parasitics`` removes every patch shape of the detailed
  router from the database it reads (197,259 on R09's detailed route
  before it, 0 after). The ECO database held no patch shape, so the M2
  extensions over V1 that the patches make were missing.
* ``make clock-check`` on the ECO database, against R09 before the ECO: at
  SS 406.7 / 109.0 ps in FUNC_HI (400.1 / 101.8), 415.5 / 124.3 in FUNC_LO
  (410.3 / 102.3), 421.4 / 119.9 in SHIFT (415.5 / 117.0); at FF 305.4 /
  91.2, 310.9 / 118.3 and 313.8 / 113.1, where FUNC_HI and FUNC_LO had met
  both targets. This follows from the clock nets routed off their layers.
* The gate-level scan, four-state start and rate-switch checks stopped on
  ``no model for ICGx8DC_ASAP7_75t_SL``, the gate copies' cell, which R08
  did not use. With the model added (``d390e84``) they pass on the ECO
  database's netlist: 16 of 16 chains shift, every control output is known
  after reset in both starts, and the rate switch takes 5.48 ``clk_sys``
  cycles to ``clk_hi`` and 4.48 back.

With DRC broken, the clock worse and 77 hold misses at FF, the ECO database
is not the best routed database of R09, so release 1.0 was made from R09's
detailed route (``ECO_STAGE=0``), as recorded in the run table.

Release 1.0: sign-off of the detailed route
===========================================

``make ECO_STAGE=0 signoff`` from a clean checkout of ``d390e84`` beside the
specification's lock, with the stages up to the detailed route from the
build cache, gave ``SIGNOFF FAIL hillerod_sdm (not signed off): 24 passed;
failed: drc; open: slack, clocks, electrical`` (frozen, antenna, rebuilt,
levels, faults and record not applicable). By item:

* Pass: lock, design, bench (18 of 18), size, structure, coverage, mutants,
  equiv, gatesim (24 of 24), rtl (7 of 7), placement, macros (19 of 19),
  grid, power, ir (1.73% / 1.66%), crossings (17 of 17), lvs (7 of 7),
  parasitics, corners, routing (6 of 6), sdc, constrained, exceptions and
  goals.
* slack, 57 of 60: setup is met in every mode and corner; hold misses at
  FF only, by -1.1 ps on 2 endpoints in FUNC_HI and in FUNC_LO
  (``u_tone_table.macro_write`` to ``we_in`` of tone table macro 2) and by
  -2.3 ps on 4 in SHIFT (``scan_in[6]`` to the SI pin of
  ``u_backend.u_deinterleaver.stage2_source[0][0]``). The ECO stage's own
  timing of the same block had 4, 4 and 5 endpoints, up to -2.9 ps.
* electrical, 10 of 19: slew over 0.32 ns on 82 pins at SS in every mode
  (worst ``u_backend.u_rs_decoder.byte0[0]`` D, 0.393 ns), on 14 at TT (the
  SE pins of datapath clock gates and their copies, 0.331 ns) and on 27 at
  FF (0.341 ns).
* drc, 3 of 4: one ``V1.S.2`` marker (corner-to-corner spacing of two V1
  with M2 end-caps) at (105.73, 221.23) um in the 185 of 924 windows run.
* clocks, 21 of 24: the port-register skew items pass (R08 had missed
  them). Clock slew at TT is 117.2 ps against 60 on 146 of 13,355 clock
  pins in every mode, worst ``u_backend.u_deinterleaver.gather[0][8]``. A
  probe of the routed block (TT libraries, the ECO stage's extraction,
  every register clock pin; not a project check) found the same 146 pins
  and their drivers: 72 behind two balancing chains whose last cell, a
  ``BUFx4``, drives 36 registers (up to 117 ps); 72 behind five gate copies
  with 45 to 49 sinks (61 to 68 ps; the copies with at most 44 sinks stay
  under 60); and two synchronizer first flops on the output side's tree,
  placed about 100 um from their leaf and their second flops, near the core
  logic that drives them (108 and 95 ps). The tree stages now end a chain
  in a ``BUFx12f``, cap a gate copy at 40 sinks and put each synchronizer's
  first flop beside its second (run R10). The tree-stage estimate cannot
  show this: with every clock net estimated at the M6/M7 RC it gives at
  most 35 ps on the same block, while the leaf nets are routed on the
  signal layers.
* The project's checks: ``make clock-check`` as in the table above
  (400.1 / 101.8 ps in FUNC_HI at SS); scan shift 16 of 16 chains; both
  four-state starts; the rate switch with zero delay (5.48 / 4.48 cycles)
  and with SDF at SS (5.79 / 5.60 to ``clk_hi``, 4.24 back) and FF (5.26 /
  5.66, 4.30), every tone in and every byte out; SLVT 16.8%, utilization
  55.0%.

Not run
=======

The closing ECO with the flow's SDC read before its route has not been run
through the detailed route. The cause of the ECO database's DRC markers was
not found here; R10's record gives it. The lock-up latches' falling edge, the output side's early
arrival in SHIFT and the branch on M5 are left as they are. The wide rule on
the region nets was not tried again with the rule off in global routing.
