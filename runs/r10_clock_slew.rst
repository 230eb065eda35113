R10: clock-slew fixes of the tree stages, routed, ECO and sign-off
=================================================================

R10 is R09's clock structure with three changes to the tree stages
(``cf6dc1c``), against the clock slew that R09 showed at TT in sign-off (146
clock pins over 60 ps; R09 record, "Release 1.0"):

* a datapath clock gate copy drives at most 40 sinks (``CTS_GATE_SINKS``);
  R09's copies with 45 to 49 sinks reached 61 to 68 ps;
* a balancing chain ends in a leaf buffer (``CTS_LEAF_BUFFER``, a
  ``BUFx12f``); in R09 a ``BUFx4`` at the end of a chain drove 36 registers
  at 117 ps;
* each synchronizer's first flop is placed beside its second before the
  trees; two first flops had stood about 100 um from the output side's tree
  (95 and 108 ps).

Placement, synthesis and the floorplan are R09's.

Route
=====

Global route 2,534 s, detailed route 3,702 s at 10 threads (20.9 GB), no
violation and no antenna violation. The global route reported +11.9 ps of
setup slack in FUNC_HI at SS and +10.0 ps of hold margin with the flow SDC.

Routed and extracted
====================

The ECO stage's timing of the routed block (extraction with the kit's RCX
rules, the sign-off modes' SDCs, times in ps; from
``build/hillerod_sdm/5_3_eco_report.txt``):

=======  ======  =========  ========
mode     corner  setup WNS  hold WNS
=======  ======  =========  ========
FUNC_HI  SS      +26.4      -7.2 (3 endpoints)
FUNC_HI  FF      +383.5     -17.5 (9)
FUNC_LO  SS      +547.4     -8.1 (3)
FUNC_LO  FF      +746.8     -18.2 (9)
SHIFT    SS      +2523.9    -9.9 (4)
SHIFT    FF      +3370.6    -20.9 (10)
=======  ======  =========  ========

89 pins over their slew limit. R09's routed block had hold misses only at
FF, 13 endpoints within 2.9 ps; R10's are larger and reach SS.

``make clock-check`` on the final database built from the detailed route
(``ECO_STAGE=0``, extracted), against R09 routed:

=========  ======  ===================  ===================
mode       corner  R10 insertion/skew   R09 insertion/skew
=========  ======  ===================  ===================
FUNC_HI    SS      413.3 / 115.4        400.1 / 101.8
FUNC_HI    FF      312.2 / 103.2        287.5 / 72.4
FUNC_LO    SS      424.4 / 116.0        410.3 / 102.3
FUNC_LO    FF      320.6 / 104.1        295.2 / 73.2
SHIFT      SS      429.2 / 137.7        415.5 / 117.0
SHIFT      FF      321.6 / 124.6        295.9 / 97.9
=========  ======  ===================  ===================

Every figure is worse than R09's. The registers alone are not: in FUNC_HI
at SS they span 297.9 to 366.0 ps (68 ps; R09 298.3 to 376.6). The latest
sinks in every mode are the four scan lock-up latches, 371.9 to 413.3 ps,
and in SHIFT the output side's first registers are the earliest (291.5 ps
at SS).

The lock-up latches' falling edge
---------------------------------

A probe of the final database (SS libraries, the FUNC_HI SDC, the SS view's
SPEF; arrival properties of OpenSTA, not a project check) read at the pins
of ``scan_lockup_15_0`` and its branch:

==========================================  =========  =========
pin                                         rise late  fall late
==========================================  =========  =========
``u_clock_control.u_core_or.u_cell/Y``      72.9       101.1
``trunk_0/Y``                               113.1      147.0
``trunk_0_1/Y``                             172.3      212.5
``region_2_1_1/Y``                          231.7      278.5
``tap_2_1_1_7/Y``                           320.7      378.6
``leaf_34/Y``                               350.4      409.8
``scan_lockup_15_0/CLK``                    354.0      413.4
==========================================  =========  =========

(fall late less the half period of ``clk_hi``, 589.7 ps.) The latch is
clocked by the falling edge, which the OR passes 28 ps later than the rising
edge and every buffer after it a few ps later again: 59 ps at the latch,
whose rising-edge neighbours on the same leaf arrive at 354.0 ps. Any latch
that hangs on a leaf beside registers is therefore about 60 ps later than
they are at SS.

The region nets
---------------

The same probe measured the wire from each region buffer to its taps: 5 to
51 ps at SS. The region buffers stand at the trunk's last node, on the
core's vertical centre line, and drive up to eight taps spread over half a
band (up to 120 um away); the slowest taps (``tap_2_1_1_7`` and its
neighbours, 46 to 51 ps of wire) carry the latest registers. A probe of the
tree stages with each region buffer moved to the centroid of its taps (not
kept in the flow) made the core's mean arrival 10 ps later at the tree
stage (359.9 against 349.8 ps) and its latest leaf 389.3 against 378.6 ps,
because the trunk's nets then reach farther; the region buffers stay at the
node.

Closing ECO, applied
====================

The ECO stage read the flow's SDC before its route (``f690ee6``), and its
global route found the 918 clock nets (GRT-0019). Change list: 351 cells
added and 3 resized, from 1,817 lines; 708 nets touched and all 117,750
routed again. The detailed route took 3,184 s at 10 threads (22.8 GB), 7
passes to 0 violations, no antenna violation, and wrote 201,757 patch
shapes. The ECO stage's timing after it:

