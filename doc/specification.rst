=================================
Hillerod-SDM design specification
=================================

Hillerod-SDM is the receive soft demapper and trellis/Reed-Solomon decoder of
one MGfast line. It takes equalized tones from the FEQ on ``clk_fe``, decodes
the 4D trellis code in two soft-output Viterbi passes, deinterleaves the bytes,
corrects them with an erasure-capable RS(255) decoder and hands the bytes to
the DTU deframer on ``clk_sys``. The chip holds sixteen copies, one per line
column, so the block is a tall, narrow column. It is built flat as one level,
``hillerod_sdm``, in ASAP7.

This document fixes the algorithm bit for bit, the micro-architecture and its
sizes, the clocking and the floorplan. The port-level behaviour (beat formats,
errors, resets, rate switch) is in the Hillerod-SDM interface specification,
and the Python reference model follows
both exactly.

Data flow
=========

Every unit from the parser to the bit packer advances by one *step* per tone.
A step is a core cycle in which no clock switch is in progress, the back end
has room for the bytes of every step already decided (up to five steps, ten
bytes, are in flight between the decision and the RS decoder), and either a tone is ready at the parser or the last
symbol has ended and its tones are still inside the two stages (a *drain
step*, which carries an invalid tone). In a cycle without a step no datapath
register changes. The step enable is registered and drives the clock gates of
the datapath register groups and the chip enables of the macros. The macros
run on the ungated core clock, and each macro's read data is captured in the
cycle after the read by a flag that the read sets, because the kit's macro
model drives its read data to X after a cycle with chip enable low.

.. list-table::
   :header-rows: 1

   * - Order
     - Unit
     - Work per step
     - Memories
   * - 1
     - Input FIFO
     - Async FIFO, ``clk_fe`` to core, 48-bit beats, 16 deep
     - flops
   * - 2
     - Parser and table writer
     - Splits tone beats from configuration beats, two tones per beat, counts
       tones, writes tables, tags each tone
     -
   * - 3
     - Tone tables
     - One word (two tones) read per section
     - 4 x fakeram7_2048x39
   * - 4
     - Stage-1 metrics
     - Four coset metrics per tone
     -
   * - 5
     - Stage-1 SOVA
     - Add-compare-select once per section, traceback, register-exchange
       reliabilities
     - 2 x fakeregfile_64x64
   * - 6
     - Tone window
     - Holds each tone for ``L1`` = 160 steps, with its stage-1 result
     - 2 x fakeregfile_128x64
   * - 7
     - Stage-2 metrics
     - Coset metrics plus stage-1 priors
     -
   * - 8
     - Stage-2 SOVA
     - As stage 1; survivor words also carry the tone for slicing
     - 2 x fakeregfile_64x64
   * - 9
     - Slicer, bit packer, erasure marker
     - Uncoded bits of the decided coset, 0 to 2 bytes per step
     -
   * - 10
     - Convolutional deinterleaver
     - 0 to 2 bytes with erasure flags in and out per step
     - 4 x fakeram7_2048x39
   * - 11
     - RS decoder
     - RS(255, 255-R), erasures and errors, 2 bytes per cycle
     - 2 x fakeram7_256x32
   * - 12
     - Output FIFO and link
     - Async FIFO, core to ``clk_sys``, 32 data bits and 2 flags, 8 deep
     - flops

Tones and sections
==================

A beat carries two tones, and the two tones of a beat form one trellis
*section*. Every symbol has an even number ``N`` of tones (``N/2`` sections).
Tone ``t`` of a symbol is at table position ``t``. In the text below, a tone
record carries these fields from the parser to the packer:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - valid
     - 1
     - Real tone; 0 on a drain step
   * - start
     - 1
     - First tone of a symbol
   * - last
     - 1
     - Last tone of a symbol
   * - term
     - 1
     - Tone of one of the last two sections of a symbol (termination)
   * - half
     - 1
     - 0 for the first tone of a section, 1 for the second
   * - i, q
     - 10 each
     - Equalized tone, two's complement
   * - bits
     - 4
     - Bit loading, 2 to 12 (see below)
   * - scale
     - 15
     - Inverse noise variance, unsigned
   * - thresh
     - 4
     - Erasure threshold of the tone's symbol

Drain steps always come in pairs, so that sections stay aligned. A tone whose
table entry holds a loading outside 2 to 12 is a protocol error (the sticky
``sts_cfg_err`` is set) and the tone is decoded as if its loading were 2.

Constellation and cosets
========================

A tone with loading ``b`` uses ``bI = ceil(b/2)`` bits on the I axis and
``bQ = floor(b/2)`` on the Q axis, so ``LI = 2**bI`` and ``LQ = 2**bQ``
levels. Both axes use the step ``s = 2**(9 - bI)``. A point has indices
``m`` in ``0..LI-1`` and ``n`` in ``0..LQ-1`` and lies at

    x = s * (2*m - LI + 1),   y = s * (2*n - LQ + 1)

For ``b = 12`` the points run from -504 to 504 in steps of 16. For odd ``b``
the constellation is a rectangle with half as many Q levels as I levels.

The two coset bits of a point are ``c1 = n mod 2`` and ``c0 = (m + n) mod 2``,
and its coset number is ``c = 2*c1 + c0``. The remaining bits of the label are
the *uncoded bits*: ``m >> 1`` (``bI - 1`` bits) followed by ``n >> 1``
(``bQ - 1`` bits), each least significant bit first, ``b - 2`` bits in all.

Nearest point of a given parity, per axis
-----------------------------------------

For a received value ``r``, an axis with ``L`` levels and step ``s = 2**k``,
and a parity ``p``:

    z   = r + s * (L - 1)
    j   = floor((z + 2*s*(1 - p)) / (4*s))        (arithmetic shift by k + 2)
    j   = min(max(j, 0), L/2 - 1)
    idx = 2*j + p
    e   = r - s * (2*idx - L + 1)

