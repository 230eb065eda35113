==================================
Hillerod-SDM interface specification
==================================

This document gives what is seen at the ports of ``hillerod_sdm``, fully
enough to write a testbench from. The algorithm behind the bytes is in the
Hillerod-SDM design specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_hi
     - in
     - 1
     -
     - 847.872 MHz from the AFE PLL; rests low when stopped
   * - clk_sys
     - in
     - 1
     -
     - 500 MHz from the system PLL
   * - clk_fe
     - in
     - 1
     -
     - 423.936 or 211.968 MHz from the AFE PLL
   * - clk_scan
     - in
     - 1
     -
     - 100 MHz tester clock, shift only
   * - rst_fe_n, rst_core_n, rst_sys_n
     - in
     - 1 each
     - async
     - Domain resets, active low
   * - feq_valid
     - in
     - 1
     - clk_fe
     - Beat offered
   * - feq_data
     - in
     - 48
     - clk_fe
     - Beat
   * - feq_ready
     - out
     - 1
     - clk_fe
     - Beat taken when valid and ready are both high
   * - dfr_valid
     - out
     - 1
     - clk_sys
     - Output beat offered
   * - dfr_data
     - out
     - 32
     - clk_sys
     - Four corrected bytes
   * - dfr_cw_start
     - out
     - 1
     - clk_sys
     - First beat of a codeword
   * - dfr_uncorr
     - out
     - 1
     - clk_sys
     - Beat of an uncorrectable codeword
   * - dfr_ready
     - in
     - 1
     - clk_sys
     - Output beat taken when valid and ready are both high
   * - sts_rate_hi
     - out
     - 1
     - clk_sys
     - Core clock comes from clk_hi
   * - sts_cfg_err
     - out
     - 1
     - clk_sys
     - Sticky protocol error since the last core reset
   * - test_mode
     - in
     - 1
     - static
     - Every register on clk_scan
   * - scan_en
     - in
     - 1
     - clk_scan
     - Shift
   * - scan_in
     - in
     - 16
     - clk_scan
     - Chain inputs
   * - scan_out
     - out
     - 16
     - clk_scan
     - Chain outputs, tied low in the RTL until scan insertion

Both links are valid/ready streams: a beat moves in a cycle in which valid
and ready are both high. Once valid is high it stays high, with the same
data, until the beat moves. Ready may change in any cycle.

FEQ beats
=========

``feq_data[47:40]`` holds the tags and ``feq_data[39:0]`` the payload.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 40
     - start
     - First beat of a symbol (tone beats)
   * - 41
     - cfg
     - Configuration beat
   * - 45:42
     - opcode
     - Configuration command (configuration beats); ignored on tone beats
   * - 47:46
     - reserved
     - Must be 0

A tone beat (``cfg = 0``) carries two tones: I of the first tone in bits
9:0, its Q in 19:10, I of the second in 29:20 and its Q in 39:30, each two's
complement. The two tones of a beat are consecutive in tone order and form
one trellis section. A symbol is ``N/2`` tone beats, the first tagged with
``start``.

Configuration beats
-------------------

A configuration packet is any run of configuration beats between symbols.
Each beat is one command:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Payload
   * - 1
     - TABLE_POS
     - Bits 13:0: tone position of the next table write, even
   * - 2
     - TABLE_DATA
     - Bits 18:0: entry for the position, bits 37:19: entry for the next
       position; bits 39:38 ignored. The position then advances by 2 and wraps
       at 16,384
   * - 3
     - RATE
     - Bit 0: 1 for the 848 MHz profile (clk_hi), 0 for the 424 MHz profile
       (clk_sys)
   * - 4
     - TONES
     - Bits 14:0: tones per symbol, even, 8 to 16,384 (16,384 as 0 is not
       accepted)
   * - 5
     - THRESH
     - Bits 3:0: erasure threshold
   * - 6
     - PARITY
     - Bits 4:0: RS parity bytes R, even, 0 to 16
   * - 7
     - DEPTH
     - Bits 7:0: interleaver depth D, 1 to 128

