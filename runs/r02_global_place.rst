===================================================
R02: depth 12, leaner demapper, global placement
===================================================

The RTL of commit ccfe1b2 (``RELIABILITY_DEPTH`` = 12, one reliability per
register-exchange entry) went through synthesis, floorplan, power grid, scan
swap, global placement and chain stitching with ``make place_global`` at four
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - R01
     - R02
   * - Synthesized cells
     - 221,400
     - 112,544
   * - Area with macros (um2)
     - 54,364
     - 43,401
   * - Flops (scan)
     - n/r
     - 13,304 in 16 chains of 831 to 832
   * - SLVT share
     - n/r
     - 18.1%
   * - Core
     - n/r
     - 129.65 x 648.27 um, 52.0% (53.0% with taps)

Lines from the tools::

   Chip area for module '\hillerod_sdm': 43400.606760
   13304 scan flops in 16 chains of 831 to 832
   worst slack max -178944.7
   Design area 44535 um^2 53% utilization.

The slack before repair is not a timing figure: the step enable, the scan
enable and the reset reach thousands of sinks on unbuffered nets, which
electrical repair buffers first. ``signoff run --early`` on this database
passed its five checks (lock, placement taps, exceptions, constrained, sdc;
84,079 timed endpoints, 28 exceptions). The picture ``r02_global_place.png``
shows the macros in the architecture's bands and the logic between the two
macro rows.

The core is 10% wider and taller than the plan's 118 x 590 um, because the
synthesized cells are more than twice the plan's 50,000 (see R01). Stage
times at four threads: synthesis 6 to 7 minutes, power grid 2, global
placement 2.