=======  ======  =========  ========
mode     corner  setup WNS  hold WNS
=======  ======  =========  ========
FUNC_HI  SS      +31.3      +11.5
FUNC_HI  FF      +386.4     -3.1 (8 endpoints)
FUNC_LO  SS      +526.5     +11.5
FUNC_LO  FF      +754.9     -3.1 (8)
SHIFT    SS      +2507.0    +8.4
SHIFT    FF      +3363.0    -9.6 (9)
=======  ======  =========  ========

20 pins over their slew limit (89 before). The change list had met hold
with 10 ps of margin by its own estimate; the full route moved the clock
and data wires again, and the misses at FF are on ``scan_in`` paths into
the first scan flops (``scan_in[14]`` to
``u_backend.u_rs_decoder.u_output.queue_data[1][1]``, -9.6 ps, whose clock
comes through ``tap_2_1_1_7``) and on ``u_tone_table`` registers' SI pins.

Cause of the ECO database's DRC markers
---------------------------------------

R09's ECO database broke ``V1.M2.EN.2`` over the whole die (50,041 markers;
R09 record). Its DEF holds no ``RECT`` in any net, against 197,259 in R09's
detailed route: the detailed router's patch shapes, which among others
extend M2 over a V1, were missing. R10's ECO database has them (201,757),
and so has R10's detailed route (198,249). The difference is the session:
the stage of R09's third application extracted and timed the block in the
session that routed it, and saved the database after that. A probe read
R09's detailed route, counted 197,259 patch shapes, ran
``extract_parasitics`` with the kit's rules, and counted 0. Since
``f690ee6`` the ECO stage times in a session of its own and saves nothing
after extraction; the final stage now counts the patch shapes and fails
without any (``flow/patches.tcl``), and ``make test-patches`` shows that
check passing on R10's route and failing on an extracted copy of it.

Sign-off of the ECO database
============================

``make signoff`` ran from a clean checkout of ``c6a9ae9`` beside the
specification's lock, on the final database built from the ECO (stages up
to the ECO from the build cache, inputs unchanged), in 2 h 16 min of the
sign-off command at ``-j3`` and 4 threads. It is release 1.1. Verdict:
``SIGNOFF FAIL (not signed off): 24 passed; failed: drc, clocks; open:
slack, electrical``.

* drc, 3 of 4: no marker in the judged rules in the 185 of 924 windows
  run; the item failed only because its open-items row stood over nothing
  that fails ("nothing fails under the pending row"). The row has been
  removed. R09's V1.S.2 marker is gone with the new route.
* clocks, 24 of 25: clock slew at TT within 60 ps on every clock pin (R09:
  117.2 ps on 146 pins) and the port-register skew items pass; the one
  failure is the stale open-items row, now removed. The three tree-stage
  changes did what they were for.
