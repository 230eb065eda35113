===================================================
R09: third clock structure, probe at the tree stage
===================================================

R09 is a third clock structure for the core, built on R08's placement
(``3_4_placed.odb``) through the ``cts``, ``balance`` and ``cts_repair`` stages, in a build
folder of its own. Its tree script is kept as
``r09_cts.tcl``. It is not in the flow. The pin stage, the side trees and the
balancing stage are those of R08.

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

Not checked
===========

Global routing of R09, which has 869 clock nets, also ran extra iterations
against overflow and took the wide rule off two region nets of 12 loads
each::

   [INFO GRT-0019] Found 869 clock nets.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: region_2_1_1_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: region_3_0_0_clk

It had not ended when the session's records were written. The wide-wire rule, detailed routing and extraction
were not run on R09. The lock-up latches' falling edge is slowed by the pin
stage's OR (about 20 ps more than the rising edge) and was left as it is.
