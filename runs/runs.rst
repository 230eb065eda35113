==========
Run table
==========

One row per flow run. Slack figures are the flow's own estimates (no
extracted parasitics) at SS for setup and FF for hold, in the FUNC_HI flow
SDC, unless a row names sign-off; "n/r" marks a figure that the run did not
reach.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - before af72f14
     - synthesis; placement stopped
     - 221,400
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 54,364 with macros
     - ``r01_first_synthesis.rst``
   * - R02
     - ccfe1b2
     - global placement, scan stitched
     - 112,544
     - -178,945 (unrepaired)
     - -2,055,488
     - -16.7
     - n/r
     - n/r
     - 44,535 with macros
     - ``r02_global_place.rst``
   * - R03
     - ccfe1b2
     - repair and detailed placement
     - 106,470 placed, taps aside
     - +22.0
     - 0
     - -10.4 (before hold repair)
     - n/r
     - n/r
     - 45,512 with macros
     - ``r03_placed.rst``
   * - R04a
     - ccfe1b2
     - clock tree, tree builder alone; stopped
     - n/r
     - -14,478
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r04_clock_tree.rst``
   * - R04b
     - ccfe1b2
     - clock tree, own trunk, all gates on taps
     - n/r
     - -94.1
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r04_clock_tree.rst``
   * - R04c
     - ccfe1b2
     - clock tree, large gates on the trunk root
     - 107,697 placed, taps aside
     - -83.0
     - -5,332.5
     - -477.7 (before hold repair)
     - n/r
     - n/r
     - 45,913 with macros
     - ``r04_clock_tree.rst``
   * - R04d
     - ccfe1b2
     - R04c balanced, then repair; stopped
     - n/r
     - -13.6
     - -73.7
     - -491.2
     - n/r
     - n/r
     - 47,510 with macros
     - ``r04_clock_tree.rst``
   * - R05
     - ccfe1b2
     - routed, GDS, views, whole sign-off
     - 110,490 synthesized
     - +3.3 (global route); +21.5 sign-off
     - 0
     - +10.0 (global route); scan_in ports -68 sign-off
     - 0
     - 0 (router); deck pass
     - 47,134 with macros
     - ``r05_first_pass.rst``
   * - R06
     - ccfe1b2
     - synthesis and floorplan, register names
     - 116,601 synthesized
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 44,097 without macros
     - ``r06_register_names.rst``
   * - R07a, R07b
     - ccfe1b2
     - clock tree only, on R05's placement
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r07_clock_probes.rst``
   * - R08
     - b22d96a
     - second clock structure routed; ECO change list not applied; sign-off on the detailed route
     - 123,359 routed, taps and fillers aside
     - +4.9 at global route; +16.2 extracted (sign-off SDC)
     - 0
     - +10.0 at global route; -108.5 extracted at FF (sign-off SDC, 1,462 endpoints)
     - 0 at the end, after the wide rule was dropped on seven trunk nets
     - 0
     - 47,248 with macros
     - ``r08_clock_tree.rst``, ``r08_power_grid.rst``
   * - R09
     - b22d96a
     - third clock structure on R08's placement, routed; closing ECO applied and not kept (DRC broken); signed off from the detailed route as release 1.0 at d390e84, not signed off
     - 115,667 routed, taps and fillers aside
     - +20.1 at global route; +29.4 extracted (sign-off SDC); sign-off: met in every mode and corner
     - 0
     - +10.0 at global route; -2.9 extracted at FF (sign-off SDC, 13 endpoints in three modes); sign-off: -2.3 at FF, 8 endpoints in three modes
     - 0, with the wide rule off in global routing
     - 0 by the router; sign-off: one V1.S.2 marker
     - 46,646 with macros
     - ``r09_clock_tree.rst``
   * - R10
     - b22d96a
     - R09's structure with the clock-slew fixes of the tree stages (gate copies of at most 40 sinks, balancing chains ending in a leaf buffer, synchronizer first flops beside their second); routed, closing ECO applied (351 cells added, 3 resized, full route clean) and signed off as release 1.1 at c6a9ae9, not signed off
     - 116,931 with the ECO, taps and fillers aside
     - +11.9 at global route; +26.4 extracted (sign-off SDC); +31.3 after the ECO; sign-off: met in every mode and corner
     - 0
     - +10.0 at global route; -20.9 extracted at FF (sign-off SDC, 10 endpoints); sign-off after the ECO: -6.9 at FF, 8 endpoints in each mode
     - 0
     - 0 by the router (3,702 s at 10 threads), 0 after the ECO (3,184 s); sign-off: clean
     - 46,758 with macros
     - ``r10_clock_slew.rst``
   * - R11
     - b22d96a
     - R10 with lock-up latches moved up their branches and the output side matched in SHIFT at the balancing stage; routed (first detailed route ended by the out-of-memory killer, the second clean in 2,623 s at 14 threads); routed clock 382.4 / 85.3 ps in FUNC_HI at SS; closing ECO at e43cced (slew drivers sized up, hold to 20 ps: 7,256 cells added, 6 resized, full route clean) and signed off as release 1.2, not signed off (382.3 / 87.5 ps); the same change list with the clock routes kept (d0a78d9) ends at -6.2 ps hold at FF by the ECO report, not signed off; second closing ECO at 051f9a3 (slew margin, long-net buffers, scan_in hold margin, clock routes kept but the one slow clock net: 7,292 cells added, 57 resized) signed off as release 1.3, not signed off (381.9 / 85.9 ps); local ECO on that database at d22f41f (4 hold buffers, the three nets beside the kept trunk and the clock net at the V1.S.2 marker routed again, every other wire kept) signed off as release 1.4; the same database with the clock targets as the only open item signed off as release 1.5 at 920950b: SIGNOFF PASS from the signoff command, make clock-check failing on the 350 / 80 ps targets (381.9 / 85.9 ps), so not signed off
     - 123,891 with the first ECO, 123,943 with the second, taps and fillers aside
     - +20.3 at global route; +13.1 extracted (sign-off SDC); sign-off after the first ECO: +3.1, after the second +14.5 and after the local ECO +14.5, met in every mode and corner
     - 0
     - +10.0 at global route; -19.0 extracted at FF (sign-off SDC, 9 endpoints); sign-off after the first ECO: -7.5 at FF, 3 endpoints in each mode; after the second: -1.9 at FF, one endpoint in SHIFT; after the local ECO: +10.0 at FF, met in every mode and corner
     - 0
     - 0 by the router, 0 after the first ECO (3,052 s at 12 threads), the second (3,110 s) and the local ECO (3,482 s at 8 threads); sign-off: clean after the first; after the second one V1.S.2 marker and 3 M6 spacing violations beside a kept trunk wire; after the local ECO clean, in release 1.5 too, and in three further draws of the DRC windows (seeds 1 to 3)
     - 46,847 with macros
     - ``r10_clock_slew.rst`` (R11 sections)
   * - R12
     - b22d96a
     - tree stage only: a fourth clock structure tried in fourteen settings (nine measured to the end) on R11's placement without the lock-up latches, each measured in every mode at SS and FF with placement parasitics; none met 340 / 60 ps (best 359.8 to 363.7 ps and 55.6 ps at SS, 68.0 ps skew in SHIFT at FF), so none was routed; R11's tree without latches gives 365.4 / 380.8 / 386.9 ps in FUNC_HI, FUNC_LO and SHIFT at SS
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``r12_fourth_structure.rst``
   * - R13
     - b22d96a
     - the next release's build from an empty build folder at the pinned thread counts: R11's tree, chains without lock-up latches, sides balanced to within half a buffer; tree stage 366.4 / 60.2, 381.8 / 60.2 and 387.9 / 60.2 ps at SS in FUNC_HI, FUNC_LO and SHIFT, 57.6 ps of skew at FF; the trees' repair stage left the two enable synchronizer inputs of the clock control at -133 ps of hold, which the global route's repair fixed (2,101 hold buffers, +10.0 ps at FF, +16.3 ps setup, no overflow); the detailed route did not end (the session stopped and the build cache was lost), and R13 was superseded by R14
     - n/r
     - +19.0 after the trees' repair, +16.3 at global route
     - 0.0
     - -132.9 after the trees' repair, +10.0 at global route
     - 0
     - n/r
     - 46,623 after the trees' repair
     - ``r13_release_rebuild.rst``
   * - R14
     - 3827ce1
     - the reset mend (rst_fe_n holds the link, the input FIFO cleared by the core reset alone, a beat held through a core reset dropped) from an empty build folder at the pinned thread counts, with R13's flow; tree stage 366.2 / 59.7, 380.9 / 59.7 and 386.3 / 59.7 ps at SS in FUNC_HI, FUNC_LO and SHIFT, 66.5 ps of skew in SHIFT at FF; routed with no violation (extracted +6.5 ps setup, -20.2 ps hold at FF); closing ECO (7,450 cells added, 76 resized: +14.6 ps setup, +5.0 ps hold at FF, 35 slew pins over) and local ECO with slew repair at c13e65f (5 hold buffers, 7 cells for slew, 29 nets routed again: +6.3 ps hold at FF, no slew pin over); signed off as release 1.6, not signed off (SIGNOFF PASS with 28 passed, make clock-check failed; clock targets missed, 374.5 / 73.9 ps in FUNC_HI and 381.9 / 95.6 in FUNC_LO at SS)
     - 114,952 synthesized, 125,931 routed with taps and fillers aside
     - +10.5 after the trees' repair, +20.7 at global route, sign-off +14.6 in every mode and corner met
     - 0.0
     - +6.9 after the trees' repair (5,434 hold buffers), +10.0 at global route (1,367 more), sign-off +6.3 at FF, met in every mode and corner
     - 0
     - 0 by the router (4,517 s at 12 threads), the closing ECO (3,700 s) and the local ECO (3,038 s); sign-off: clean
     - 46,850 after the trees' repair
     - ``r14_reset_mend.rst``