* slack, 57 of 60: setup met in every mode and corner (+31.3 ps in
  FUNC_HI at SS); hold misses at FF on 8 endpoints in each mode, -5.0,
  -4.8 and -6.9 ps in FUNC_HI, FUNC_LO and SHIFT, the worst on
  ``scan_in[14]`` into ``u_backend.u_rs_decoder.u_output.queue_data[1][1]``
  (as the ECO stage's own timing had it).
* electrical, 10 of 19: 20 pins over the slew limit at SS in every mode:
  16 SE pins of the datapath clock gates and their copies (up to 0.346
  ns), two D pins of ``u_backend.u_rs_decoder.byte0`` (worst ``byte0[1]``,
  0.409 ns) and their two drivers; 11 at TT and 16 at FF, all SE pins
  (0.341 ns at TT, 0.351 at FF). The SE pins share one net of 82 loads across
  the die behind a single ``BUFx16f`` (``load_slew4202``). A probe on the
  release database (SS libraries, FUNC_HI SDC, the SS view's SPEF) listed
  the same 20 pins with ``report_check_types``, but ``repair_design``
  found only 2 slew violations there, the two ``byte0`` nets, and left the
  SE net as it was; so does every repair stage of the flow, and the net
  needs a buffer tree of its own.
* Every other item passes: lock, design, bench, size, structure, coverage,
  mutants, equiv, gatesim, rtl, placement, macros, grid, power, ir (1.73% /
  1.66%), crossings, lvs, parasitics, corners, routing, sdc, constrained,
  exceptions and goals.
* The project's checks: scan shift 16 of 16 chains (13,281 flops); both
  four-state starts; the rate switch with zero delay (5.48 / 4.48 cycles)
  and with SDF at SS (5.78 / 5.59 to ``clk_hi``, 4.24 back) and FF (5.25 /
  5.66, 4.30), every tone in and every byte out, shortest leaf phase 533
  ps at SS; SLVT 16.9%, utilization 55.2%. ``make clock-check`` fails:

=========  ======  ===================
mode       corner  insertion / skew
=========  ======  ===================
FUNC_HI    SS      410.3 / 113.3
FUNC_HI    FF      309.2 / 96.8
FUNC_LO    SS      420.1 / 113.8
FUNC_LO    FF      316.6 / 97.6
SHIFT      SS      426.0 / 135.9
SHIFT      FF      318.5 / 122.7
=========  ======  ===================

The ECO moved the routed clock by a few ps against R10's detailed route
(413.3 / 115.4 in FUNC_HI at SS); R09 (400.1 / 101.8) stays the best routed
structure on these figures. The layout picture ``r10_routed.png`` and the
worst setup paths ``r10_routed_paths.txt`` come from this database.

Not run
-------

No second ECO round was run on the hold and slew misses above. The SE net
was not rebuilt as a tree; that is the next change to the flow. The tables of the integration notes were
generated from this database (``make integration-tables RUN=R10``).

R11, at the tree stage
======================

R11 (``59febb7``) changes the balance stage twice:

* each lock-up latch is tried on every net up its branch (never past a
  clock gate or the root cell) and kept on the one whose falling-edge
  latency, with ``clk_hi`` alone on the core, lies nearest the window of the
  registers' rising-edge latencies. A first version that moved a latch up
  one buffer at a time until it fell below the window's top took two of the
  four onto the trunk, 120 ps early: a latch far from its branch's buffers
  takes a long wire on their nets (the region net gave 383.2 ps for
  ``scan_lockup_15_0``, the tap net 375.5). All four now hang on tap nets,
  at 329.8 to 375.5 ps against registers of 306.3 to 365.4;
* the output side is also delayed on its mux's ``clk_scan`` input with
  ``clk_scan`` as in SHIFT (two buffers), and side balancing holds the
  clocks that a mode stops low, as the modes' SDCs do.

``make clock-check`` on ``4_2_balance.odb`` (tree-stage estimate, clock nets
at the M6/M7 RC), R10 against R11:

=========  ======  ===================  ===================
mode       corner  R10 insertion/skew   R11 insertion/skew
=========  ======  ===================  ===================
FUNC_HI    SS      404.8 / 95.4         375.5 / 70.3
FUNC_HI    FF      295.7 / 78.9         276.8 / 64.5
FUNC_LO    SS      420.1 / 95.3         390.7 / 70.2
FUNC_LO    FF      306.1 / 79.6         287.2 / 65.1
SHIFT      SS      428.2 / 140.6        398.9 / 72.2
SHIFT      FF      309.5 / 120.2        290.6 / 75.9
=========  ======  ===================  ===================

At the tree stage skew meets 80 ps in every mode and corner, and insertion
misses 350 ps at SS (the latest sink is ``scan_lockup_15_0`` at 375.5 ps in
FUNC_HI; the latest register 365.4). R10's routed figures came out 8.5 ps
(insertion) and 20 ps (skew) above its tree-stage estimate in FUNC_HI at SS.

R11's repair after the trees inserted 5,566 hold buffers (R10 5,532); its
global route (1,751 s) found 913 clock nets, inserted 1,402 hold buffers and
ended at +20.3 ps of setup slack with the flow SDC (R10 +11.9). Its first
detailed route, at 8 threads, was ended in its second pass by the kernel's
out-of-memory killer (20.4 GB resident), while release 1.1's sign-off and
several probes of the release database ran beside it; it was started again
at 14 threads with nothing else running and ended clean in 2,623 s (21.6 GB,
0 violations, no antenna violation).

``make clock-check`` on R11's final database built from the detailed route
(``ECO_STAGE=0``, extracted, no ECO yet), against R10 and R09 routed:

=========  ======  ===================  ===================  ===================
mode       corner  R11 insertion/skew   R10 insertion/skew   R09 insertion/skew
=========  ======  ===================  ===================  ===================
FUNC_HI    SS      382.4 / 85.3         413.3 / 115.4        400.1 / 101.8
FUNC_HI    FF      291.5 / 82.1         312.2 / 103.2        287.5 / 72.4
FUNC_LO    SS      393.3 / 85.9         424.4 / 116.0        410.3 / 102.3
FUNC_LO    FF      299.7 / 84.8         320.6 / 104.1        295.2 / 73.2
SHIFT      SS      399.2 / 87.0         429.2 / 137.7        415.5 / 117.0
SHIFT      FF      300.8 / 93.0         321.6 / 124.6        295.9 / 97.9
=========  ======  ===================  ===================  ===================

R11 is the best routed clock at SS so far, and still misses both targets.
In FUNC_HI at SS the registers span 297.1 to 364.7 ps (67.6 ps) and the
latest sink is again ``scan_lockup_15_0``, at 382.4 ps on its tap net: the
routed wire to it adds what the tree-stage estimate (375.5) did not. Its
ECO and sign-off follow.

R11's closing ECO (release 1.2)
===============================

Two changes to the change list (``e43cced``), both from R10's sign-off:

* **Slew.** ``repair_design`` judges each net by its own estimate from
  placement, which reads lower than the extracted route: on R10's route it
  repaired 10 nets where 89 pins were over, and 20 pins stayed over in
  sign-off. On R11's route 80 pins were over at SS (FUNC_HI), none of them
  an SE pin of a clock gate: the placement-stage repair had buffered that
  net into several nets of 15 to 121 loads, and no clock gate's SE pin is
  over at SS, TT or FF on this route. The worst were two D pins of
  ``u_backend.u_rs_decoder.byte0``, each at the end of a 100 um wire from an
  ``AO32x1`` (400 and 388 ps). After ``repair_design``, the stage now sizes
  up the driver of every net that the timing still shows over the limit, one
  drive step a round (a buffer beside it where no larger size exists), and
  gives every net so changed one more step. On R11: ``repair_design``
  repaired 12 nets (2 resized, 9 buffers), the first round sized up 4
  drivers, the second found none, and 3 of the 4 took the extra step
  (``AO32x2`` has no larger size).
* **Hold margin** 20 ps instead of 10, since R10's full ECO route moved hold
  at FF by up to 17 ps against the repair's estimate. 7,616 endpoints were
  under the margin, and the repair inserted 7,247 hold buffers (6,967 in the
  routed block, 14,214 after).

``5_3_eco_report.txt``, every mode and corner extracted, before and after:

=========  ======  ===============  ===============  ===============  ===============
mode       corner  setup, routed    hold, routed     setup, ECO       hold, ECO
=========  ======  ===============  ===============  ===============  ===============
FUNC_HI    SS      +13.1            -7.8 (3)         +3.1             +11.7
FUNC_HI    FF      +387.7           -16.6 (9)        +379.8           -5.0 (3)
FUNC_LO    SS      +560.6           -8.9 (3)         +570.5           +11.2
FUNC_LO    FF      +765.6           -17.4 (9)        +775.0           -5.1 (3)
SHIFT      SS      +2542.3          -9.4 (3)         +2488.7          +9.4
SHIFT      FF      +3387.5          -19.0 (9)        +3346.9          -8.4 (3)
=========  ======  ===============  ===============  ===============  ===============

(ps; failing endpoints in brackets.) Slew: 80 pins over before, 0 in the
repair's estimate, 29 after the route. The application added 7,256 cells
and resized 6, moved only those in legalization, routed all 124,726 nets
again (3,052 s at 12 threads, 23.3 GB) and ended with no DRC or antenna
violation.

**Why the margin did not hold.** The repair's estimate put every endpoint at
+20 ps or more, and three at FF ended 24 to 28 ps lower. A probe timed the
three paths on the routed and on the ECO database (SHIFT, FF):

* ``u_tone_table.request_macro[1]`` to ``request_read`` (SI), +23.5 ps
  routed with its ECO buffer, -4.4 after: the capture clock arrives 25 ps
  later. Its region net (``region_6_0_0`` to ``tap_6_0_0_0``) went from
  11.9 to 17.2 fF in the new route, and the region and tap stages from
  31.9 and 22.2 ps to 44.0 and 34.3 ps.
* ``scan_in[1]`` to ``u_berlekamp.previous[11][2]`` (SI), -11.0 routed,
  -8.4 after, with one ECO buffer of 12.4 ps: the input is referenced to a
  register clocked at 206 ps and the capture register sits at 264 ps. The
  new route moved the capture clock 5.4 ps later and the reference 1.7 ps
  earlier; the rest of the 28 ps lies between the repair's estimate and the
  routed path, which this probe did not separate.
* ``scan_in[14]`` to ``u_output.queue_data[1][1]`` (SI), as in release 1.1.

The full route after the ECO routes the clock nets again, and their wires
come out different: on the worst path the margin went entirely to clock
latency, which no data-path margin can foresee. The slew misses after the route are
again ``byte0`` D pins (bits 1 and 2 now, 411 and 409 ps, whose drivers had
been within the limit before), the enables of two clock gates and their
copies (up to 352 ps), and data nets up to 332 ps: the long nets change with
each full route.

Release 1.2: sign-off of R11 with its first ECO
-----------------------------------------------

``make -j3 THREADS=4 signoff`` from a clean checkout of ``e43cced`` beside
the specification's lock, with the stages up to the ECO taken from the
build cache, gave ``SIGNOFF FAIL (not signed off): 25 passed; failed:
clocks; open: slack, electrical`` (its last item ended 8,124 s into the run).

* slack: setup met in every mode and corner (+3.1 ps in FUNC_HI at SS);
  hold misses at FF on 3 endpoints in each mode, -4.4, -4.4 and -7.5 ps in
  FUNC_HI, FUNC_LO and SHIFT, on the three paths above.
* electrical: 29 slew pins over at SS in every mode, none at TT or FF,
  worst ``byte0[2]`` D at 0.411 ns. The clock gates' SE pins, 16 of release
  1.1's 20 pins at SS and all of its misses at TT and FF, are within the
  limit on this route.
* clocks: clock slew at TT over 60 ps on 4 pins, 65.1 ps at
  ``u_demapper.u_reorder.ring[699]`` (release 1.1: none), which is also the
  latest register in FUNC_HI at SS (367.9 ps). Port-register skew passes.
* drc (185 of 924 windows), lvs, ir (1.74% / 1.66%) and the other items
  pass.
* ``make clock-check``: FUNC_HI 382.3 / 87.5 ps at SS and 291.3 / 83.1 at
  FF, FUNC_LO 392.4 / 88.0 and 298.9 / 83.9, SHIFT 398.9 / 89.0 and 300.9 /
  89.0; registers 294.8 to 367.9 ps and ``scan_lockup_15_0`` latest at
  382.3 ps in FUNC_HI at SS. Against R11's route before the ECO, insertion
  moved by -0.9 to -0.1 ps and skew by +2.0 to +2.2 ps at SS.
* The project's other checks pass: scan shift 16 of 16 chains, four-state
  start, rate switch with zero delay (5.48 / 4.48 cycles) and with SDF at
  SS and FF (shortest leaf phase 533 ps at SS), SLVT 15.8%, utilization
  55.8%, 123,891 cells with taps and fillers aside.

R11, ECO with the clock routes kept (probe)
-------------------------------------------

The same change list applied with the clock nets that no change touches
kept with their wires and guides (``ECO_KEEP_CLOCK_ROUTES``, now the flow's
setting): marked special for the global route, which leaves them alone, and
given back to the detailed router as they were. Of 913 clock nets, 911 were
kept, and 891 came out of the detailed route with wires of the same
encoded length as before the ECO; 22 differ: the six trunk nets, which carry
the wide rule, nine gate-copy nets, one leaf net and six others. The route took 5,377 s at 6 threads beside release 1.2's sign-off
(22.6 GB) and ended with no DRC or antenna violation. ``5_3_eco_report.txt``:

=========  ======  ===============  ===============
mode       corner  setup            hold
=========  ======  ===============  ===============
FUNC_HI    SS      +9.8             +17.1
FUNC_HI    FF      +400.2           -3.4 (1)
FUNC_LO    SS      +555.2           +16.3
FUNC_LO    FF      +768.8           -4.1 (2)
SHIFT      SS      +2562.4          +15.1
SHIFT      FF      +3419.8          -6.2 (2)
=========  ======  ===============  ===============

Slew: 21 pins over at SS in the stage's count. Against the first ECO, every
figure is better (hold at FF -6.2 against -8.4 ps, 2 endpoints against 3,
setup +9.8 against +3.1 ps, slew 21 against 29 pins). Probes (SHIFT and
FUNC_HI at FF, FUNC_HI at SS; FUNC_LO was not probed) found what is left:
hold misses only on ``scan_in`` paths (in SHIFT ``scan_in[14]`` to
``u_output.queue_data[1][1]``, -6.2 ps, and ``scan_in[1]`` to
``u_berlekamp.previous[11][2]``, -2.1 ps; in FUNC_HI ``scan_in[14]``, -3.4
ps), whose port
buffer drives a wire of about 100 um to the chain's first register, and
slew over the limit on the ``byte0[2]`` net (404 ps at the D pin, 368 at
its ``AO32x1`` driver) and 19 pins within 0.7 ps of it. Of the ``byte0``
nets, the two measured (bits 4 and 7) run about 100 um from ``AO32x1``
cells at y = 66 um, by the deinterleaver, to the RS decoder's input
register at y = 162 and 165 um, and the other bits' slews (277 to 327 ps on
R11's route, at the D pins) suggest the same; on R11's route before the ECO bit 2 was at
278 ps and after the first ECO's route at 411 ps, so these nets need a
buffer at their middle, whatever their slew on one route. This database
has not been signed off.

R11's second closing ECO (release 1.3)
======================================

Three changes to the change list (``68b2383``) and one to its application
(``051f9a3``), each from a miss of release 1.2 or of the probe above. All
run on R11's route, ``5_2_route.odb``, as before.

* **Slew margin.** The stage repairs slew to 5% under the limit (304 ps),
  since the full route moved nets that no change touched: after the probe's
  route, 19 pins read 320.0 to 320.6 ps. On R11's route 55 nets were over
  95% of the limit after ``repair_design`` and the long-net buffers; the
  first round sized up their 55 drivers (registers ``SDFHx1`` to ``SDFHx3`` among them), the
  second found none, and the margin step followed.
* **Long nets.** A net that spans more than 60 um, has at most 4 loads and a
  driver weaker than a ``BUFx4f``, and whose slew is over 65% of the limit
  gets a ``BUFx4f`` halfway between its driver and the centre of its loads:
  ``byte0[2]`` read 278 ps before R11's first ECO and 404 to 411 ps after
  its two routes, 48% more. 21 nets were buffered: nine single-load nets of
  72 to 105 um that run up the column at x = 43 um, ``byte0[2]``'s among
  them; five scan-in nets of 158 to 173 um from their port buffers; two
  write-data nets of the window's register files; and five others of 63 to
  94 um. A first version, without
  the bounds on loads and driver, buffered 62 nets, among them a buffer
  tree's net of 25 loads behind a ``BUFx16f`` on the step enable, and took
  FUNC_HI at SS from +13.1 to -29.8 ps in the estimate (39 endpoints:
  ``u_step_control.step`` through the new ``BUFx4f``, 102 ps, to a
  deinterleaver macro's address); that run was stopped before its route,
  and the stage now judges setup again after the slew fixes.
* **Hold margin of the scan_in ports.** After the hold repair (20 ps, 7,619
  endpoints), the paths from ``scan_in[*]`` get a ``BUFx2`` in front of
  their endpoint, one a round, until they reach 40 ps, where the endpoint
  keeps its setup margin and 30 ps more: 12 endpoints in the first round, 3
  in the second, none in the third (15 buffers).
* **Slow clock nets routed again.** The ECO keeps the routes of the clock
  nets that no change touches, so a clock net that R11's route left slow
  would stay slow. A probe of R11's route at TT (``5_2_route.odb`` with the
  flow's extraction; on release 1.2's database the same probe gives
  ``ring[699]`` 65.08 ps, as sign-off does) found ``leaf_8_clk`` at up to
  88.4 ps at the deinterleaver's ``gather[0]`` and ``pending_data[0]``
  registers (90.8 at SS, 23 to 29 ps of wire from its buffer) and every
  other clock net under 55 ps; release 1.2's full route had given
  ``gather[0][8]`` 34.6 ps. The application now
  routes again every clock net over 65 ps at SS at some sink
  (``flow/eco_clock_slew.tcl``): on R11's route only ``leaf_8_clk``.

The estimate after the fixes: setup +13.4 ps at SS, hold +20.0 ps at FF in
every mode, no slew pin over 95% of the limit; 7,292 cells added, 57
resized. The application moved only the new and resized cells in
legalization, kept 893 of 913 clock nets with their wires (19 others
carry resized registers, and ``leaf_8_clk``), routed all 123,869 nets
again in 3,110 s at 12 threads (24.5 GB) and ended with no DRC or antenna
violation. ``5_3_eco_report.txt``:

=========  ======  ===============  ===============  ===============  ===============
mode       corner  setup, routed    hold, routed     setup, ECO       hold, ECO
=========  ======  ===============  ===============  ===============  ===============
FUNC_HI    SS      +13.1            -7.8 (3)         +14.5            +16.2
FUNC_HI    FF      +387.7           -16.6 (9)        +399.5           -0.2 (1)
FUNC_LO    SS      +560.6           -8.9 (3)         +551.5           +15.6
FUNC_LO    FF      +765.6           -17.4 (9)        +767.3           -0.5 (1)
SHIFT      SS      +2542.3          -9.4 (3)         +2519.3          +15.0
SHIFT      FF      +3387.5          -19.0 (9)        +3375.4          -2.2 (1)
=========  ======  ===============  ===============  ===============  ===============

(ps; failing endpoints in brackets.) Slew: 80 pins over before, none
after. The same TT probe on the ECO database finds no clock pin over 55 ps
(``gather[0][8]`` 44.8 ps, ``ring[699]`` 34.0 ps).

**What is left.** A probe of SHIFT at FF finds the one hold miss on
``scan_in[1]`` to ``u_berlekamp.previous[11][2]`` (SI), -2.2 ps: the port,
a hold buffer of the repair (12.4 ps), the port buffer, and 27.0 ps of
wire to the register (93.6 ps of slew at its SI pin), against a capture
clock 52 ps after the input's reference register. The path was -11.0 ps on
R11's route. The port step did not see it. A probe ran the stage's
repairs again on the same route (``flow/eco_fixes.tcl`` up to the change
list, with this path reported after each repair, SHIFT at FF): the path
stays at -11.0 ps through ``repair_design``, the long-net buffers and the
slew sizing; after the hold repair, which put one ``BUFx2`` between the
port and its port buffer, the estimate gives +51.9 ps. The hold buffer
itself reads 12.8 ps, as routed (12.4), but the 100 um net from the port
buffer to the register, which no change touches, is then estimated from
placement: 30.8 fF, 226.2 ps of slew and 65.7 ps of wire at the SI pin,
against 12.9 fF, 99.5 ps and 28.8 ps extracted. The hold repair thus
left that unchanged net estimated from placement, where a long net reads
slow, which hides a hold miss on it; the probe does not show which of the
repair's moves did so. The one buffer alone, inserted by hand into the
routed timing, keeps the net's extracted parasitics and gives +0.7 ps. The fix belongs in the stage: time the unchanged nets with their
extracted parasitics after the repairs, or judge the port paths by the
routed wire. It has not been made.

Release 1.3: sign-off of R11 with its second ECO
-----------------------------------------------

``make -j3 THREADS=4 signoff`` from a clean checkout of ``051f9a3`` beside
the specification's lock, with the stages up to the ECO taken from the
build cache, gave ``SIGNOFF FAIL hillerod_sdm (not signed off): 23 passed;
failed: routing, drc, clocks, electrical; open: slack`` (its last item
ended 9,525 s into the run).

* slack, 59 of 60: setup met in every mode and corner (+14.5 ps in FUNC_HI
  at SS, ``u_demapper.step_count[0]`` to ``u_metrics2.error_q1[18]``); hold
  met everywhere but SHIFT at FF, where one endpoint of 28,724 misses by
  1.9 ps: ``scan_in[1]`` to ``u_berlekamp.previous[11][2]`` (SI), the path
  above. FUNC_HI and FUNC_LO at FF, -0.2 and -0.5 ps by the ECO report,
  pass in sign-off.
* electrical, 19 of 20, and clocks, 24 of 25: both failed only on their
  open-items rows ("nothing fails under the pending row"), now removed. No
  pin is over the slew limit at SS, TT or FF; clock slew at TT is at most
  54.4 ps (``u_stage1.uncoded_bit_q[1]``) on 13,355 pins; port-register
  skew for clk_hi at SS 28.1 ps.
* routing, 5 of 6: three M6 spacing violations between signal nets
  (``net3411``, ``net3423``, ``net3449``) and the trunk net
  ``trunk_1_1_clk`` at x = 69.2 to 69.4 um, y = 535.6 to 560.0 um, judged
  at the LEF's spacing. The ECO kept the trunk's wires and routed every
  signal net again beside them; its detailed route reported no violation.
  In release 1.2 the ECO routed the trunk again, and routing passed.
  Opens, shorts and layers pass.
* drc, 3 of 4: one ``V1.S.2`` marker (corner-to-corner spacing of two V1
  with M2 end-caps) at (77.33, 197.47) um in the 185 of 924 windows run.
* ir (1.74% / 1.66%), lvs, power and the other items pass.
* ``make clock-check``: FUNC_HI 381.9 / 85.9 ps at SS and 291.1 / 82.6 at
  FF, FUNC_LO 392.8 / 86.5 and 299.4 / 83.8, SHIFT 399.1 / 87.5 and 301.2 /
  91.3; registers 296.0 to 365.0 ps and ``scan_lockup_15_0`` latest at
  381.9 ps in FUNC_HI at SS.
* The project's other checks pass: scan shift 16 of 16 chains (13,281
  flops), four-state start, rate switch with zero delay (5.48 / 4.48
  cycles) and with SDF at SS (5.78 / 5.59 to clk_hi, 5.24 back) and FF
  (5.25 / 5.66, 4.30), shortest leaf phase 533 ps at SS, SLVT 15.8%,
  utilization 55.8%, 123,943 cells with taps and fillers aside.

Left for the next ECO, on this routed database: the one hold endpoint
(with the unchanged nets timed from their extraction), the three spacing
violations beside the kept trunk and the V1.S.2 marker, each by routing
the nets concerned again.

R11's local ECO (release 1.4)
=============================

A stage of its own after the closing ECO (``flow/eco_local.tcl``, stage
``5_4_eco_local``, ``d22f41f``) changes the closing ECO's routed database
only where release 1.3's sign-off found a miss, and keeps every other wire.
The final database is now built from it (``ECO_STAGE = 2``).

* **Hold.** The stage times the database in every mode and corner with
  the closing ECO's extraction (``eco/eco.spef``, written by its report)
  and puts a ``BUFx2`` between each endpoint under 10 ps of hold and its
  net, one a round, in at most three rounds, where the endpoint keeps its
  setup margin and 30 ps more. The cells are placed at their endpoint's
  cell and legalized with every other cell locked. Two endpoints were
  under 10 ps: ``u_berlekamp.previous[11][2]`` (SI, -2.2 ps, the
  ``scan_in[1]`` path) and ``u_berlekamp.lambda[11][4]`` (SI, +6.8 ps).
  The new nets have no parasitics in that session, and after the first
  buffer ``previous[11][2]`` read -18.1 ps, where -2.2 ps and a buffer's
  12 to 13 ps were to be expected: the port buffer's net, which lost the
  register's pin to the buffer, reads as if timed without its 28.8 ps of
  wire. The endpoint took three buffers in all, ``lambda[11][4]`` one
  (log of the stage). The estimate after the buffers: hold +4.4 ps in
  SHIFT at FF, +6.1 in FUNC_LO and +6.4 in FUNC_HI at FF.
* **Spacing beside the kept trunk.** The trunk's rule makes its wires
  160 nm wide on M6 and M7, where the technology LEF's spacing table wants
  72 nm between a wire over 32 nm wide and its neighbours. The closing
  ECO's route had put ``net3449``'s M6 wire 32 nm from a 160 nm wide
  piece of ``trunk_1_1_clk``, and its detailed route reported nothing. The
  three nets that sign-off named (``ECO_LOCAL_REROUTE_NETS``) were routed
  again under a rule of their own with 72 nm spacing on M6 and M7
  (``eco_wide_spacing``, which the nets leave after the route; the rule
  stays defined in the database). On the new database their nearest M6
  shapes stand 96 nm (``net3449``), 109 nm (``net3423``) and 137 nm
  (``net3411``) from the trunk's wide pieces (probe of
  ``5_4_eco_local.odb``).
