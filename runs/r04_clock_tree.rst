=================================================
R04: clock trees, from the tree builder to a trunk
=================================================

Three trees were built on the placed database of R03, at SS and FF with the
flow SDC and clocks propagated. Insertion and skew come from
``flow/clock_skew.tcl`` in FUNC_HI at SS, over the register and macro clock
pins below the muxes.

R04a, the tree builder alone on the three mux outputs, stopped the
register tree at nine to ten levels and left the datapath clock gates'
outputs without a tree, because a net named in ``-clk_nets`` gets a tree only
if it is listed::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 4611
   [INFO CTS-0101]  Average sink wire length 349.42 um
   [INFO CTS-0102]  Path depth 9 - 10
   worst slack max -14478.4

R04b put a trunk of our own ahead of the builder: a root buffer on the
core's vertical centre line and three levels of ``BUFx24`` down to eight taps,
one for each band of rows, with every register and clock gate on the tap of
its band and every gate output listed for the builder. The registers behind
the three gates with 1,458 to 2,270 registers each, spread over half the
core, came out far behind the rest, because those gates sat at a tap and
then needed a deep tree of their own.

R04c moved the gates with more than 200 registers to the trunk root, two
levels ahead of the taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ps)
     - Skew (ps)
     - Mean core tree delay from its mux (ps)
   * - R04b
     - 930.6
     - 471.1
     - 509.2
   * - R04c
     - 651.7
     - 187.8
     - 399.6

The path of a register on the core tree in R04c at SS shows where the time
goes::

   ^ clk_hi (in)                                   30.9
   ^ u_clock_control.u_hi_gate.u_cell/GCLK          54.2
   ^ u_clock_control.u_func_or.u_cell/Y             86.7
   ^ u_clock_control.u_core_mux.u_cell/Y           151.2
   ^ trunk_root4058/Y (BUFx24)                     218.2
   ^ trunk_lower4059/Y (BUFx24)                    319.7
   ^ trunk_lower_lower4060/Y (BUFx24)              376.8
   ^ trunk_lower_lower_lower4061/Y (BUFx24)        414.1
   ^ clkbuf_4_10__f_..._clk4061/Y                  498.0
   ^ ..._u_macro/CLK                               511.6

About 150 ps is spent in the gate, OR and mux at the pins against the
plan's 100, and 260 ps in the trunk, whose first level drives 160 um of wire
into two ``BUFx24`` inputs at the kit's M5 clock-wire resistance. The latest
sink is a tone-table macro, hung 83 um away from the nearest register leaf of
its band. R04c is the tree that the first full pass (R05) routes. Insertion and skew
both miss the targets of 350 ps and 80 ps and stand as open items.

R04d ran the balancing stage (``CTS_BALANCE = sides leaves``) on R04c. The side
trees took 11 buffers each to reach the core tree's mean of 399.6 ps from its
mux, and three rounds of leaf chains added 6,383 buffers of 25.7 ps each.
Every round overshot a little, because the last buffer of a chain drives the
registers and is slower than the others, so the latest leaf moved from 718.7
to 814.1 ps:

.. list-table::
   :header-rows: 1

   * - FUNC_HI at SS
     - R04c
     - R04d
   * - clk_hi insertion (ps)
     - 651.7
     - 775.6
   * - clk_hi skew (ps)
     - 187.8
     - 81.3
   * - clk_sys (output side) insertion / skew (ps)
     - 333.3 / 49.5
     - 839.4 / 54.4
   * - clk_fe (input side) insertion / skew (ps)
     - 180.3 / 5.5
     - 814.0 / 10.1

Repair after R04d reached setup -13.6 ps and left hold at -491.2 ps on
``u_clock_control.u_enable_sync.first[0]``, whose data comes from the clk_hi
mux chain flop clocked at the pin, about 800 ps ahead of the core registers::

   [INFO RSZ-0046] Found 8662 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

R04c repairs to +10 ps of hold at the same place, so the routed pass keeps
R04c and leaves balancing off. Balancing only helps once the insertion
itself comes down, since every picosecond it adds to the core tree is hold
to be repaired on the mux chain paths.