The coset with bits ``(c1, c0)`` uses parity ``c0 xor c1`` on the I axis and
``c1`` on the Q axis. ``e`` is then clamped to ``min(|e|, 255)``.

Coset metrics
-------------

Stage 1 computes, for each tone and each coset ``c``:

    d(c)  = eI(c)**2 + eQ(c)**2                        (17 bits)
    BM(c) = min(255, (d(c) * scale) >> 16)             (8 bits)

Stage 2 adds the stage-1 priors. The stage-1 result of a tone is a pair of
decided coset bits ``(h1, h0)`` with reliabilities ``(r1, r0)``, 4 bits each:

    prior(c) = ((c1 != h1) ? r1 : 0) + ((c0 != h0) ? r0 : 0)
    BM2(c)   = min(255, BM(c) + 4 * prior(c))

The multiply is pipelined over two steps.

The trellis
===========

The code is the 16-state 4D code with a systematic feedback encoder. A
section has input bits ``u1, u2`` (coded) and ``u3`` (uncoded), and state
``S = (s3, s2, s1, s0)``. The parity bit is ``u0 = s0``, and the next state is

    s0' = s1 xor s0 xor u2
    s1' = s2 xor u1 xor u2
    s2' = s3 xor u2
    s3' = s0

(parity-check polynomials 23, 04 and 16 in octal). The coset bits of the two
tones are

    v0 = u3,   v1 = u1 xor u3                   (first tone, coset 2*v1 + v0)
    w0 = u2 xor u3,   w1 = u0 xor u1 xor u2 xor u3   (second tone)

Each state ``S'`` has exactly four predecessors, one for each ``(u1, u2)``:

    s0 = s3',  s3 = s2' xor u2,  s2 = s1' xor u1 xor u2,  s1 = s0' xor s0 xor u2

and every branch into ``S'`` has ``u0 = s3'``. A symbol starts in state 0,
and its last two sections terminate it in state 0: their ``u1`` and ``u2`` are
set by the transmitter to ``u1 = s1 xor s2, u2 = s1 xor s0`` in the first of
the two and to ``u1 = s2 xor s3, u2 = s3`` in the second (with the state at
the start of each section), and carry no data.

Add-compare-select
------------------

The ACS runs once per section, in the step of the section's second tone, and
closes in one cycle. For each 4D subset ``(u0, u1, u2)``::

    P(u0,u1,u2,u3) = BMa(v) + BMb(w)                 (first and second tone)
    M4(u0,u1,u2)   = min over u3 of P, ties to u3 = 0
    par(u0,u1,u2)  = |P(.., 1) - P(.., 0)|

Path metrics are 12 bits, unsigned. For each state ``S'`` and each of its
four branches ``k = 2*u1 + u2`` the candidate is ``PM[pred] + M4``. The
survivor is the smallest candidate (ties to the lower ``k``), and the
*competitor* is the second smallest (ties to the lower ``k``). The difference
``delta = competitor - survivor``. After all 16 states are updated, if every
new metric has its bit 11 set, bit 11 is cleared in all of them.

At the first section of a symbol the metrics before the ACS are taken as 0 for
state 0 and 2047 for every other state. A section made of drain steps (an
invalid section) does not run the ACS: the metrics are set to the start values
(0 and 2047) and the survivor memory and reliability registers are updated as
described below.

The decision of state ``S'`` is ``(u1, u2, u3)`` of its survivor, three bits,
stored as ``4*u1 + 2*u2 + u3``.

Register-exchange reliabilities
-------------------------------

Each state keeps ``P = RELIABILITY_DEPTH / 2`` entries, one per section, of
four coded bits ``(v1, v0, w1, w0)`` and one 4-bit reliability for the
section. ``RELIABILITY_DEPTH`` is even and from 12 to 32. At the ACS of a
valid section, the new register of ``S'`` is built from the survivor's
predecessor ``A`` and the competitor's predecessor ``B``, with
``rdelta = min(15, delta >> 3)``:

* Entry 0 holds the survivor branch's coded bits and the reliability
  ``min(rpar, rdelta)``, where ``rpar = min(15, par >> 3)`` of the survivor's
  subset. The parallel branch differs from the survivor in all four coded
  bits, and so does the competitor, because the coded bits of the branches
  into one state are a one-to-one map of ``(u1, u2, u3)``.
* Entry ``j`` (1 to P-1) takes entry ``j-1`` of ``A``. Where any of its coded
  bits differs from entry ``j-1`` of ``B``, its reliability becomes
  ``min(reliability, rdelta)``.

One reliability per section, instead of one per coded bit, keeps the
register at 8 bits an entry. This is what brings the two stages' registers
near the 20,000 cells of the plan: with four reliabilities an entry they
took 104,000 cells at a depth of 24.

In an invalid section every state takes the register of state 0 shifted by
one, with entry 0 all zero bits and reliability 15. The RTL shifts only
states 0, 2, 5 and 7, which state 0 reaches in one section, and leaves the
other twelve registers as they are. That gives the same bytes, because an
invalid section is always followed by a symbol start, where those twelve
states carry metrics of 2047 or more against at most 1,020 for every path
through state 0, and saves about 3,000 multiplexers a stage. After each section the
register's oldest entry (``P-1``) of the *best* state (smallest new metric,
lowest state number on ties, state 0 in an invalid section) is the
reliability output for the section ``P-1`` sections back.

Traceback
---------

Each stage writes the decisions of every section, valid or not, into its two
survivor macros at address ``section count mod 64``: the first tone's word in
macro 0 holds states 0 to 7, the second tone's word in macro 1 holds states 8
to 15. Tracing back from state ``S'`` through a section reads its decision
``(u1, u2, u3)``, gives the coded bits from ``u0 = s3'`` and moves to the
predecessor.

Blocks are ``B = 12`` sections, counted from the first section of each
symbol. For block ``k`` of a symbol with ``N/2`` sections:

* If ``(k + 2) * 12 <= N/2``, a *regular* traceback starts from the best state
  after section ``(k + 2) * 12 - 1`` and goes back 24 sections. The last 12 are
  block ``k``'s decisions.
* Otherwise the block is decoded by the symbol's *final* traceback, which
  starts from state 0 after the last section and goes back to the first
  section not yet decoded.

The traceback engine reads one section (one word of each macro) per step, so
a regular traceback takes 24 steps and they come every 24 steps. The final
traceback waits until the engine is free and until the reliability output of
the symbol's last section has been written (``P - 1`` sections after the
symbol ends), and reads at most 23 sections. A request queue of
``(RELIABILITY_DEPTH + 30) / 8`` entries holds tracebacks that wait. Two
entries, as first planned, overflowed when 8-tone symbols followed a final
traceback of 23 sections; the deepest queue seen in the unit bench was 4, 5
and 6 at depths 12, 24 and 32, and an assertion guards the size.

Merge of decisions and reliabilities
------------------------------------

The reliability output of each section is written into the section's two
survivor words with the write mask (bits 33:24), so that the traceback reads
it with the decisions. For each coded bit, the stage's result is the
traceback's bit, and its reliability is the section's register-exchange
reliability if both agree on that bit, else 0. A tone's stage-1 result is
therefore its two coset bits with a reliability each.

The shift of 3 and the prior weight of 4 were chosen with the model on
1,024-tone symbols at a noise of 0.45 steps: at a threshold of 8 they mark
four of seven stage-2 error sections as unreliable, with 1% of the correct
sections marked. A shift of 2 with a weight of 8 marked two of seven.

Survivor word layout
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Stage 1
     - Stage 2
   * - 23:0
     - Decisions of 8 states, 3 bits each, lowest state at bits 2:0
     - same
   * - 33:24
     - Coded bits of the tone (``x1`` at 33, ``x0`` at 32) and the section's
       reliability (31:28), written later; 27:24 are 0
     - same
   * - 57:34
     - 0
     - i (43:34), q (53:44), bits (57:54)
   * - 61:58
     - 0
     - thresh
   * - 62
     - 0
     - term
   * - 63
     - 0
     - 0

At 12-bit loading the stage-2 word uses 63 of its 64 bits. We store the tone
and re-slice it at the traceback, instead of four candidates of 10 bits,
because the reliability output needs the room.

Stage latencies
---------------

A regular traceback finishes with the first tone of its block ``6B = 72``
steps after that tone entered the stage. The final traceback reaches its
oldest tone at most ``3*(2B - 1) + 2*(P - 1) + 6`` steps after it entered,
plus the pipeline, which is 105 steps at ``P = 16``, and it can pass a delay
of a few steps to the next symbol's first regular traceback. The stage-1
results then wait for a free write port of their window macro in one queue of
32 results with a read pointer per macro; under sustained load a burst leaves
up to 23 results per macro waiting. The unit bench measured every stage-1
result in the window at most 119, 129 and 137 steps after its tone at depths
12, 24 and 32, and an assertion checks each one against its read. We
therefore set ``L1 = 160``: stage 2 reads tone ``t`` from the
window in the step that writes tone ``t + 160``, and the 96 entries in between
are never read and written at one address in one step.

The survivor ring of 64 sections holds at most ``3B + P + 4 = 56`` live
sections, which happens in the final traceback of a symbol that is followed
at once by the next.

Stage-2 output and slicing
--------------------------

The stage-2 traceback reads the tone from its survivor word and slices it in
the decided coset with the nearest-point rule above. A section record is then
``u1, u2, u3``, the two tones' uncoded bits and loadings, ``term``, ``last``
and an ``unreliable`` flag, which is set when the smallest of the section's
four merged reliabilities is below the tone's ``thresh``. Blocks leave the
traceback newest first, so a reorder ring of 48 sections, in which each
traceback reserves its group, hands them to the packer oldest first, at most
one section every two steps. A strict double buffer of two halves of 24
overflowed when a final traceback of 23 sections was followed by regular
ones; the ring was seen to hold at most 34 sections. Stage 2 delivers the
last record of a symbol at most 257, 269 and 277 steps after the symbol's
last tone at depths 12, 24 and 32, inside the 320 drain steps.

Bit packer
==========

Each valid section appends its data bits to a bit stream, in this order:
``u1`` and ``u2`` (not in the two termination sections), ``u3``, the first
tone's uncoded bits, the second tone's uncoded bits. A section carries
``b_a + b_b - 1`` data bits, or two fewer in a termination section. Bytes
are taken from the stream least significant bit first, and a byte is marked
erased if any of its bits came from an unreliable section. Bits left over at
the end of a symbol (fewer than 8) are dropped. The packer emits at most two
bytes per step.

Deinterleaver
=============

The deinterleaver is a convolutional deinterleaver with ``I = 16`` branches
and depth ``D`` from 1 to 128. Byte ``k`` of the stream since the core reset
goes to branch ``j = k mod 16`` and leaves delayed by
``(15 - j) * 16 * D`` bytes, so the output byte ``k`` is the input byte
``k - (15 - j) * 16 * D``, or a zero byte marked erased when that index is
negative (a cell never written since reset). Each step takes and gives the
same number of bytes, 0 to 2.

The bytes are held in one ring of 32,768 cells in the four macros, each cell
9 bits (byte and erasure flag). Input byte ``k`` is stored at cell
``k mod 32768``. Even cells are in macros 0 and 1, odd cells in macros 2
and 3, four cells per word, and word ``w`` of a pair is in the pair's macro
``w mod 2`` at address ``w >> 1``. Because ``16 * D`` is even, the two bytes
of a step always read one even and one odd cell, so they never share a macro
pair. Words are written whole once four cells have gathered; a write waits in
a 2-word buffer for a cycle in which the read of its pair uses the other
macro, and a read of a word still in the buffer or the gathering register is
served from there. The largest delay, ``15 * 16 * 128 = 30,720`` bytes, fits
the ring with the buffered words.