* **V1.S.2.** The marker lay between the V1 that the router put on the
  ``CLK`` pin of the gate copy ``_207205__copy2`` (``ICGx8DC``) for the
  clock net ``tap_2_1_0_7_clk`` and a V1 of the pin's own shapes in the
  cell, 4 nm apart in x and 18 nm in y (the rule wants 23 nm corner to
  corner). The stage finds the routed cut of the layer nearest the marker
  (``ECO_LOCAL_VIA_MARKERS``), blocks it on V1 for the route, and routes
  the net again. The probe finds no V1 of that net within 0.6 um of the
  marker now. This clock net, and so the gate copy's branch, has a new
  route.
* **Route.** The global route starts from the database's guides
  (``global_route -start_incremental``) and routes the changed nets; the
  detailed router routes the ten nets without wires. Its first attempt
  stopped in the first pass on a pin without an access point (DRT-1231,
  ``u_stage2.pair_gap_q[248]``/SE, a net that no change touched); the
  stage removed that net's wires and ran the router again, as the closing
  ECO does (the count of ten nets routed again in the stage's report
  leaves this eleventh out). The second attempt left 29 violations after the first pass, 6,
  2 and 0 after the next three, and no antenna violation. The stage took
  3,482 s at 8 threads (26.4 GB; two such sessions side by side do not fit
  in the machine's 47 GB: a probe of the same stage beside it was ended by
  the out-of-memory killer), the report 412 s.

