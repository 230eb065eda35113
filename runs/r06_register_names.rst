=================================================================
R06: register names of the RTL's arrays, synthesis to floorplan
=================================================================

The sign-off ``rtl`` check, which compares the final netlist register by
register with the RTL, failed on R05's synthesis. The same failure shows on
R05's floorplan database, run alone with ``signoff run --only rtl``::

   FAIL  rtl          5 of 6 items passed, 387 s
           fail registers: 875 of 12898 registers' next states differ from the RTL:
             u_backend.u_rs_decoder.u_berlekamp.previous[1][0], ... and 870 more
           note: 783 registers of the RTL have no partner:
             u_backend.u_rs_decoder.u_chien_forney.evaluator_term[15][6], ... and 778 more
           note: 723 registers of the final netlist have no partner: _202873_, ... and 718 more

The list of unproved points holds 8 registers that differ, 867 that are
unmatched and 1,495 that rest on random cycles, all in unpacked arrays
(``location``, ``previous``, ``stage1_cell``, ``evaluator_term`` and the
like).

Diagnosis
=========

``read_slang`` makes a memory of every unpacked array. ``synth`` then runs
its memory passes, in which ``memory_share`` and ``opt_mem_widen`` merge the
words of an array whose ports all read several elements at once into wider
words, and ``memory_map`` names the registers after the merged words. The
Berlekamp-Massey unit's ``logic [7:0] location [16]`` came out as two words
of 64 bits, ``location[0]`` and ``location[1]``, so the netlist's
``location[1][3]`` is the RTL's ``location[8][3]``. The check pairs
registers by name, so it compared wrong pairs: 8 of them differ, and most
others cannot be proved. The logic itself is not in question: the bench
passes on the synthesized and final netlists (sign-off's ``gatesim``, R05).

Change
======

``flow/synth.tcl`` now runs ``proc`` and ``memory -nowiden`` before
``synth``, so that every array is mapped to registers one element a word,
with the element's name. The RTL is unchanged.

Result
======

The new synthesis was taken to a floorplan database (the flow's own
``synth`` and ``floorplan`` stages in a separate build folder), and the
logic checks were run on it with that database as the final one.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 synthesis
     - R06 synthesis
   * - Synthesized cells (Yosys count)
     - 110,505
     - 116,617
   * - Sign-off's ``synth_cells``
     - 110,490
     - 116,601
   * - Cell area without macros (um2)
     - 43,400.6
     - 44,096.6
   * - ``rtl`` registers
     - 875 of 12,898 differ
     - 13,571 of 13,605 proved, 34 on 20,000 random cycles, 0 differences
       in 64 random runs
   * - ``equiv``, ``crossings``, ``gatesim``
     - pass (R05)
     - pass: 6 of 6, 17 of 17, 24 of 24

::

   PASS  rtl          7 of 7 items passed, 315 s
           note: not a full proof: 34 of 41735 compare points rest on 20000 random
             cycles (u_backend.u_rs_decoder.u_chien_forney.pending[0], ... and 31 more)

The ``structure`` check failed on that database only because it has no scan
chains yet (16 constant ``scan_out`` outputs and 17 unread scan inputs); it
was not a test of this change. An earlier try, ``memory_narrow`` between
the coarse and fine parts of ``synth``, left the names merged; mapping the
memories straight after ``proc`` (``memory_collect`` and ``memory_map``
alone, without the other memory passes) also passed ``rtl`` but gave 1,150
cells more than ``memory -nowiden``.

The new synthesis costs 1.6% of cell area and 5.5% more cells, because
reads of several elements no longer share one wide read path. Taken on
through the flow's placement stages, it reached +20.1 ps of WNS in FUNC_HI
at SS after repair and detailed placement, with 46,226 um2 of cells and
macros (54%), against +22.0 ps for R05's synthesis at the same point (R03).
It has not been routed: R05's layout and sign-off figures come from the
synthesis before this change, and the next layout run is the first to use
it.
