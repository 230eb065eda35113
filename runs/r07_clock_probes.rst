===========================================================
R07: clock-tree probes on R05's placement, tree stage only
===========================================================

Two changes to the tree were tried on R05's placed database
(``3_4_placed.odb``), each through the ``cts`` stage alone, and measured with
``flow/clock_skew.tcl`` on ``4_1_cts.odb`` at SS with parasitics estimated
from placement. Neither went on to repair or routing, and neither is in the
flow.

- R07a: the trunk, root and leaf buffers in SLVT (``BUFx24``, ``BUFx16f``,
  ``BUFx8``, ``BUFx12f`` of the ``_SL`` flavour) in place of LVT.
- R07b: R07a, and a ``BUFx12f`` SLVT buffer placed at each of the 22 macro
  clock pins, between the pin and the register leaf it hangs on. In R07a the
  latest sink was the clock pin of tone-table macro 0, with 313 ps of slew
  and 126 ps in the leaf wire alone::

     9  103.6   41.7   24.2 1579.7 ^ clkbuf_3_6__f_trunk_upper_lower_upper_clk4069/Y (BUFx16f_ASAP7_75t_SL)
               313.2  126.4 1706.1 ^ u_tone_table.g_macro[0].u_ram.u_macro/clk (fakeram7_2048x39)

.. list-table::
   :header-rows: 1

   * - At SS, ps
     - R05 tree (R04c)
     - R07a
     - R07b
   * - FUNC_HI clk_hi insertion / skew
     - 651.7 / 187.8
     - 600.9 / 177.4
     - 591.1 / 167.6
   * - FUNC_HI clk_sys (output side) insertion / skew
     - 333.3 / 49.5
     - 319.0 / 49.1
     - 319.0 / 49.1
   * - FUNC_HI clk_fe (input side) insertion / skew
     - 180.3 / 5.5
     - 163.3 / 5.3
     - 163.3 / 5.3
   * - SHIFT clk_scan insertion / skew
     - 685.3 / 425.2
     - 634.6 / 391.2
     - 624.8 / 381.3

Both help a little and neither comes near the targets of 350 ps and 80 ps.
In R07b the latest sink is a deinterleaver register at 591.1 ps and the
earliest a tone-table capture register at 423.5 ps. Of the 591 ps, 151 ps
are spent at the pins (gate, OR and mux, all x2 cells), about 235 ps in the
trunk, whose first level drives 160 um of wire, and the rest in the leaf
trees. The targets need a different trunk, not faster cells: fewer and
shorter trunk levels on M6 and M7 with wide wires, and stronger pin cells.
In SHIFT the skew is the gap between the input side tree (about 240 ps) and
the core tree, which the balancing stage closes only by delaying the sides.
