=====================================================
R08: power grid for the register-file column
=====================================================

The block is fed only where the chip's M8 straps cross its own M7 straps:
180 points a net, 43.2 um apart along every M7 strap of that net, as listed
under ``[power]`` in the sign-off configuration. R05's sign-off read a static
drop at SS of 5.18% on VDD and 3.81% on VSS against 2.5%, both at the
register files in the east column::

   drop/VDD  5.1805 % (at most 2.5), 32.6 mV at u_demapper.u_stage1.u_first_survivors.u_macro (126.544, 382.56)
   drop/VSS  3.8073 % (at most 2.5), 24 mV at u_demapper.u_window.g_macro[0].u_regfile.u_macro (126.544, 313.968)

Cause
=====

Of the 113.6 mW that sign-off computes at SS on the workload, the macros
draw three quarters. The six register files draw 5.7 mW each (4.7 mW from
their Liberty and the assumed 1.0 mW), 54 mA a net in a column of 8.4 by
187 um at the east edge (x 122.4 to 130.7, y 237 to 425). That is about 25
W/mm2, against 0.5 W/mm2 for the logic.

.. list-table::
   :header-rows: 1

   * - Group (R05, SS)
     - mW
   * - Macros: 8 fakeram7_2048x39 / 2 fakeram7_256x32 / 6 register files
     - 84.2: 43.3 / 6.8 / 34.1
   * - Logic (combinational)
     - 13.8
   * - Registers (sequential)
     - 9.1
   * - Clock network
     - 6.5
   * - Total
     - 113.6

With M7 every 10.8 um, one strap of each net runs over the column, along its
west edge (VDD at x 122.52, VSS at 121.88), and the 0.288 um M6 straps take
the current from it into the macros. On the worst VDD path, the 0.544 um M7
strap (0.74 ohm/um) carries 2.7 mA over the 10 um from the feed point at
y 400.68 to the top of the macro and loses 21.3 mV there. M6 loses another
8.3 mV on the 3.7 um into the macro, and the macro grid (M5, V4 and the M4
pins) about 3 mV. The vias add little. A probe of R05's grid with one layer
at a time made nearly ideal gave these VDD figures:

.. list-table::
   :header-rows: 1

   * - Ideal layer
     - none
     - M7
     - M6
     - M6, V6, M7
     - M5
     - V4, M4
     - V5
     - V6
   * - VDD drop, %
     - 5.18
     - 1.95
     - 1.44
     - 0.86
     - 3.92
     - 4.22
     - 5.08
     - 5.14

West of x 98 um the drop stays under 1.2% on both nets, so the miss is the
spread of the column's current from a few feed points through M6 and M7.

Fix
===

