======================================================
R08: second clock structure, placed, clocked, repaired
======================================================

R08 is the flow of commit ``753cf32`` run by make from an empty build folder
at twelve threads: the new clock pin stage (R07's finding, one gate per
source and a three-input OR), the fixed outline, the power grid of the R08
power grid record, then the second clock structure of the specification's
Clock tree section (an eight-tap H-tree of ``BUFx24`` on M6 and M7 under a
wide rule, gate copies and region buffers per band, leaves by the tree
builder, side and leaf balancing), repair with the trees, and global
routing. Detailed routing, extraction and sign-off were not reached in the
session.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Area with macros (um2)
     - Run time
   * - Synthesis
     - n/r
     - n/r
     - 43,661
     - 607 s
   * - Placement, repair
     - +19.1, ideal clocks
     - n/r
     - 45,790
     - 6,819 s repair, 86 s detailed placement
   * - Clock trees
     - -85.5
     - n/r
     - 46,210
     - 168 s
   * - Balancing
     - -91.2
     - n/r
     - 46,325
     - 770 s
   * - Repair with the trees
     - +26.6
     - +4.8
     - 46,933
     - 1,697 s

Electrical repair at placement took 1.9 hours, against 55 minutes in R03:
the nets from about 87,000 to 105,000 of the 105,406 in its list took
10 to 25 minutes per thousand, each repaired net recomputing the delays
behind it. The netlist and the repair script are as in R06 apart from the
tie cells and the port buffers; the cause was not looked into further.

Trees
=====

The tree stage reports 22 macro clock pins taken off the tree and hung on
their own buffers, 15 trunk nets with 8 taps, and 12 gate copies added to
the 85 datapath clock gates. Balancing delayed the output side with 9
buffers (209 to 400 ps, against 409 ps for the core) and the input side's
scan input with 11 (163 to 404 ps, against 416 ps), and padded 679 of 1,052
leaves with 1,105 buffers.

``flow/clock_skew.tcl`` on ``4_2_balance.odb``, clock wires estimated on M6
and M7, sign-off derates:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS insertion / skew (ps)
     - FF insertion / skew (ps)
     - Arrival quantiles at SS, 1% / 50% / 99% (ps)
   * - clk_hi, FUNC_HI
     - 517.8 / 116.9
     - 369.3 / 95.0
     - 406.1 / 427.8 / 452.8
   * - clk_sys, FUNC_HI (output side)
     - 458.7 / 63.1
     - 325.0 / 58.8
     -
   * - clk_fe, FUNC_HI and FUNC_LO (input side)
     - 153.3 / 7.3
     - 96.0 / 5.8
     -
   * - clk_sys, FUNC_LO
     - 529.3 / 133.7
     - 377.0 / 110.8
     - 417.2 / 439.3 / 464.3
   * - clk_scan, SHIFT
     - 538.4 / 174.6
     - 381.0 / 144.7
     - 403.4 / 445.4 / 471.3

Three things set these figures:

- The four latest sinks in every mode are the scan lock-up latches. They
  act on the falling edge, which is slower than the rising edge through
  the OR3 (52.6 against 31.8 ps) and the buffers, so it arrives about 60 ps
  after the rising edge at the same leaf. Without them, FUNC_HI's registers
  and macros span 400.9 to 457.8 ps (57 ps) and FUNC_LO's 395.6 to 469.3 ps
  (74 ps).
- In SHIFT the output side is about 80 ps early (363.8 ps). Its delay chain
  matches ``clk_sys`` in FUNC_LO, while ``clk_scan`` reaches the output mux
  without the AND and OR that it passes on its way to the core.