``5_4_eco_local_report.txt`` (extracted again, ps; failing endpoints in
brackets):

=========  ======  ===============  ===============  ===============  ===============
mode       corner  setup, ECO       hold, ECO        setup, local     hold, local
=========  ======  ===============  ===============  ===============  ===============
FUNC_HI    SS      +14.5            +16.2            +14.5            +43.2
FUNC_HI    FF      +399.5           -0.2 (1)         +399.5           +10.0
FUNC_LO    SS      +551.5           +15.6            +551.5           +43.2
FUNC_LO    FF      +767.3           -0.5 (1)         +767.3           +10.0
SHIFT      SS      +2519.3          +15.0            +2519.3          +16.9
SHIFT      FF      +3375.4          -2.2 (1)         +3375.4          +10.0
=========  ======  ===============  ===============  ===============  ===============

No pin is over the slew, capacitance or fanout limit in the stage's count.

The stage repeats six lines of the closing ECO's script (the trunk rule
taken off for the global route) and the report's first lines: both
closing-ECO scripts are inputs of that stage's content stamp, so moving
the shared lines into one file would run the closing ECO again.

Release 1.4: sign-off of R11 with its local ECO
-----------------------------------------------

``make -j3 THREADS=4 signoff`` from a clean checkout of ``d22f41f`` beside
the specification's lock, with the stages up to the local ECO taken from
the build cache, gave ``SIGNOFF FAIL hillerod_sdm (not signed off): 25
passed; failed: routing, drc, slack`` (its last item ended 8,254 s into the
``signoff run``).