Payload bits outside a command's field are ignored, and so is the start tag
of a configuration beat. The table position is 0 after a core reset. A table
entry is 19 bits: the bit loading in bits 3:0 (2 to 12 in use) and
the inverse noise variance in bits 18:4. Table writes, the threshold and the
tone count act from the next symbol's start beat on. The rate switch acts at
once, between symbols: the block takes no further beat until the core runs
on the new clock. R and D act only when received after a core reset and
before its first symbol.

Protocol errors
---------------

Each error sets ``sts_cfg_err``, which stays set until a core reset. A symbol
is *open* from its start beat until its ``N``-th tone, with ``N`` as set when
the start beat arrived.

.. list-table::
   :header-rows: 1

   * - Case
     - What happens
   * - Configuration beat while a symbol is open
     - The beat is dropped
   * - Tone beat without start while no symbol is open
     - The beat is dropped
   * - Tone beat with start while a symbol is open
     - The beat is taken as the next beat of the open symbol; its start tag
       is ignored
   * - Reserved tag bits set, or an opcode of 0 or 8 to 15
     - The beat is dropped
   * - TABLE_POS odd; TONES odd, below 8 or above 16,384; PARITY odd or above
       16; DEPTH 0 or above 128
     - The command is ignored
   * - PARITY or DEPTH after the first symbol since the core reset
     - The command is ignored, whatever its value
   * - A tone whose table entry holds a loading outside 2 to 12
     - The tone is decoded as if its loading were 2

Deframer beats
==============

Each codeword of ``K = 255 - R`` data bytes leaves in ``ceil(K/4)`` beats.
Byte ``i`` of the codeword is in ``dfr_data[8*(i mod 4)+7 : 8*(i mod 4)]`` of
beat ``i div 4``; the last beat is padded with zero bytes. ``dfr_cw_start``
is high on the first beat of each codeword. ``dfr_uncorr`` is high on every
beat of a codeword that could not be corrected, whose bytes leave as
received. Codewords count from the first data byte of the first symbol after
a core reset. The deinterleaver delays each byte by up to
``15 * 16 * D`` bytes, so the tail of the data sent so far stays inside the
block until later data pushes it out.

Throughput
==========

The core decodes one tone per core cycle, sustained, in both profiles. The
FEQ link carries at most one beat (two tones) per ``clk_fe`` cycle, which is
exactly one tone per core cycle in the 848 MHz profile and 84.8% of the core
cycles in the 424 MHz profile. A tone reaches the second stage within 256
core cycles of leaving the input FIFO while the FEQ keeps a symbol's beats
coming and the deframer is ready.

Rate switch
===========

A RATE command that changes the profile makes the mode controller hold the
datapath, move the core clock to the other source and release the datapath.
The switch takes at most 8 ``clk_sys`` cycles in either direction, from the
request at the mode controller until the controller releases the datapath at
the third core-clock edge from the new source. The request is the core-clock
edge at which the parser executes the RATE command. With no earlier beat
waiting in the input FIFO, that is the fourth core-clock edge after the
``clk_fe`` edge at which the RATE beat moves, or the fifth when the first one
comes too close for the FIFO's pointer synchronizer: two edges in that
synchronizer, one into the parse register, and the execution. The mode
controller starts the switch one edge after the request, inside the 8
cycles. No high pulse of the core
clock is shorter than the half period of its source, and no tone is lost or
repeated. The tree passes the falling
edge later than the rising edge, so at a leaf the low phase is shorter than
the half period, by up to 56 ps at SS (534 against 590 ps of ``clk_hi``). Only
the enable latches of the clock gates act on the low phase, and sign-off
times them. ``clk_hi`` must run before a RATE
command selects it, and may stop once ``sts_rate_hi`` has fallen.
``sts_rate_hi`` follows the actual enable of the ``clk_hi`` gate, so it
stays high while the core can still be on ``clk_hi``, whatever ``rst_sys_n``
does.