RS decoder
==========

The decoder works on RS(255, K) over GF(256) with the primitive polynomial
``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D), ``R = 255 - K`` parity bytes with
``R`` even from 0 to 16, and generator roots ``alpha^0 .. alpha^(R-1)``. The
deinterleaver output is cut into codewords of 255 bytes from the first byte
after the core reset; byte ``i`` of a codeword is the coefficient of
``x^(254 - i)``, and the first ``K`` bytes are the data.

Decoding, with ``e`` erased bytes:

1. Syndromes ``S_j = r(alpha^j)``, ``j = 0 .. R-1``.
2. If all syndromes are 0, the codeword is correct.
3. If ``e > R``, the codeword is uncorrectable.
4. The erasure locator is ``Gamma(x) = prod (1 - X_l x)`` over the erased
   positions, ``X_l = alpha^(254 - i)``. Berlekamp-Massey starts with
   ``Lambda = Gamma``, ``L = e``, ``B = Gamma`` and runs for
   ``r = e + 1 .. R``: the discrepancy is
   ``delta = sum_{j=0..L} Lambda_j S_{r-1-j}``; if ``delta != 0``, ``T =
   Lambda - delta x B``, and if ``2L <= r - 1 + e`` then ``B = delta^-1
   Lambda``, ``L = r - L + e``, else ``B = x B``; ``Lambda = T``; if
   ``delta = 0``, ``B = x B``.
5. The codeword is uncorrectable if ``deg Lambda != L``, if ``2L > R + e``,
   or if the Chien search over all 255 positions finds a number of roots
   other than ``L``. Syndromes with a negative index are 0.
6. Otherwise ``Omega(x) = S(x) Lambda(x) mod x^R``, with
   ``S(x) = sum S_j x^j``, and the byte at each root ``X^-1`` is corrected by
   adding ``X * Omega(X^-1) / Lambda'(X^-1)`` (Forney with first root
   ``alpha^0``; ``Lambda'`` is the formal derivative).

``R = 0`` passes every codeword unchanged. Erasure flags are used only for
the locator; a located erased byte is corrected, and every other erased byte
leaves as received.

The decoder is a pipeline of four codeword stages: input with syndromes (two
bytes a cycle), the key equation (Berlekamp-Massey on eight shared GF
multipliers, five cycles an iteration, at most 114 cycles), the Chien search
(three positions a cycle, roots handed one at a time to Forney) and the
output, which applies up to 16 corrections from a list as the beats are read.
Each stage takes at most 127 cycles, so codewords at two bytes a cycle pass
back to back. The two codeword macros hold eight slots of 64 words; slot
``n`` starts at address ``32*n`` and word ``w`` is in macro ``w mod 2`` (the
other macro for odd slots when the beat count is odd), so the beat reads
alternate between the macros. At most 16 erasure locations are kept; a
codeword with more is uncorrectable unless its syndromes are all zero, as the
steps above say.

Output format
=============

A codeword's ``K`` data bytes leave in ``ceil(K/4)`` beats. Byte ``i`` is in
bits ``8*(i mod 4) + 7 : 8*(i mod 4)`` of beat ``i div 4``, the last beat is
padded with zero bytes, ``dfr_cw_start`` marks the first beat and
``dfr_uncorr`` is set on every beat of an uncorrectable codeword, whose bytes
then leave as received. The deinterleaver holds bytes until later bytes push
them out, so after a run the output is a prefix of the model's.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Reaches
     - Setup / hold uncertainty (ps)
   * - clk_hi
     - 1179.42
     - core in FUNC_HI
     - 35.38 / 8
   * - clk_sys
     - 2000
     - core in FUNC_LO, output side always
     - 60 / 8
   * - clk_fe
     - 2358.85 (FUNC_HI), 4717.69 (FUNC_LO)
     - input side
     - 70.77 / 8, 141.53 / 8
   * - clk_scan
     - 10,000
     - every register in SHIFT
     - 300 / 8

The core clock is the OR of three gated clocks: ``clk_hi`` through a clock
gate, ``clk_sys`` through a clock gate, and ``clk_scan`` through an AND with
``test_mode``. Each source thus reaches the core tree through one gate and
the OR, and the same two cell levels serve all three modes. ``test_mode``
also closes both functional gates, through their enables. The input side
runs on ``test_mode ? clk_scan : clk_fe`` and the output side on
``test_mode ? clk_scan : clk_sys``, each through a mux cell. Each functional
gate has an enable chain of two flops clocked by its own source, and the
chain of one source can enable only while the other's gate enable is low, so
the two gated clocks never overlap. The four chain flops are non-scan flops
with an asynchronous reset from ``rst_core_n`` that clears the ``clk_hi``
chain and sets the ``clk_sys`` chain, so the core clock starts on ``clk_sys``
even when ``clk_hi`` is stopped or the flops power up unknown. A stopped
``clk_hi`` rests low. The gate and OR cells are ``ICGx4`` and ``OR3x4`` in
SLVT, and every clock port drives a ``BUFx12f`` first.

The mode controller receives the rate mode from the parser at a symbol
boundary. It holds the step enable low, changes the mux select, waits for
the new source's gate, and releases the step. A switch in either direction
takes at most 8 ``clk_sys`` cycles, from the core-clock edge at which the
parser executes the RATE command to the edge at which the controller drops
the hold. ``sts_rate_hi`` is the ``clk_hi`` gate's enable,
synchronized into ``clk_sys`` by two flops that only ``rst_core_n`` clears
(through the chain flop), so it falls only once the ``clk_hi`` gate has
closed.

