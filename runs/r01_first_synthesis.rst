===================================
R01: first synthesis of the full RTL
===================================

The first synthesis of the whole block (every unit, all 16 macros, the
project's Yosys script with timing-driven ABC at 1179 ps and LVT/RVT/SLVT
libraries, ``RELIABILITY_DEPTH`` = 24) gave far more cells than planned::

   221400 5.44E+04 cells
   Chip area for module '\hillerod_sdm': 54363.731580

A second pass on the same RTL after the demapper's first timing and area
changes gave 190,854 cells. The plan budgets 50,000, and the limits allow
150,000 logic cells in the synthesized netlist.

Cause
=====

A synthesis of each unit on its own (generic Yosys cells, then the project's
ASAP7 mapping) located the cells:

.. list-table::
   :header-rows: 1

   * - Unit, depth 24
     - ASAP7 cells
   * - Register exchange, per stage
     - about 38,000
   * - Add-compare-select, per stage
     - about 18,600
   * - Coset metrics, per stage
     - about 8,200
   * - Demapper total
     - 138,478
   * - Back end (packer, deinterleaver, RS decoder)
     - about 22,500

The register exchange held four coded bits and four 4-bit reliabilities per
entry, so each of the 384 entries of a stage needed a four-way pick of 20
bits and four compare-and-minimum operations. The plan's 20,000 cells for
both stages' reliability registers assumed far narrower entries. Across the
depths the demapper measured 107,364 (12), 138,478 (24) and 161,054 (32)
cells.

Fix
===

Each entry now holds one reliability for its section (8 bits instead of 20),
and the reliability shift became 3 with a stage-2 prior weight of 4, chosen
with the model for better erasure marking (see the specification, section
Merge of decisions and reliabilities). The RTL was changed to match and the
add-compare-select was reworked for area; the result is in R02.

Not checked
===========

No timing of this netlist was judged; the placement run on it was stopped
once the cell count was known.
