=======================================================
R05: first full pass, routed, GDS and the whole sign-off
=======================================================

R05 is ``make signoff`` run at eight threads from an empty build folder, on
the flow of commit ``7593aac`` with the RTL of the freeze (``ccfe1b2``): the
R04c clock tree, balancing off, repair after the tree, global and detailed
routing on M2 to M7, fill, GDS, the hand-off views, then ``signoff run`` and
the project's own checks. The stages took 4.3 hours, of which detailed
routing took 2.2 and repair at placement 0.8.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage, FUNC_HI flow SDC
     - WNS at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Area with macros (um2)
   * - After the tree, before repair
     - -83.0
     - -5.33
     - -477.7
     - 45,913
   * - After repair and legalization
     - -18.6
     - -0.07
     - -9.2
     - 47,021
   * - Global route, before repair
     - -73.2
     - -4.73
     - -13.4
     - 47,021
   * - Global route, after repair
     - +3.3
     - 0
     - +10.0
     - 47,134

Global routing had no overflow (M2 24%, M3 30%, M4 to M7 under 6%).
Detailed routing reached zero violations in its eighth iteration::

   [INFO DRT-0199]   Number of violations = 31608.
   [INFO DRT-0199]   Number of violations = 4105.
   [INFO DRT-0199]   Number of violations = 2710.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
========

Setup is met in every mode at SS, TT and FF. The worst slack is +21.5 ps
in FUNC_HI at SS, from the input FIFO's read pointer into the parser; at SS
FUNC_LO has +290.2 ps and SHIFT +2,211 ps. Register-to-register hold is met (+9.6 ps at FF). The worst paths
of each mode stand in ``r05_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, equiv,
       crossings, gatesim
     - pass (bench 18 of 18, gatesim 24 of 24, crossings 15 of 15,
       mutants 26 of 30 and 19 of 20)
   * - drc, lvs, antenna, grid, placement, power, parasitics, corners
     - pass. The deck ran on 185 of the die's 924 windows; LVS traced metal
       and vias to the cells' pins, since the kit has no LVS deck.
   * - rtl
     - miss: 875 of 12,899 registers paired with the wrong RTL register (R06)
   * - slack
     - miss: hold of ``scan_in`` to the first scan flop of 10 to 13 chains,
       -40 to -68 ps in every mode and corner; output hold of ``feq_ready``
       from ``u_in_reset.u_sync.q`` in SHIFT, -92 to -108 ps
   * - ir, at SS
     - miss: VDD 5.18%, VSS 3.81%, against 2.5%
   * - electrical
     - miss: 0.61 ns of slew at the SE pins of the clock-control gates;
       19 ports meet logic with no buffer between
   * - clocks
     - miss: clock slew up to 285 ps at TT on 29 to 31 register clock pins;
       port skew over its bar for clk_hi (60.5 against 59.0 ps) and clk_sys
       in FUNC_LO; the mux chain flops have no tree, by design

::

   FAIL  ir           drop/VDD: 5.1805 % (at most 2.5), 32.6 mV at
                      u_demapper.u_stage1.u_first_survivors.u_macro (126.544, 382.56)
   FAIL  slack        hold/FUNC_HI/SS: -0.055984 ns (at least 0), scan_in[1] to
                      u_backend.u_rs_decoder.u_berlekamp.location[0][1]$_DFF_P_/SI;
                      10 of 27825 endpoints miss, by 0.237 ns in all

The run's verdict was ``SIGNOFF FAIL``. Fifteen checks that passed failed
only because ``signoff/pending`` still held rows for them from before the
routed database existed; those rows were removed after the run, so that every
remaining failure is a listed miss. The run has not been repeated with the
new list::

   SIGNOFF FAIL hillerod_sdm (not signed off): 10 passed; failed: placement, macros, grid,
     routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions,
     goals, record; open: rtl, ir, slack, clocks, electrical

The clock tree was measured on the routed database with the extracted
parasitics of each corner (``make clock-check``).

.. list-table::
   :header-rows: 1

   * - FUNC_HI
     - Insertion (ps)
     - Skew (ps)
   * - clk_hi at SS / FF
     - 586.6 / 394.0
     - 169.9 / 147.1
   * - clk_sys (output side) at SS / FF
     - 251.5 / 160.0
     - 29.5 / 28.4
   * - clk_fe (input side) at SS / FF
     - 161.5 / 94.5
     - 8.2 / 7.8

Diagnosis
=========

These misses are not yet diagnosed beyond what the reports show. The scan
input paths run from the ports into the first flop of each chain. The flow
SDC gives the scan inputs a minimum input delay of 0 against clk_scan, and
the flow repaired hold to +10 ps with it, so the sign-off SDCs' port budgets
are the first place to compare. The ``feq_ready`` output comes from a reset
synchronizer on the input side, whose tree in SHIFT is about 400 ps shorter
than the core's (R07). The IR drop is highest at the register-file macros on
the east edge of the core.

Not run or not judged
=====================

The DRC deck ran on a sample of windows, and 68,953 markers in 15 rules that
stock blocks break too were not judged. The macros are black boxes with no
layout, and their power is only what their Liberty gives, so the power and
IR figures are estimates.
