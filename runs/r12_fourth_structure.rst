R12: a fourth clock structure at the tree stage
================================================

R12 tries changes to the core clock tree at the tree stage, on R11's placed
database with its four scan lock-up latches taken out (their data nets joined
to the next flop's scan input). Each try runs ``flow/cts.tcl`` and
``flow/clock_balance.tcl`` from the flow of ``0fb3ede`` with its settings
changed, and then ``flow/clock_skew.tcl`` on the balanced database with
placement parasitics (clock nets on M6 and M7), in every mode at SS and FF.
The bar for routing a structure was 340 ps of insertion and 60 ps of skew at
the tree stage in every mode and at both corners, which leaves the 7 to 9 ps
of insertion and 15 to 20 ps of skew that routing added in R10 and R11.

Tries
=====

Insertion / skew of the core clock in ps (``clk_hi`` in FUNC_HI, ``clk_sys``
in FUNC_LO, ``clk_scan`` in SHIFT). A dash marks a figure that the try did
not reach: tries that were clearly worse at the balancing stage were stopped
there, and their figure is the balancing stage's latest leaf (mean arrival of
a leaf's registers with both functional clocks) or the core's mean arrival.

.. list-table::
   :header-rows: 1

   * - Try
     - Change against R11's tree
     - FUNC_HI SS
     - FUNC_LO SS
     - SHIFT SS
     - FF (HI / LO / SHIFT)
   * - tR11
     - none (reference)
     - 365.4 / 59.3
     - 380.8 / 59.3
     - 386.9 / 59.3
     - 270.1 / 56.4, 279.8 / 56.4, 282.2 / 67.5
   * - tD1
     - none, balancing with the last side buffer added while a side is more than half a buffer early (``a966cd3``)
     - 365.4 / 59.3
     - 380.8 / 59.3
     - 386.9 / 59.3
     - 270.1 / 56.4, 279.8 / 56.4, 282.2 / 56.4
   * - t1
     - trunk and region cells ``CKINVDCx20``, taps ``CKINVDCx10``
     - core mean 477.0
     - \-
     - \-
     - \-
   * - t4
     - region cells at their taps' centroid
     - latest leaf 389.2
     - \-
     - \-
     - \-
   * - t5
     - as t4, at most 4 taps per region cell
     - latest leaf 397.2
     - \-
     - \-
     - \-
   * - t7
     - at most 4 taps per region cell, cells at the node
     - latest leaf 382.1
     - \-
     - \-
     - \-
   * - t8
     - at most 3 taps per region cell, cells at the node
     - latest leaf 414.2
     - \-
     - \-
     - \-
   * - t9
     - as t7, cells 30% of the way to their taps
     - latest leaf 390.8
     - \-
     - \-
     - \-
   * - tA1
     - gates and OR at the trunk's root, side muxes fed by buffers of their own
     - 363.2 / 55.6
     - 363.7 / 55.6
     - 359.8 / 55.6
     - 274.7 / 53.1, 274.8 / 57.6, 267.7 / 68.0
   * - tA2
     - as tA1, taps of at most 6 drivers within 60 um
     - 369.0 / 55.1
     - 369.5 / 55.1
     - 365.6 / 55.1
     - 282.7 / 56.7, 282.7 / 65.5, 275.6 / 75.9
   * - tA5
     - side muxes fed by buffers of their own
     - 365.4 / 55.6
     - 367.4 / 55.6
     - 373.6 / 55.6
     - 270.1 / 53.1, 271.6 / 56.1, 275.3 / 65.0

R11's tree has a latest leaf of 378.6 ps by the same measure. Five more tries
were stopped before their balancing stage ended: the inverting tree with the
region cells 60% of the way to their taps, the inverting tree with a
``CKINVDCx10`` root level, t5 with a 20 ps leaf window, tA1 with a 20 ps
leaf window, and tA1 with at most 8 taps per region cell, whose balancing
stage had matched tA1's to the 0.1 ps because no region cell drove more.

Causes
======

The latest register's path in tR11 (specification, section Clock tree) runs
through the pin stage (78.1 ps), five buffer stages of 33 to 42 ps each and
about 400 um of wire at 12 ohm per um. The tap stage alone costs 84 ps, of
which 43 ps is the region net's wire to a tap 120 um from its node.

* Inverters (t1). A clock inverter that can drive the next long wire has five
  times a ``BUFx24``'s input capacitance (11.9 against 2.35 fF), so each long
  wire into one got slower: 163 um into a ``CKINVDCx20`` took 62 ps, against
  29 ps into a ``BUFx24``. The falling edge's lag did stop growing.
* Region cells moved towards their taps (t4, t5, t9). The long wires moved
  onto the trunk's last level, whose net reached its region cells at 116 to
  169 ps of slew (t4), and the latest leaf came 11 to 19 ps later.
* Smaller region groups (t7, t8). More region cells stood beside each node,
  legal placement spread them over tens of um, and the last trunk net took
  up to 70 ps to reach them (t8).
* Gates and OR at the root (tA1). The root wire and 10 ps of the OR's delay
  went, but the port buffers' 65 um of wire to the gates added 16 ps, so
  FUNC_HI gained 2 ps. FUNC_LO and SHIFT gained from the side feeds.
* Side feeds (tA5). With the side muxes on buffers of their own, the
  ``clk_sys`` and ``clk_scan`` port buffers drive only the core's gates, and
  FUNC_LO came 13 ps earlier. FUNC_HI did not change.

R11's balancing stopped while a side was up to a buffer early at SS. Its
chains scale less than the core from SS to FF, so in SHIFT at FF the input
side came ahead of the core's earliest register and set the skew (67.5 ps in
tR11). tD1 balances tR11's trees again with the last buffer added while a
side is more than half a buffer early: the input side ends 9.2 ps and the
output side 5.6 ps after the core's mean at SS in SHIFT, and the skew in SHIFT
at FF is 56.4 ps, the core's own.

No try met the bar, so none was routed, and the next release keeps R11's
tree without the lock-up latches. The settings of these tries stay in the
flow, off by default (``CTS_TRUNK_CELLS``, ``CTS_REGION_CELL``,
``CTS_REGION_PULL``, ``CTS_PIN_STAGE_AT_ROOT``, ``CTS_SIDE_FEEDS``).

The output side's ``clk_sys`` in FUNC_HI, whose 62 sinks are matched to the
core in FUNC_LO, reads 366.6 ps at the tree stage in tR11 and tD1 (344.5 ps
with the side feeds of tA5); routed, release 1.5 gave 324.4 ps.

Not done
========

* No try was routed, so the routing's change of insertion and skew is known
  only from R10 and R11.
* The stopped tries have no figure per mode and corner.
* The latch-free placement is R11's with the latches taken out by a probe,
  not the new stitcher's output; the stitcher gives the same chains with the
  latches left out.