Resets
======

Each reset is asynchronous at the pin and must be held low for at least
80 ns with the clocks of its domain running. After reset the core runs on
``clk_sys`` with the settings at their reset values (rate 0, ``N`` = 16,384,
threshold 0, ``R`` = 16, ``D`` = 16). The tone tables are not cleared and
must be written before the first symbol.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - rst_fe_n
     - Holds the FEQ link and clears nothing, so no beat is lost.
       ``feq_ready`` is low from at most 3 ``clk_fe`` cycles after the reset
       is asserted until 2 or 3 cycles after it is released. The input FIFO
       and the parser keep their beats, the beat on offer moves after the
       release, and the stream goes on where it stopped. A restart of the
       FEQ's stream needs ``rst_core_n``.
   * - rst_core_n
     - Clears the core, both FIFOs, the settings and ``sts_cfg_err``, and
       keeps the tone tables. The clock mux selects ``clk_sys`` at once,
       even when ``clk_hi`` is stopped. The deinterleaver and codeword alignment start afresh;
       output beats not yet taken are lost. ``feq_ready`` and ``dfr_valid``
       are low from at most 3 cycles of their clocks after the reset is
       asserted until after it is released and the core is running again.
       A beat on offer at a ``clk_fe`` edge while the input side's copy of
       the reset is in effect, including one held since before the reset,
       is taken after the release and dropped, with no protocol error. That
       copy lasts two ``clk_fe`` edges past the release, or three when the
       first edge comes too close to it, so a beat first offered after the
       third ``clk_fe`` edge after the release is kept.
   * - rst_sys_n
     - Clears the output FIFO and its port register, so up to 9 beats not
       yet taken are lost. ``dfr_valid`` is low from at most 3 ``clk_sys``
       cycles after the reset is asserted until after the release.
       ``sts_cfg_err`` reads 0 from at most 4 cycles after the assertion
       until at most 4 cycles after the release. The core stops for lack of
       room and keeps its data. ``sts_rate_hi`` is not affected.

``test_mode`` may change only while ``rst_core_n``, ``rst_fe_n`` and
``rst_sys_n`` are held low and ``clk_scan`` is low, and the resets must stay
low for 80 ns after it changes. It switches the clock gates and muxes
without regard to the running clocks, so a change at another time can cut a
clock pulse short. ``clk_hi`` must stop low: a ``clk_hi`` that stops high
keeps its clock gate open, and no reset moves the core to ``clk_sys``.

A beat is never taken, and an output beat never offered, while the logic
behind the port is in reset. The first beat after a reset moves in the first
cycle in which valid and ready are both high, except that after
``rst_core_n`` a beat on offer during the reset or at the first two or three
``clk_fe`` edges after its release is taken and dropped, as the Resets table
says.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - Tone table, write against read
     - Writes come only between symbols, after the reads of the previous
       symbol have been issued, so every tone reads the table as it was when
       its symbol started.
   * - Tone window, read against write
     - Read and write addresses are 160 apart and never meet.
   * - Survivor macros, traceback read against reliability write
     - A read may meet the masked write of the reliability bits at one
       address. The order is free, because the bits that the traceback uses
       from that word were written earlier and are not changed.
   * - Deinterleaver macros
     - The read of the step wins; a word write waits in a 2-word buffer,
       and a read of a waiting word is served from the buffer.
   * - RS codeword buffers
     - A read always wins its macro; a finished word waits in a 2-word write
       buffer, since two words can finish in consecutive cycles at the end of
       a codeword.
   * - Input FIFO
     - ``feq_ready`` is low when the FIFO is full; the parser reads only when
       it is not empty.
   * - Output FIFO
     - ``dfr_valid`` is low when the FIFO is empty; the RS decoder waits when
       it is full.
   * - Configuration against tones
     - Beats are handled strictly in order; configuration is legal only
       between symbols.
   * - Rate switch against traffic
     - The parser holds the next beat until the switch is done; drain steps
       of the previous symbol continue on the new clock.