The controller sees both gate enables through a two-flop synchronizer of its
own on the core clock. A switch is in progress from the cycle after the one
in which the parser executes the RATE command until the third core-clock
edge from the new source. After the second edge the controller's copy shows
the new source's gate open and the old one's closed, and at the third it
drops the hold. The step enable is registered, so the first step after a
switch is the cycle between the fourth and fifth edges from the new source,
and no step ends on any of the first four. The parser handles its next beat
at the fourth edge. When the RATE command closely follows a symbol, that
first step is a drain step of the symbol, and the drain continues on the new
clock.

Most of the 8 cycles pass before the first edge from the new source, while
the new select passes the old source's chain, which closes its gate, and
then the new source's chain. The hold lasts two more edges of the new
source, about 1.2 cycles in a switch to ``clk_hi`` and 2 in a switch to
``clk_sys``. In the switch run of the RTL testbench the hold drops 6.55 and
6.66 cycles after the request in the two switches to ``clk_hi`` and 6.48
cycles after it in the switch to ``clk_sys``, and ``make gate-switch``
measures the same on the synthesized and final netlists. With the SDF of
release 1.6 (run R14) the hold drops at most 7.41 cycles after the request
at SS and 6.95 at FF. An assertion in the
controller checks the limit in every RTL simulation. It times each switch
from the edge at which ``rate_hi`` changes to the edge at which
``switch_active`` falls, and a hold still up 8 cycles after the request
fails at the next ``clk_sys`` edge. The gate-level checks time the same span
from the parser's rate flop to the controller's switch flop, with zero delay
(``make gate-switch``) and with SDF at SS and FF (``make gate-switch-sdf``).

In a switch to ``clk_sys``, ``sts_rate_hi`` falls at the ``clk_sys`` edge at
which the ``clk_sys`` gate's enable rises, because both take the ``clk_hi``
gate's enable through two ``clk_sys`` flops (the select is already low by
then). If ``sts_rate_hi`` falls at edge ``n``, the core's first edge from
``clk_sys`` is ``n + 1`` and the first step after the switch ends at
``n + 5``. In a switch to ``clk_hi`` that raises ``sts_rate_hi`` at edge
``n``, the ``clk_hi`` gate's enable rose between edges ``n - 2`` and
``n - 1``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Core clock
     - Case analysis
     - Clocks in its SDC
   * - FUNC_HI
     - clk_hi
     - test_mode 0, scan_en 0, clk_sys gate enable 0
     - clk_hi, clk_sys, clk_fe
   * - FUNC_LO
     - clk_sys
     - test_mode 0, scan_en 0, clk_hi port 0, clk_hi gate enable 0
     - clk_sys, clk_fe
   * - SHIFT
     - clk_scan
     - test_mode 1, clk_hi, clk_sys and clk_fe ports 0; scan_en 1 at the
       scan flops' select pins only
     - clk_scan

Case analysis holds only the deselected clock gate's enable at 0, never a
selected one at 1, because OpenSTA passes no edge through a clock gate whose
enable is held at 1. In SHIFT the datapath clock gates' test enables are left
free for the same reason. In FUNC_HI the paths from the core to the output
side are asynchronous and bounded by ``set_max_delay -ignore_clock_latency``
with hold cut; in FUNC_LO they are one clock and timed normally. ``clk_fe`` is
asynchronous to the core in both modes.

The three modes share one layout. The flow places, clocks, repairs and routes
one database, the closing ECO stage makes one list of changes that is timed
in every mode, and the sign-off configuration names that one final database
for all three modes. Sign-off's ``slack`` items ``setup/MODE/CORNER`` and
``hold/MODE/CORNER`` time it in FUNC_HI, FUNC_LO and SHIFT at SS and FF (and
setup at TT), each mode with its own SDC, its ``clocks`` and ``electrical``
checks judge the same database, and ``make clock-check`` measures its trees
per mode and corner.

Clock tree
==========

