===============================================
R03: repair and detailed placement, all modes
===============================================

The database of R02 went through electrical repair, setup repair (margin
20 ps, stopping at 20% of the violating endpoints) and detailed placement,
with the SS and FF corners loaded and the flow SDC, at four threads. Timing
was then read in each sign-off SDC with ``make timing-report`` (placement
parasitics, ideal clocks, 5% derates and 10% on the macros, 3% setup
uncertainty).

Lines from the tools::

   [INFO RSZ-0038] Inserted 3906 buffers in 1530 nets.
   == after electrical repair
   worst slack max -700.9
   == after setup repair
   worst slack max 21.1
   == detailed placement
   worst slack max 22.0
   tns max 0.0

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS (ps)
     - Setup TNS
     - Hold WNS at FF (ps)
     - Hold TNS (ps)
   * - FUNC_HI
     - +22.0
     - 0
     - -10.4
     - -506.1
   * - FUNC_LO
     - +651.4
     - 0
     - -10.4
     - -506.1
   * - SHIFT
     - +3020.2
     - 0
     - -10.4
     - -506.1

The target of this stage, placed FUNC_HI timing within 5% of the clk_hi
period (WNS no worse than -59 ps), is met with 22 ps to spare. The worst
path (``r03_worst_path_func_hi.txt``) runs from the registered step enable
through its buffer tree to a tone-table chip-enable register: the step
reaches every datapath clock gate and macro enable, so its tree costs about
400 ps before the logic starts. That path will need attention at the clock
tree, where the step register's clock arrival and the gate cells' own
insertion move it. Hold is not repaired before the clock tree, so the small
hold misses at FF are expected here.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02 (global)
     - R03 (placed)
   * - Buffers and inverters
     - 8,014
     - 11,976
   * - SLVT share
     - 18.1%
     - 17.6%
   * - Utilization with taps and added cells
     - 53.0%
     - 54.1%
   * - Repair run time
     -
     - 55 minutes, most of it electrical repair

The picture ``r03_placed.png`` shows the placed design. Between the run
and its record the repair script gained only ``-verbose`` on
``repair_design``, which changes the log and not the result.

Every FUNC_HI endpoint within 25 ps of failing ends a single-bit control
with a large fanout, which repair buffered up to the 20 ps margin: the
demapper's step counter into the stage-2 scaling multiply, the step enable
into the tone-table enables and the deinterleaver's write buffer, a
traceback capture flag, and the parser's error and parity settings.
Replicating these registers per unit would take that buffering out. The
hold misses are all at macro inputs, which need about 58 ps of hold.

``signoff run --only crossings`` on the stitched netlist of this run passed
all 15 items.

Not run: clock trees, hold repair, routing and the whole sign-off.