``flow/pdn.tcl`` now places M6 and M7 straps of 0.544 um every 2.7 um, in
place of 0.288 um every 5.4 um on M6 and 0.544 um every 10.8 um on M7, and
widens the macro grid's M5 straps from 0.12 to 0.312 um. The width 0.544 um
is the widest in the kit's width table for M6 and M7, and the deck's limit
is 0.64 um. The block may not use M8 or M9 (the top supply layer is M7 in
the specification's limits), so more copper has to come on M6 and M7. The
M7 offset is unchanged, so each strap of R05 is still there and every feed
point of the list lies on a strap of its own net (180 of 180 on each net,
checked on the new grid). The sign-off configuration needs no change. V6
keeps the cut pitch of 0.078 um (46 nm between cuts, the deck wants 45). The
V5 and V4 arrays have 34 nm between cuts, the deck wants 33.

Each change was built by ``pdngen`` on R05's ``4_3_repair.odb`` with its grid
removed, and measured with ``analyze_power_grid`` at R05's instance power
(sign-off's ``power/instances.tsv`` with the assumed macro power), the 180
feed points a net and the kit's resistances. R05's own grid gave 5.18% and
3.80% that way.

.. list-table::
   :header-rows: 1

   * - Grid (probe on R05's placement)
     - VDD, %
     - VSS, %
   * - R05
     - 5.18
     - 3.80
   * - M7 every 5.4 um
     - 4.12
     - 3.51
   * - M6 at 0.544 um
     - 4.12
     - 3.02
   * - both
     - 3.33
     - 2.82
   * - both, macro M5 at 0.312 um
     - 2.89
     - 2.40
   * - M6 every 2.7 um, M7 every 5.4 um, macro M5 at 0.312 um
     - 2.06
     - 1.76
   * - M6 and M7 every 2.7 um, macro M5 at 0.312 um (R08)
     - 1.71
     - 1.61

Sign-off's own ``ir`` check was then run on R05's routed ``6_final.odb``
with its grid rebuilt by the new ``flow/pdn.tcl`` (``signoff run --only ir``
on a copy of the configuration that names that database). It computed the
power afresh, 112 mW against 113.6, and passed::

   PASS  ir           2 of 2 items passed, 1036 s
   drop/VDD  1.7049 % (at most 2.5), 10.7 mV at u_demapper.u_stage1.u_first_survivors.u_macro (126.544, 382.56)
   drop/VSS  1.61 % (at most 2.5), 10.1 mV at u_demapper.u_stage2.u_second_survivors.u_macro (126.544, 279.312)

.. list-table::
   :header-rows: 1

   * - Sign-off ir at SS
     - R05
     - R05 with the R08 grid
   * - VDD drop
     - 5.18% (32.6 mV)
     - 1.70% (10.7 mV)
   * - VSS drop
     - 3.81% (24.0 mV)
     - 1.61% (10.1 mV)
   * - Worst place
     - register-file column, x 126.5
     - same column, x 126.5
   * - Worst drop beside the column (x 98 to 114), VDD / VSS
     - 2.33% / 2.14%
     - 1.00% / 1.02%

The grid costs M6 and M7 tracks, which R05 hardly used. A global route of
R05's ``4_3_repair.odb`` with the new grid, with the flow's layers and
adjustment, is as clean as R05's:

.. list-table::
   :header-rows: 1

   * - Global route of 4_3_repair.odb
     - R05 grid
     - R08 grid
   * - Overflow
     - 0
     - 0
   * - M2 / M3 / M4 usage, %
     - 24.24 / 30.19 / 5.85
     - 24.21 / 30.04 / 6.03
   * - M5 / M6 / M7 usage, %
     - 4.59 / 3.17 / 0.11
     - 5.18 / 4.84 / 0.16
   * - M6 / M7 resources after derating
     - 1,391,220 / 1,412,758
     - 896,936 / 910,900
   * - Wire length, um
     - 872,561
     - 877,265

Sign-off's ``drc`` check passed on R05's ``4_3_repair.odb`` with the new grid,
streamed by ``flow/gds.py`` without signal wires: no judged marker in the 185
windows that the deck drew. The markers of the stock rules, which are not
judged, rose from 68,953 on R05's routed layout to 371,974, nearly all of them
``V6.M7.AUX.2``, ``V5.M6.AUX.2`` and ``V4.M5.AUX.2`` on the added via arrays.

Power that serves nothing
=========================

The netlist was not changed here. Of R05's 16,256 hold buffers (all
``BUFx2``, 0.94 mW), about 7,900 lie on scan shift paths, from a flop's
output to the next flop's ``SI``, in chains of up to 25 buffers. They are
there for the scan clock's skew (378 ps at SS), and they switch in the
functional modes too, since ``SI`` follows the previous flop. The other 8,500
or so sit on functional paths, against a skew of 150 to 170 ps. The clock
network is 1,228 ``BUFx16f`` (6.3 mW), and repair added 4,051 more buffers
(2.4 mW). A tree that meets its skew target would need far fewer hold
buffers. Note that a clock trunk on M6 and M7 now shares those layers with
the grid, which leaves 1.5 um free between strap pairs.

Not checked
===========

Detailed routing and LVS with the new grid were not run, and neither was the
routed sign-off of a run built with it. DRC saw the grid without signal
wires. The drop figures use R05's placement and power. Current density was
not judged. The feed list was left as it is. Generated again on the new grid
by ``flow/power_sources.py``, it would have a point on every M7 strap, 720 a
net, and the probe then reads 1.11% and 0.89%. The figures above do not
count on that.