* slack, 60 of 61: every setup and hold item passes; the one failure is
  the open-items row ("nothing fails under the pending row
  hillerod_sdm:slack: remove the row"). Setup +14.5 ps in FUNC_HI at SS,
  as in release 1.3. Hold at FF +10.0 ps in every mode
  (``u_tone_table.macro_enable[0]`` to a tone-table macro's ``ce_in``), at
  TT +26.5 ps in FUNC_HI and FUNC_LO and +12.8 in SHIFT, at SS +43.2 and
  +16.9. The ``scan_in[1]`` path is not among the three worst hold paths
  of SHIFT at FF (+10.0, +11.4 and +11.9 ps); its own slack was not
  read out.
* routing, 6 of 7: no violation; the failure is the open-items row. The
  check notes that nets with a non-default rule are held to the LEF's
  spacing, not to that rule's.
* drc, 3 of 4: no judged marker in the 185 of 924 windows run; the failure
  is the open-items row. The run used the default draw, as release 1.3's
  did, which found the marker; that the draw gave the same windows was not
  checked.
* clocks 24 of 24 (clock slew at TT at most 54.4 ps), electrical 19 of 19,
  ir (1.74% / 1.66%), lvs, power and the other items pass.
* ``make clock-check``: as in release 1.3, FUNC_HI 381.9 / 85.9 ps at SS
  and 291.1 / 82.6 at FF, FUNC_LO 392.8 / 86.5 and 299.4 / 83.8, SHIFT
  399.1 / 87.5 and 301.2 / 91.3; registers 295.9 to 365.0 ps and
  ``scan_lockup_15_0`` latest at 381.9 ps in FUNC_HI at SS. It fails on the
  350 / 80 ps targets, which stay open.
* The project's other checks pass: scan shift 16 of 16 chains (13,281
  flops), four-state start, rate switch with zero delay (5.48 / 4.48
  cycles) and with SDF at SS (5.78 / 5.59 to clk_hi, 5.24 back) and FF
  (5.25 / 5.66, 4.30), shortest leaf phase 533 ps at SS, SLVT 15.8%,
  utilization 55.8%, 123,947 cells with taps and fillers aside.

The slack, drc and routing rows are removed from the open items, which now
hold the clock targets alone. A ``make signoff`` with the rows removed has
not been run. The rows of items that a stage aims to fix should leave the
open items before the release run: kept, they fail the run when the fix
works.

Release 1.5: sign-off with the clock targets as the only open item
------------------------------------------------------------------

``make -j3 THREADS=4 signoff`` from a clean checkout of ``920950b`` beside
the specification's lock, with every stage up to the local ECO, the final
database and the views taken from the build cache (their inputs unchanged
since ``d22f41f``), gave ``SIGNOFF PASS hillerod_sdm: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` from the
``signoff`` command, its last check (routing) ending 8,206 s into the run.
The ``make signoff`` target failed, on ``make clock-check`` alone.

* slack 60 of 60, routing 6 of 6, drc 3 of 3, clocks 24 of 24,
  electrical 19 of 19, ir 2 of 2, lvs 7 of 7, and every other check that
  applies, pass. Every figure that release 1.4's run gave came out the
  same: setup +14.5 ps in FUNC_HI at SS, hold +10.0 ps at FF in every mode
  (``u_tone_table.macro_enable[0]`` to a tone-table macro's ``ce_in``),
  +12.8 ps at TT (SHIFT) and +16.9 ps at SS (SHIFT); clock slew at TT at
  most 54.4 ps; no pin over the slew or capacitance limit; IR drop 1.74% /
  1.66%; port-register skew 28.1 ps for clk_hi at SS. ``runs/signoff.csv``
  did not change.
* drc: no judged marker in the default draw of 185 of the die's 924
  windows. The check was run again alone on the same GDS with ``--seed``
  1, 2 and 3 (``signoff run --only drc``, each in a folder of its own,
  2,612 to 2,710 s each): 3 of 3 items passed in each, no judged marker.
  The draws overlap: a count of the windows by the centres of their
  layout extents gave about 370 different windows in the four draws
  together, so about 550 windows have not been run. The default draw and
  all three others hold the window around release 1.3's V1.S.2 marker at
  (77.33, 197.47) um.
* ``make clock-check`` fails on the 350 / 80 ps targets, as in releases
  1.3 and 1.4: FUNC_HI 381.9 / 85.9 ps at SS and 291.1 / 82.6 at FF,
  FUNC_LO 392.8 / 86.5 and 299.4 / 83.8, SHIFT 399.1 / 87.5 and 301.2 /
  91.3; clk_fe passes (153.1 / 12.3 ps at SS in FUNC_LO). These targets,
  missed by three routed structures, are the only row of the open items.
* The project's other checks pass: scan shift 16 of 16 chains (13,281
  flops), four-state start in both starts, rate switch with zero delay
  (5.48 / 4.48 cycles) and with SDF at SS (5.78 / 5.59 to clk_hi, 5.24
  back) and FF (5.25 / 5.66, 4.30), SLVT 15.8%, utilization 55.8%.

The block is not signed off while the clock targets are open.
