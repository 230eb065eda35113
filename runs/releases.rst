========
Releases
========

Releases 1.0 to 1.5 were signed off by ``make signoff`` from a clean
checkout beside the specification's lock, with the stages up to their
database taken from the build cache. Release 1.6 was built by ``make -j2
signoff`` in a fresh clone beside the lock from an empty build folder, and
its sign-off ran as the parts of ``make signoff``, each by its own target.
None of them is signed off. The R09 and R10 records give each
sign-off item by item (R11's sections are in the R10 record).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - Verdict
     - Main misses
   * - 1.0
     - d390e84
     - R09 (``a8e58ff``) from its detailed route (``ECO_STAGE=0``); its
       closing ECO was not released, because the database had lost the
       detailed router's patch shapes and broke DRC over the die
     - not signed off, SIGNOFF FAIL with 24 passed, drc failed, slack,
       clocks and electrical open
     - hold at FF (8 endpoints, worst -2.3 ps), slew at SS on 82 pins,
       clock slew at TT 117.2 ps on 146 pins, one V1.S.2 marker at
       (105.73, 221.23) um, clock targets
   * - 1.1
     - c6a9ae9
     - R10 with its closing ECO (351 cells added, 3 resized)
     - not signed off, SIGNOFF FAIL with 24 passed, drc and clocks failed
       on their open-items rows alone, slack and electrical open
     - hold at FF (8 endpoints a mode, worst -6.9 ps), slew at SS on 20
       pins (16 of them clock-gate SE pins on one net), clock targets
   * - 1.2
     - e43cced
     - R11 with its first closing ECO (7,256 cells added, 6 resized, every
       net routed again)
     - not signed off, SIGNOFF FAIL with 25 passed, clocks failed, slack
       and electrical open
     - hold at FF (3 endpoints a mode, worst -7.5 ps), slew at SS on 29
       pins, clock slew at TT 65.1 ps on 4 pins, clock targets
   * - 1.3
     - 051f9a3
     - R11 with its second closing ECO (7,292 cells added, 57 resized, 893
       of 913 clock nets kept with their routes)
     - not signed off, SIGNOFF FAIL with 23 passed, routing, drc, clocks and
       electrical failed (the last two on their open-items rows alone),
       slack open
     - hold -1.9 ps on ``scan_in[1]`` in SHIFT at FF, 3 M6 spacing
       violations beside the kept trunk wire ``trunk_1_1_clk``, one V1.S.2
       marker at (77.33, 197.47) um, clock targets
   * - 1.4
     - d22f41f
     - R11 with its second closing ECO and the local ECO (4 hold buffers,
       11 nets routed again, every other wire kept)
     - not signed off, SIGNOFF FAIL with 25 passed, slack, drc and routing
       failed on their open-items rows alone
     - clock targets
   * - 1.5
     - 920950b
     - release 1.4's database and flow, with the open items reduced to the
       clock targets
     - not signed off, SIGNOFF PASS with 28 passed, ``make clock-check``
       failed
     - clock targets

   * - 1.6
     - c13e65f
     - R14, the RTL with the reset mend from an empty build folder, with its
       closing ECO (7,450 cells added, 76 resized, every net but 856 clock
       nets routed again) and its local ECO (5 hold buffers, 7 cells for
       slew, 29 nets routed again, every other wire kept)
     - not signed off, SIGNOFF PASS with 28 passed, ``make clock-check``
       failed
     - clock targets

The clock targets are 350 ps of insertion and 80 ps of skew. Release 1.5
has not been rebuilt from an empty build folder. A rebuild from a fresh clone
of ``9c6a988`` came apart from R11 after the detailed route, because its
stages ran at other thread counts, and stopped in the local ECO with 3
shorts.

Figures by release
==================

Sign-off figures, in ps unless marked. Releases 1.4 and 1.5 share one
database. Release 1.6 was built from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 1.4
     - 1.5
     - 1.6
   * - Stages taken from the build cache, up to
     - detailed route
     - closing ECO
     - closing ECO
     - closing ECO
     - local ECO
     - local ECO, final database and views
     - none
   * - Setup WNS, FUNC_HI at SS
     - met, figure not recorded
     - +31.3
     - +3.1
     - +14.5
     - +14.5
     - +14.5
     - +14.6
   * - Hold WNS at FF
     - -2.3
     - -6.9
     - -7.5
     - -1.9
     - +10.0
     - +10.0
     - +6.3
   * - Pins over the slew limit, SS / TT / FF
     - 82 / 14 / 27
     - 20 / 11 / 16
     - 29 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Clock slew at TT, worst
     - 117.2 (146 pins over 60)
     - within 60, worst not recorded
     - 65.1 (4 pins over 60)
     - 54.4
     - 54.4
     - 54.4
     - 56.3
   * - Judged DRC markers in the 185 windows run
     - 1 (V1.S.2)
     - 0
     - 0
     - 1 (V1.S.2)
     - 0
     - 0, and 0 in three further draws
     - 0
   * - Routing violations
     - 0
     - 0
     - 0
     - 3 (M6 spacing)
     - 0
     - 0
     - 0
   * - IR drop at SS, VDD / VSS (%)
     - 1.73 / 1.66
     - 1.73 / 1.66
     - 1.74 / 1.66
     - 1.74 / 1.66
     - 1.74 / 1.66
     - 1.74 / 1.66
     - 1.74 / 1.67
   * - Insertion / skew, FUNC_HI clk_hi at SS
     - 400.1 / 101.8
     - 410.3 / 113.3
     - 382.3 / 87.5
     - 381.9 / 85.9
     - 381.9 / 85.9
     - 381.9 / 85.9
     - 374.5 / 73.9
   * - Insertion / skew, FUNC_HI clk_hi at FF
     - 287.5 / 72.4
     - 309.2 / 96.8
     - 291.3 / 83.1
     - 291.1 / 82.6
     - 291.1 / 82.6
     - 291.1 / 82.6
     - 285.5 / 69.2
   * - Insertion / skew, FUNC_LO clk_sys at SS
     - 410.3 / 102.3
     - 420.1 / 113.8
     - 392.4 / 88.0
     - 392.8 / 86.5
     - 392.8 / 86.5
     - 392.8 / 86.5
     - 381.9 / 95.6
   * - Insertion / skew, FUNC_LO clk_sys at FF
     - 295.2 / 73.2
     - 316.6 / 97.6
     - 298.9 / 83.9
     - 299.4 / 83.8
     - 299.4 / 83.8
     - 299.4 / 83.8
     - 290.4 / 94.1
   * - Insertion / skew, SHIFT clk_scan at SS
     - 415.5 / 117.0
     - 426.0 / 135.9
     - 398.9 / 89.0
     - 399.1 / 87.5
     - 399.1 / 87.5
     - 399.1 / 87.5
     - 390.8 / 73.9
   * - Insertion / skew, SHIFT clk_scan at FF
     - 295.9 / 97.9
     - 318.5 / 122.7
     - 300.9 / 89.0
     - 301.2 / 91.3
     - 301.2 / 91.3
     - 301.2 / 91.3
     - 295.7 / 79.6
   * - Registers at SS, FUNC_HI, earliest to latest
     - 298.3 to 376.6
     - not recorded
     - 294.8 to 367.9
     - 296.0 to 365.0
     - 295.9 to 365.0
     - 295.9 to 365.0
     - 300.6 to 374.5
   * - Cells, taps and fillers aside
     - 115,667
     - 116,931
     - 123,891
     - 123,943
     - 123,947
     - 123,947
     - 125,931
   * - Hold buffers
     - 6,056
     - 6,910
     - 14,214
     - 14,229
     - 14,233
     - 14,233
     - 14,223
   * - SLVT share, utilization (%)
     - 16.8, 55.0
     - 16.9, 55.2
     - 15.8, 55.8
     - 15.8, 55.8
     - 15.8, 55.8
     - 15.8, 55.8
     - 15.7, 56.0

In release 1.0 FUNC_HI and FUNC_LO met both clock targets at FF. The latest
sink in FUNC_HI at SS is ``scan_lockup_15_0`` in releases 1.2 to 1.5, and
``u_demapper.u_stage2.pair_gap_q[364]`` in release 1.6, whose chains have
no lock-up latch.

Routed clocks of other databases
================================

``make clock-check`` on routed databases that were not released, insertion
/ skew at SS in ps.

.. list-table::
   :header-rows: 1

   * - Database
     - Commit
     - FUNC_HI clk_hi
     - FUNC_LO clk_sys
     - SHIFT clk_scan
     - Hold buffers
   * - R05, first structure
     - 7593aac
     - 586.6 / 169.9
     - 629.7 / 407.6
     - 584.1 / 378.0
     - 16,256
   * - R08, second structure, detailed route
     - 08e86ac
     - 663.5 / 263.8
     - 674.5 / 271.9
     - 678.8 / 309.7
     - 10,104
   * - R09 with its closing ECO (clock nets routed off their layers)
     - 39debe0
     - 406.7 / 109.0
     - 415.5 / 124.3
     - 421.4 / 119.9
     - not recorded
   * - R10, detailed route
     - cf6dc1c (tree stages)
     - 413.3 / 115.4
     - 424.4 / 116.0
     - 429.2 / 137.7
     - not recorded
   * - R11, detailed route
     - 59febb7
     - 382.4 / 85.3
     - 393.3 / 85.9
     - 399.2 / 87.0
     - 6,967 (5,566 after the trees, 1,402 at global route)