The core holds about 12,600 clock sinks (registers, clock gates and the
macros' clock pins) on a column of 130 x 651 um, with its clock pins half way
up the west edge. Its tree is built by ``flow/cts.tcl`` from queries of the
placed netlist, in five parts, so that every core sink passes the same cells
after the OR:

#. The pin stage: the port buffer, the source's gate and the OR, next to the
   clock pins.
#. The trunk: two levels of an H-tree of ``BUFx24`` buffers in SLVT from the
   core's centre (runs of 163 um, then 81 um), whose four nodes each serve
   two bands of the core. The root and trunk nets have a non-default rule of
   wide, spaced wires (0.16 um wide, 0.096 um apart on M6 and M7).
#. The region buffers: at each node one ``BUFx24`` for each of the two
   columns of each band (65 x 81 um), each driving at most 12 taps.
#. The taps: ``BUFx16f`` buffers, each at the centroid of at most 8 leaf
   drivers within 80 um.
#. The leaf drivers: the sinks of each clock domain are split by location
   into clusters within a 50 um half-perimeter, of at most 64 sinks for a
   buffer and 40 for a gate. A cluster of free registers gets a ``BUFx12f``
   at its centroid; a cluster of gated registers gets its own ``ICGx8DC``
   copy of the datapath clock gate on the same enable, so that no gate
   drives registers across the core; each macro clock pin gets a
   ``BUFx12f`` beside it, on the free clock. No tree builder runs on the
   core. The gate's limit is lower because the largest gate drives less
   than the leaf buffer: in R09, gate copies with 45 to 49 sinks reached 61
   to 68 ps of clock slew at TT, against the sign-off bar of 60 ps.

Before the trees are built, each synchronizer's first flop is put beside its
second flop. Placement pulls a first flop towards the logic that drives it
in the other clock domain; in R09 two first flops on the output side's tree
stood 100 um from their second flops and from their tree, at 95 and 108 ps
of clock slew at TT. Beside its second flop the first flop is on its own
tree's leaves, and the wire on which a metastable value settles is short.

Global routing holds the clock nets that drive buffers on M6 and M7
(``MIN_CLOCK_LAYER``); the nets into register clock pins take the signal
layers. The router counts a wide-rule net as hundreds of tracks of demand
beside its buffers, takes the rule off to clear that, and the net then
leaves the clock layers (runs R08 and R09). The global route stage
therefore routes with the rule off, at the default width whose RC the tree
is built and repaired with, and puts the rule back for the detailed router,
which draws the wide wires.

The input and output side trees (about 800 and 60 sinks) are built by the
tree builder below their muxes. A balancing stage (``flow/clock_balance.tcl``)
then delays each side to the core's mean arrival at SS with chains of SLVT
buffers, to within half a buffer. The chains scale a little less than the
core from SS to FF (0.63 to 0.66 of their SS delay against the core's 0.71),
so a side that is early at SS is earlier at FF: a side left nearly a buffer
early came out 11 ps ahead of the core's earliest register in SHIFT at FF
(R12). The output side's
chain sits behind its mux and is matched with ``clk_sys`` as in FUNC_LO; a
second chain on the mux's ``clk_scan`` input then matches it with
``clk_scan`` as in SHIFT, where the side had arrived about 25 ps earlier
against the core than in FUNC_LO (R10). The input side's chain sits on the
mux's ``clk_scan`` input only and is matched with ``clk_scan`` as in SHIFT,
because ``clk_fe`` is asynchronous to the core and needs no delay. Each match
holds the clocks that its mode stops low, as the mode SDCs do. Then, within
each tree, every leaf whose registers arrive more than 30 ps before the
tree's latest leaf gets delay buffers between its net and its registers; the
last buffer of such a chain, which drives the registers, is a ``BUFx12f`` (in
R09 a ``BUFx4`` there drove 36 registers at 117 ps of clock slew at TT).
The four mux chain flops are clocked at the pins, ahead of every tree, so
their paths into the core need hold delay of about the core's insertion,
which repair adds in the data path.

Insertion and skew are measured per clock, mode and corner by
``flow/clock_skew.tcl`` over every register and macro clock pin below the
three tree roots (the OR and the side muxes), with extracted parasitics and
the sign-off derates. It leaves out the four mux chain flops, which are
timed like any other register. The targets are 350 ps of insertion and 80 ps
of skew at SS and FF.

The latest register's clock path at the tree stage is given below, with
placement parasitics on M6 and M7, the late derate of 1.05 and the SS
corner, for the rising edge and for the falling edge, which the OR passes
28 ps later and every buffer after it a few ps more. The figures are those
of R12's reference run, R11's tree on the placement without lock-up latches.
The register is ``u_demapper.u_window.queue[258]`` behind a gate copy at the
far end of a region net.

.. list-table:: Latest register of FUNC_HI at SS, tree stage (run R12, R11's tree)
   :header-rows: 1

   * - Part
     - Cells and wire
     - Rise (ps)
     - Fall (ps)
   * - Pin stage
     - port, port buffer, gate, OR
     - 78.1
     - 105.9
   * - Root
     - 65 um of wire, ``BUFx24``
     - 43.9
     - 49.8
   * - First level
     - 163 um of wire, ``BUFx24``
     - 66.0
     - 73.2
   * - Region cell
     - 81 um of wire, ``BUFx24``
     - 50.7
     - 56.0
   * - Tap
     - up to 120 um of wire, ``BUFx16f``
     - 84.4
     - 93.3
   * - Leaf driver and sink
     - gate copy with 19 sinks, its wire
     - 42.3
     - 42.9
   * - Total
     -
     - 365.4
     - 421.1

In FUNC_LO and SHIFT the same register arrives at 380.8 and 386.9 ps. The
difference lies in the pin stage, which takes 93.4 ps in FUNC_LO and 99.6 ps
in SHIFT: the ``clk_sys`` and ``clk_scan`` port buffers also drive the side
muxes, 200 um away for the output side, so their edges into the core's gates
are 8 to 10 ps slower than that of ``clk_hi``, and the AND of the scan gate
and the OR's third input are slower again. The earliest registers arrive at
306.1, 321.5 and 327.6 ps, so the skew at the tree stage is 59.3 ps at SS in
every mode, and 56.4 ps at FF with the sides balanced to within half a buffer
(67.5 ps in SHIFT at FF when a side could stop up to a buffer early).

SHIFT binds the budget. For 340 ps at the tree stage in SHIFT, everything
below the OR must fit in 240 ps, against 287 ps measured, and in FUNC_HI in
262 ps. Every buffer stage costs 33 to 42 ps at SS, and wires on M6 and M7
carry 12 ohm per um in the estimate, so a hop of 100 um with its loads adds
20 to 45 ps. Five buffers below the OR and about 400 um of wire from the OR
to the far corners of a 651 um tall core come to the 287 ps. The 340 / 60 ps
bar at the tree stage was set from R10 and R11, whose routing added 7 to 9 ps
of insertion and 15 to 20 ps of skew, mostly at the lock-up latches. For the
registers alone, routing R11's tree moved the insertion at SS by -0.4 to -6.3
ps and the skew by +9.7 to +14 ps: release 1.5's registers reach 365.0,
375.3 and 380.6 ps in FUNC_HI, FUNC_LO and SHIFT at SS, with 69.0 to 77.7 ps
of skew. Without the latches, R11's tree is therefore expected to miss the
350 ps target by about 15, 25 and 31 ps routed and to meet the skew target.

Fourth structure
----------------

A fourth structure was tried at the tree stage (run R12) on R11's placement
with the lock-up latches taken out. Each change was measured with
``flow/clock_skew.tcl`` on the balanced tree, with placement parasitics.

.. list-table:: Core clock at the tree stage (run R12), insertion / skew in ps
   :header-rows: 1

   * - Tree
     - FUNC_HI SS
     - FUNC_LO SS
     - SHIFT SS
     - Worst at FF
   * - R11's tree (reference)
     - 365.4 / 59.3
     - 380.8 / 59.3
     - 386.9 / 59.3
     - 67.5 skew in SHIFT
   * - Side muxes fed by buffers of their own
     - 365.4 / 55.6
     - 367.4 / 55.6
     - 373.6 / 55.6
     - 65.0 skew in SHIFT
   * - Gates and OR at the trunk's root, side feeds
     - 363.2 / 55.6
     - 363.7 / 55.6
     - 359.8 / 55.6
     - 68.0 skew in SHIFT
   * - Inverters for the trunk, region and tap cells
     - core mean 477, not measured further
     -
     -
     -
   * - Region cells at their taps' centroid
     - latest leaf 389, not measured further
     -
     -
     -

The inverting tree was meant to stop the falling edge's lag from growing
stage by stage. It lost time at the far end of every long wire, because a
clock inverter strong enough to drive the next wire has five times the input
capacitance of a ``BUFx24``: 163 um of wire into a ``CKINVDCx20`` took 62 ps
against 29 ps into a ``BUFx24``. Region cells at their taps' centroid moved
the long wires onto the trunk's last level, whose net then reached its loads
at 116 to 169 ps of slew. Splitting the region nets into groups of four or
three taps put 30 to 53 region cells beside the nodes, and legal placement
spread them over tens of um. Gates and OR at the root removed the root wire
and 10 ps from the OR, but the port buffers' wire to the gates added 16 ps,
so FUNC_HI gained 2 ps. Feeding the side muxes through buffers of their own
took 13 ps from FUNC_LO and SHIFT and nothing from FUNC_HI.

No structure met 340 / 60 ps at the tree stage in every mode and corner, so
none was routed, and the block keeps R11's tree. A structure is routed only
when it meets that bar, because a routed run with its ECO and sign-off takes
longer than a working day, and R11's tree is the one whose routed figures are
known. The side feeds (tA5 in the R12 record) are no worse than R11's tree in
any mode and corner and 13 ps better in FUNC_LO and SHIFT, but they miss the
bar too, and they stay a setting (``CTS_SIDE_FEEDS``), off. The lock-up latches stay
out (section Scan). In R11's routed run ``scan_lockup_15_0`` arrived at 381.9
ps in FUNC_HI at SS, against 365.0 ps for the latest register.

Scan
====

The flow swaps every flop outside the synchronizers and the mux chains for a
scan flop and stitches 16 chains by placement, ``scan_in[i]`` to
``scan_out[i]``, each of 830 or 831 flops. ASAP7's scan flops have only an
inverted output, so each chain inverts once per flop, and
``scan_chains.txt`` in the build folder lists the flops of each chain in
shift order. No chain ends on a synchronizer. Each ``scan_out`` is the AND of
its chain's last flop and ``test_mode``, so it is low in the functional
modes: the last flop has no reset, and a plain port buffer left the output
unknown after reset.

In SHIFT the registers take ``clk_scan`` through three trees: the core tree
below the OR and the input and output side trees below their muxes. All
three are balanced to one insertion within the skew target, so where a chain
passes from one tree into another, the step is an ordinary flop-to-flop path
on one clock. Sign-off times it in SHIFT at SS and FF, and the flow's hold
repair fixes its hold with delay in the data path. Within a chain the flops
of each tree follow one another, so a chain crosses between trees as few
times as possible and enters each tree at most once. The crossings follow
the placement: R11's gave four (chains 0, 1 and 2 from the core into the
input side, chain 15 from the core into the output side), and R14's gives
three (chains 0 and 1 into the input side, chain 15 into the output side).

A chain holds no lock-up latch. A latch acts on the falling edge, which
arrived at its leaf about 60 ps after the rising edge, so the latches that
the flow used to put at the crossings were the latest sinks of the core tree
in every routed run.

Supply feed
===========

The block's supply pins are its M7 straps, 0.544 um wide, with a strap of
each net every 2.7 um. M6 has straps of the same width and pitch, and the
macros have M5 straps of 0.312 um every 2.7 um down to their M4 pins. The
chip's M8 grid is taken as straps of each net at a 43.2 um pitch, those of
VSS half a pitch above those of VDD, starting 10.8 um above the core's south
edge. The IR-drop check feeds each net at 180 points on its M7 straps, which
``flow/power_sources.py`` wrote into the sign-off configuration when the M7
straps of a net were 10.8 um apart. The M7 offset has not moved since, so the
points still lie on straps of their own net, but they are now only every
fourth crossing of an M8 strap with the block's straps of that net. The drop
figures therefore rest on a quarter of the feed that the chip's grid would
give. Run R08's power grid record gives the drop with both lists.

Resets
======

There is one reset per domain: ``rst_fe_n``, ``rst_core_n`` and
``rst_sys_n``. The input and output sides synchronize both edges of their
reset in their own clock, so the handshake flops change only on a clock
edge. The core reset asserts the mux chain flops asynchronously and reaches
the core logic through a two-flop synchronizer on the core clock, assertion
and release alike. All other logic uses synchronous reset, because no ASAP7
scan flop has an asynchronous reset. The output FIFO is cleared when either
of its sides is in reset and the input FIFO when the core is. ``feq_ready`` is
low while the input side or the core is in reset, and ``dfr_valid`` is low
while the core or the output side is. Each reset must be held low for at
least 80 ns with the clocks of its domain running, which is 16 cycles of the
slowest of them (``clk_fe`` at 4.72 ns in FUNC_LO) and covers the
synchronizers on both sides of every crossing.

A reset of one side alone must leave both sides agreeing on where the FEQ's
stream stands. The FEQ cannot count the beats that a cleared input FIFO
would lose, and a lost setting, start beat or part of a symbol would leave
the parser reading every later beat differently from how it was sent. The
input FIFO is therefore cleared by the core reset alone. ``rst_fe_n`` only
holds its write side closed (``feq_ready`` low), and the FIFO, the parser and
the beat on offer keep their places. The other way round, a flop on the input
side records at each ``clk_fe`` edge of its copy of the core reset whether a
beat is on offer. Such a beat was sent before the reset, so when the FIFO
reopens it is taken and not written. The flop also clears whenever no beat is
on offer, so it cannot start set.

Settings
========

.. list-table::
   :header-rows: 1

   * - Setting
     - Values
     - After reset
     - Takes effect
   * - Rate mode
     - 0 (424 MHz profile, clk_sys), 1 (848 MHz profile, clk_hi)
     - 0
     - At the parser, between symbols
   * - Tones per symbol N
     - even, 8 to 16,384
     - 16,384
     - At the parser, from the next symbol
   * - Erasure threshold
     - 0 to 15 (0 marks nothing)
     - 0
     - Travels with each tone of the next symbol
   * - Parity bytes R
     - even, 0 to 16
     - 16
     - Only before the first symbol after a core reset
   * - Interleaver depth D
     - 1 to 128
     - 16
     - Only before the first symbol after a core reset

The threshold travels with every tone, through the window and the survivor
words, so a later setting can never overtake the tones of an earlier symbol,
however short. The tone count is used only by the parser, which marks
``last`` and ``term`` on the tones.

Step control and drain
======================

A drain step is taken when no tone is ready, the last tone seen was the last
tone of a symbol, and fewer than ``DRAIN_STEPS = 320`` drain steps have
followed that tone. A symbol that no tone follows therefore gets exactly 320
drain steps, and the block takes no step after them until the next tone
arrives. 320 covers ``L1`` (160), the stage-2 traceback and reorder (at most
130) and the packer. The drain counts steps, so cycles without a step (no
room at the back end, a clock switch) delay its end and do not shorten it. A
tone that arrives during the drain ends it, once the second step of a pair in
progress has been taken, and that symbol's own drain starts afresh after its
last tone. A tone in the middle of a symbol never gets a drain step, because
an invalid section would break the symbol's trellis; it waits for the next
tone.

An assertion in the step control checks that no tone reaches stage 2 more
than 256 core cycles after it left the input FIFO. Cycles without a step
because the input FIFO was empty inside a symbol, because the output side
had no room, or because of a clock switch are not counted, since they are
set by the neighbours and not by the block. At the profile rates the bound
holds with margin: 166 steps are 166 cycles in FUNC_HI and 211 cycles in
FUNC_LO at 393 M tones/s.

Floorplan
=========

The die is 132.408 um wide and 653.4 um tall, a core of 130.248 x 651.24 um
(about 1 : 5) inside a margin of 1.08 um. The core is sized so that the
synthesized cells and the 29,296 um2 of macros fill 52% of it; it is about
10% larger in each direction than the plan's 118 x 590 um because of the
cell count (see Size). The macros are placed by ``flow/place_macros.py`` in
bands, north to south. Positions here are in the die's frame, with the origin
at its south-west corner, as the final database gives them:

.. list-table::
   :header-rows: 1

   * - y (um)
     - Content
     - Orientation
   * - 485.7 to 652.3
     - Tone tables, four 2048x39 macros in a row, pins facing west channels
     - MX, clock and address at their south end
   * - 238.4 to 425.7
     - Survivor macros of stage 2, tone window, survivor macros of stage 1,
       south to north, in a column at the east edge (x 123.0 to 131.3)
     - R0
   * - 173.7 to 215.7
     - RS codeword buffers
     - R0
   * - 1.1 to 167.7
     - Deinterleaver, four 2048x39 macros in a row, pins facing west channels
     - R0, clock and address at their north end

The logic fills the middle between the two rows of large macros, with the
read registers of the large macros at the inner ends of their channels. The
FEQ pins, the clocks and the resets are on the west edge at y = 307.7 to
334.6 um, the deframer and status pins on the east edge at y = 194.1 to
229.6 um, and the scan pins and ``test_mode`` on the south edge on M5; the
other pins are on M4. Signals route on M2 to M7. The supply grid has M1 and M2 rails and straps on M5 to
M7, with M5 straps over every macro reaching its M4 supply pins; the M7
straps are the block's supply pins, where the chip's M8 grid feeds them.

Size
====

The plan estimated 50,000 cells. The synthesized design is larger, because a
16-state add-compare-select that closes in one cycle needs 64 twelve-bit and
96 three-input thirteen-bit adders per stage, and the register exchange keeps
16 registers of ``P`` entries per stage. Measured with the project's
synthesis (ASAP7 cells, hierarchy kept for the unit figures):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, depth 12
     - Cells, depth 24
   * - Register exchange, per stage
     - 6,548
     - 12,866
   * - Add-compare-select, per stage
     - 17,526
     - 17,526
   * - Rest of a SOVA stage (subset metrics, traceback, captures)
     - about 8,700
     - about 8,700
   * - Coset metrics with axis points, per stage
     - about 9,400
     - about 9,400
   * - Tone window, stage-2 slicer, reorder ring
     - about 7,800
     - about 7,800
   * - Demapper, flattened
     - 96,380
     - 111,247
   * - Packer, deinterleaver, RS decoder
     - about 22,500
     - about 22,500
   * - Whole block, flattened (run R02)
     - 112,544
     -

``RELIABILITY_DEPTH`` moves the count by about 1,300 cells a tone. It is set
to 12, the value of the accepted range nearest 50,000 cells. The limits allow
150,000 logic cells.

RTL freeze
==========

The RTL under ``rtl/`` is frozen at commit ``ccfe1b2``, the last change to
it, which every run from R02 on was built from. The first full pass to a
routed database (R05) called for no RTL change. It called for one change in
synthesis, which maps the RTL's arrays to registers one element a word so that
the registers keep their RTL names for the sign-off comparison (R06). From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test, stated in its commit message and in the run record in
``runs/`` that follows it.