- Insertion is set by the slowest branch, because leaf balancing pads every
  early leaf up to it. The latest register's path, a deinterleaver macro:

  ::

     10.8   10.8 ^ clk_hi (in)
     17.9   28.7 ^ clk_hi_port_buffer94/Y (BUFx12f_ASAP7_75t_SL)
     15.9   44.6 ^ u_clock_control.u_hi_gate.u_cell/GCLK (ICGx4_ASAP7_75t_SL)
     31.8   76.5 ^ u_clock_control.u_core_or.u_cell/Y (OR3x4_ASAP7_75t_SL)
     44.6  121.1 ^ trunk/Y (BUFx24_ASAP7_75t_SL)
     67.1  188.2 ^ trunk_0/Y (BUFx24_ASAP7_75t_SL)
     42.3  230.5 ^ trunk_0_1/Y (BUFx24_ASAP7_75t_SL)
     41.1  271.6 ^ trunk_0_1_0/Y (BUFx24_ASAP7_75t_SL)     53 loads, 140 fF, 91 ps slew
     80.8  352.4 ^ region_5/Y (BUFx16f_ASAP7_75t_SL)
     25.4  377.8 ^ clkbuf_0_region_5_clk/Y (BUFx16f_ASAP7_75t_SL)
     40.1  418.0 ^ clkbuf_2_1_0_region_5_clk/Y (BUFx16f_ASAP7_75t_SL)
     ...   457.8 ^ u_backend.u_deinterleaver.g_macro[3].u_ram.u_macro/clk

  The tap of band 5 drives 53 loads (the region buffers and about 50 small
  gate copies), and its slow slew costs the region buffer 80.8 ps against
  35 ps elsewhere. Below the taps the tree spends about 185 ps.

``r08_repaired.png`` (``make layout-picture`` on ``4_3_repair.odb``, turned
a quarter clockwise, north to the right) shows the placed cells, the trunk
from the core centre with its taps and region buffers, the gate copies, the
delay buffers of leaf balancing, and the worst setup path of each mode at SS
with placement estimates. ``r08_repaired_paths.txt`` lists those paths: in
FUNC_HI (+26.6 ps) the registered step enable still reaches a deinterleaver
macro through seven buffers and an inverter, 474 um of wire from cell to cell, FUNC_LO has +553.5 ps
and SHIFT +2,904.7 ps.

Hold buffers
============

Repair with the trees found 4,042 hold endpoints and added 8,239 hold
buffers, against 16,256 in R05 at the end of its flow. Traced forward
through their chains on ``4_3_repair.odb``, 6,460 end at a scan flop's SI
pin (shift paths between neighbouring flops), 589 at macro inputs, about
1,830 at logic inputs and 63 at a flop's D pin. Global routing's repair
may add more.

Rate switch with delays
=======================

``tests/gate/switch_sdf.py`` was tried on ``4_3_repair.odb``: SDF and
netlist written by ``flow/write_sdf.tcl`` with placement estimates
(``SDF_SPEF=placement``, since no routed database existed), both switches of
the ``switch`` case simulated in Icarus at each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Switches to clk_hi / to clk_sys (clk_sys cycles, limit 8)
     - 5.72 and 5.53 / 4.18
     - 5.22 and 5.62 / 4.27
   * - Shortest high / low at the OR output (ps), minimum pulse width
     - 616 / 562, 181.6
     - 601 / 577, 191.2
   * - Shortest high / low at six leaf clock pins (ps)
     - 641 to 652 / 526 to 546
     - 614 to 626 / 552 to 564
   * - Tones in, bytes out
     - 1,024 of 1,024, 992 of 992
     - 1,024 of 1,024, 992 of 992

The check passed in 923 s for both corners. On the netlist with the two
gate enables swapped (``spoil_netlist.py enables_swapped``) it failed at
both corners, stalling after 546 of 1,024 tones, so
``switch_sdf_fails.sh`` passed (748 s).

On the routed block (``ECO_STAGE=0``, SDF from the extracted SPEF of each
corner) it passed again, in 1,097 s for both corners side by side:

.. list-table::
   :header-rows: 1

   * - Figure, routed
     - SS
     - FF
   * - Switches to clk_hi / to clk_sys (clk_sys cycles, limit 8)
     - 5.72 and 5.54 / 5.18
     - 5.22 and 5.44 / 4.27
   * - High / low at the OR output (ps), widest minimum of the pins behind it
     - 615 / 563, 416.4
     - 602 / 576, 470.9
   * - Shortest high / low at six leaf clock pins (ps)
     - 638 to 678 / 500 to 540
     - 615 to 654 / 524 to 563
   * - Tones in, bytes out
     - 1,024 of 1,024, 992 of 992
     - 1,024 of 1,024, 992 of 992

Its first try on the routed block stopped in ``flow/write_sdf.tcl``, which
took the 128 drivers without a load (unread macro outputs and the empty
band's tap) for missing parasitics. The writer now fails only on an
unannotated driver that has a load.

Global routing
==============

With every clock net held on M6 and M7 (``MIN_CLOCK_LAYER``), the router
found 2,515 clock nets and ran its extra iterations against overflow. After
each round of up to 100 iterations it took the wide rule off one more trunk
net, seven of the trunk's 15 nets in all, the root net last::

   [INFO GRT-0019] Found 2515 clock nets.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_0_1_0_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_0_1_1_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_1_0_0_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_0_0_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_1_0_1_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_1_1_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: trunk_clk
   [INFO GRT-0303] Global routing runtime = 03:54:10

The last round ended with no overflow on any layer (M6 5.5% used, M7 0.9%,
883,915 um of wire). The stage took 19,041 s at 12 threads, where R05's
took about 40 minutes, and it ran on past the end of its session. The
repair on the global routes then found:

.. list-table::
   :header-rows: 1

   * - Figure (flow SDC, FUNC_HI)
     - Before repair
     - After repair
   * - Setup WNS / TNS at SS
     - -79.0 ps / -3.69 ns
     - +4.9 ps / 0
   * - Hold WNS at FF
     - -67.5 ps (2,351 endpoints, scan SI the worst)
     - +10.0 ps
   * - Cells added by the repair
     - none
     - 136 slew buffers on 70 nets, 7 setup buffers, 1,865 hold buffers
   * - Area
     - 46,933 um2
     - 47,248 um2 (56%)

A probe of the same database with clock nets allowed on M4 to M7 had no
overflow at once, but put the trunk on M4 and M5. The leaf nets need not be
on M6 and M7, and only the trunk does. The router takes one layer range for
all the nets that timing sees as clock nets, and neither a signal type of
SIGNAL on the leaf nets, nor disabled timing arcs below the taps, nor a
clock sense that stops propagation at the taps changed its count of 2,515
(three probes on a copy of ``4_3_repair.odb``). In both R08 and R09 the
rule was first dropped on a net of many loads (a tap of 53, region nets of
12), where the wide, spaced wires and their vias meet the M6 and M7 straps,
which take 31% of those layers' tracks at a 2.7 um pitch. A next trunk
therefore needs its wires drawn on M6 and M7 before global routing, with
the other clock nets on M4 to M7, or the wide rule only on the trunk's upper
levels, whose few loads leave room around them.

Detailed routing
================

Detailed routing took 4,323 s at 12 threads and 21.9 GB. It started from
41,245 violations after the first pass (12,456 of them end-of-line keep-outs
on M2) and cleared them in seven passes (5,017, 3,576, 281, 32, 7, 7, 0).
No antenna violation was found, so no repair pass ran. The routed block has
708,394 um of wire and 1,288,345 vias.

The wire report of the routed database (``flow/clock_wires.py``) shows where
the trunk went. Every trunk net still carries the wide rule in the
database, but the root net runs 325.6 um on M5, and so do the next level's
south net (162.5 um) and two of the level below. The router put the vertical
runs of the nets it had taken the rule off, and one more, on M5 instead of
M7. One tap net (``trunk_1_1_1_clk``) drives no load, because its band, the
northmost of the eight, holds no register and no clock gate. The 2,501 other clock nets have 11.0 mm of wire on M2 and
16.6 mm on M3 against 5.9 mm on M6 and M7.

Closing ECO
===========

The ECO stage's first sessions extracted the routed block and timed every
mode at both corners with the sign-off SDCs (``5_3_eco_fixes`` log):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold endpoints failing
   * - FUNC_HI, SS / FF
     - +16.2 / +348.2
     - -76.9 / -108.5
     - 7 / 1,462
   * - FUNC_LO, SS / FF
     - +509.6 / +580.1
     - -77.8 / -109.2
     - 7 / 1,465
   * - SHIFT, SS / FF
     - +2,454.3 / +3,379.3
     - -83.2 / -112.0
     - 7 / 1,485

Repair at global routing had ended at +10.0 ps of hold with estimated
wires, so the misses come from the difference between the estimates, which
put every clock wire on M6 and M7, and the routed clock nets (see Detailed
routing). The change list holds 5,076 hold buffers, 10 slew buffers on 12
nets and one resized cell. Timed with the changed nets estimated, it leaves
24 hold misses at FF of up to -41.5 ps, all at the pins of one RS codeword
buffer macro (``u_backend.u_rs_decoder.u_buffer.g_macro[1]``)::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That macro's clock arrives at 457 ps at FF and the registers that write it
at 261 ps. Of the difference, 168 ps lies at the region buffer
``region_5``, most of it on the tap net ``trunk_0_1_0_clk`` (53 loads,
158 fF, 115 of its 168 um on M2 to M5). Setup into the same pins from the
registers behind ``region_5`` has 59.6 ps at SS, less than the hold buffers
would cost there.

The change list could not be applied. After legalization (5,086 cells
moved, at most 22.4 um), the changed nets (9,932 with the moved cells' nets)
go through ``global_route -end_incremental`` and then the detailed router.
Six tries were made:

.. list-table::
   :header-rows: 1

   * - Try
     - Threads
     - How it ended
   * - Default congestion passes
     - 12
     - stopped after 26 min in the incremental global route
   * - 10 passes, congestion allowed, wide rule off the trunk nets
     - 12
     - the incremental global route ended with congestion left; stopped
       after 80 min in the detailed router's first pass (21,927
       violations at half of it)
   * - No passes, congestion allowed (probe)
     - 12
     - stopped after 7 min in the incremental global route
   * - The same with no layer adjustment (probe)
     - 12
     - stopped after 13 min
   * - The same with clock nets on M2 to M7 (probe)
     - 12
     - stopped after 6 min
   * - As the second, whole stage
     - 8
     - incremental global route in about 50 min; the detailed route
       stopped in its second pass on a pin without access point, and again
       in its second pass after the net's wires had been removed and the
       route restarted; stopped after 3 h 9 min to free memory for R09's
       detailed route

The probes were stopped too early to show that the incremental route ends:
it runs about 50 minutes in ``FastRouteCore::mazeRouteMSMD`` and prints
nothing meanwhile. The stops of the sixth try were::

   [ERROR DRT-1231] Pin u_output_fifo.u_fifo.store\[7\]\[21\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_output_fifo.u_fifo.store\[4\]\[24\]$_DFF_P_/SI does not have access point

Both are scan inputs of the output FIFO, whose paths from ``scan_in`` carry
most of the change list's hold buffers. After such a stop the stage removes
the net's wires and routes again, and the detailed router then routes every
net again from its guides (37,255 violations after the first pass), about
an hour a time at 8 threads. Pin access itself had found an access point on
every pin (``#stdCellPinNoAp = 0``). With no ``5_3_eco.odb``, the routed
block was measured and signed off straight from the detailed route
(``ECO_STAGE=0``), which is not a release.

Routed and extracted
====================

``make clock-check`` on the routed block (``ECO_STAGE=0``, SPEF per corner
from the views) with the sign-off derates:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - SS insertion / skew (ps)
     - FF insertion / skew (ps)
     - SS arrivals at 1%, 50%, 95%, 99% (ps)
     - Tree stage, SS (ps)
   * - clk_hi, FUNC_HI
     - 663.5 / 263.8
     - 534.4 / 256.0
     - 407.2, 439.1, 561.7, 569.7
     - 517.8 / 116.9
   * - clk_sys, FUNC_LO
     - 674.5 / 271.9
     - 542.7 / 267.9
     - 416.3, 449.2, 571.9, 579.9
     - 529.3 / 133.7
   * - clk_scan, SHIFT
     - 678.8 / 309.7
     - 542.9 / 298.6
     - 398.1, 451.0, 574.7, 583.3
     - 538.4 / 174.6
   * - clk_sys, FUNC_HI (output side)
     - 439.4 / 36.8
     - 309.0 / 34.1
     - 402.5, 406.8, 410.4, 439.4
     - 458.7 / 63.1
   * - clk_fe
     - 152.6 / 10.5
     - 97.2 / 9.3
     - 142.6, 148.4, 151.4, 152.2
     - 153.3 / 7.3

Most registers arrive as estimated (median 439 ps against the tree stage's
458 ps latest), but about 5% of them, the registers behind ``region_5``,
arrive 120 to 150 ps later, and the lock-up latch ``scan_lockup_15_0`` is
latest in every mode. The late path (a register of the RS decoder's output
stage behind ``region_5``, SS, late derate):

.. list-table::
   :header-rows: 1

   * - Part
     - Cell
     - Arrival (ps)
     - Delay (ps)
   * - Pin stage to the core OR
     - BUFx12f, ICGx4, OR3x4
     - 71.1
     - 71.1
   * - Trunk root
     - BUFx24
     - 110.0
     - 38.9
   * - Level 1, behind the root net on M5 (326 um)
     - BUFx24
     - 203.4
     - 93.3
   * - Level 2
     - BUFx24
     - 244.9
     - 41.5
   * - Tap
     - BUFx24
     - 279.8
     - 34.9
   * - Region buffer, behind the tap net on M2 to M6 (53 loads, 158 fF)
     - BUFx16f
     - 449.0
     - 169.2
   * - Leaf tree, three levels
     - BUFx16f
     - 560.3
     - 111.3

The two wire-heavy stages, the root net on M5 and the tap net of
``trunk_0_1_0``, cost 262 ps where the tree stage's estimate on M6 and M7
gave them about 148 ps (R08 tree stage, latest path). Both are nets whose
wide rule global routing dropped. The structure therefore misses its targets
by wider margins routed than at the tree stage, and more than R05 did
(586.6 / 169.9 ps in FUNC_HI at SS), because the routed trunk is not the
trunk that was built.

Sign-off of the routed block
============================

``make -j3 THREADS=4 ECO_STAGE=0 signoff`` from a clean checkout of
``08e86ac`` (stages up to the detailed route from the build cache),
started at 06:26. By 08:20 sign-off had reported:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - design, bench, size, structure, coverage, mutants, equiv, gatesim
     - pass
   * - rtl
     - 7 of 8; the failing item was the open-items row itself, since
       nothing failed under it; 33 registers of the Chien-Forney stage rest
       on 20,000 random cycles, which sign-off gives as a note
   * - drc, lvs, power, placement
     - pass
   * - electrical
     - 10 of 19; every slew item fails (102 pins at SS, 36 at TT, 39 at FF)
   * - slack
     - 50 of 60; every setup item passes, every hold item fails, and output
       hold of ``dfr_data`` in SHIFT at FF (-4.0 ps, 7 ports)
   * - parasitics, corners
     - pass
   * - ir, clocks, crossings and the rest
     - still running at the end of the session, and stopped with it

The one rtl item that failed was sign-off's reading of the open-items list,
whose row for rtl covered no failure::

   fail pending/*: nothing fails under the pending row hillerod_sdm:rtl: remove the row
   note: not a full proof: 33 of 41729 compare points rest on 20000 random cycles

The row has been removed, so rtl passes as it stands, with the note. The
first version of this record and of the open-items list had read the item
as a failure of the proof.

Three checks that the run had not finished were run again on the same
database with ``signoff run --only`` (database copied to a checkout of its
own):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - VDD 1.74% (11.0 mV, at the stage-1 survivor register file), VSS
       1.67% (10.5 mV), against 2.5%; the failing item was again the
       open-items row, which has been removed
   * - crossings
     - failed on two crossings of the clock control that the configuration
       did not list: ``sys_enable`` (clk_sys) into the core clock's enable
       synchronizer ``u_enable_sync`` and into the clk_hi chain's first
       flop ``hi_chain``, both added with R08's clock structure. Both are
       levels behind two flops; with a ``[[crossing]]`` entry each, all 17
       items pass
   * - clocks
     - 17 of 24 items: clock slew at TT up to 117 ps against 60 on 27 of
       13,355 clock pins in every mode (worst
       ``u_core_reset_out.u_sync.first``); port skew of clk_hi 93 / 97 /
       104 ps at SS / TT / FF against 59 ps on 7 of 16 port registers, and
       of clk_sys in FUNC_LO at FF 103.8 against 100 ps. The latest port
       register, ``u_backend.u_rs_decoder.u_output.queue_data[1][1]``, is
       clocked about 95 ps after the mean, behind the tap net of band 5
   * - grid
     - 7 of 7 items pass

Its timing reports give setup met in every mode and corner (FUNC_HI +16.2
ps at SS) and the hold misses that the ECO had measured: 7 endpoints at SS,
117 at TT and 1,462 to 1,473 at FF, worst -114.8 ps from ``scan_in[15]``
in SHIFT at FF. In FUNC_HI at FF, 877 of them are scan SI pins and 435 D
pins behind registers, 141 pins of three macros (two deinterleaver RAMs and
one RS codeword buffer) and 9 paths from ports. 102 pins break the 0.32 ns
slew limit at SS, 33 of them clock pins of gate copies on the tap net of
band 5.

The project's own checks on the routed netlist (rerun at ``f78d627`` after
the model and SDF fixes): scan shift 16 of 16 chains (13,281 flops),
four-state start pass, rate switch with zero delay pass (5.48 / 4.48
cycles), rate switch with SDF pass (above), SLVT 17.3% and utilization
55.7%, clock check fails (above).

Not run
=======

The closing ECO was not applied (see Closing ECO), so the sign-off ran on
the detailed route with the hold misses above. The hand-off views and the
integration notes' figure tables were written for that database only inside
the sign-off run and were not regenerated into the repository, because it is
not a release. The fails test of the SDF check was not run again on the
routed block.
