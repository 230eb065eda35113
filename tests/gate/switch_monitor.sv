// Rate switch time and core clock pulse widths in a netlist run of the bench
`timescale 1ns/1ps

module gate_switch_monitor;

  `include "gate_nets.svh"

  localparam real EdgeToleranceNs = 0.002;
  localparam real ArmDelayNs = 8.0;

  wire core_clock = `GATE_CORE_CLOCK ;
  wire hi_gated = `GATE_HI_GATED ;
  wire sys_gated = `GATE_SYS_GATED ;
  wire rate_flop = `GATE_RATE_FLOP ;
  wire switch_flop = `GATE_SWITCH_FLOP ;

  // armed from a while after each core reset until the next one
  // The parser's rate flop and the controller's switch flop may hold either
  // polarity, so their levels a while after reset are taken as the 424 MHz
  // profile and as no switch.
  bit   armed = 1'b0;
  real  shortest_phase_ns;
  logic rate_low;
  logic switch_idle;

  always @(hillerod_sdm_tb.rst_core_n) begin
    armed = 1'b0;
    if (hillerod_sdm_tb.rst_core_n === 1'b1) begin
      #(ArmDelayNs);
      if (hillerod_sdm_tb.rst_core_n === 1'b1) begin
        shortest_phase_ns = (hillerod_sdm_tb.hi_period_ns < hillerod_sdm_tb.sys_period_ns
                             ? hillerod_sdm_tb.hi_period_ns : hillerod_sdm_tb.sys_period_ns) / 2.0;
        rate_low = rate_flop;
        switch_idle = switch_flop;
        if ((rate_low !== 1'b0 && rate_low !== 1'b1) || (switch_idle !== 1'b0 && switch_idle !== 1'b1))
          $display("SWITCH ERROR at %0.3f ns: rate flop %b and switch flop %b after reset", $realtime, rate_low,
                   switch_idle);
        armed = 1'b1;
      end
    end
  end

  // switch time, from the rate flop to the end of the hold at the switch flop
  bit   pending = 1'b0;
  bit   to_hi;
  bit   holding;
  real  request_ns;
  real  first_edge_ns;
  int   sys_edges;
  int   switches_up = 0;
  int   switches_down = 0;
  real  slowest_up = 0.0;
  real  slowest_down = 0.0;

  always @(rate_flop) begin
    if (armed) begin
      if (pending)
        $display("SWITCH ERROR at %0.3f ns: request while the switch from %0.3f ns is still open", $realtime, request_ns);
      pending = 1'b1;
      to_hi = rate_flop !== rate_low;
      holding = 1'b0;
      request_ns = $realtime;
      first_edge_ns = -1.0;
      sys_edges = 0;
    end
  end

  always @(posedge hillerod_sdm_tb.clk_sys) begin
    if (pending)
      sys_edges++;
  end

  task automatic first_edge(input bit new_hi);
    if (armed && pending && to_hi == new_hi && first_edge_ns < 0.0)
      first_edge_ns = $realtime;
  endtask

  always @(posedge hi_gated)
    first_edge(1'b1);

  always @(posedge sys_gated)
    first_edge(1'b0);

  always @(switch_flop) begin
    real cycles;
    if (armed && pending) begin
      if (switch_flop !== switch_idle) begin
        holding = 1'b1;
      end else if (holding) begin
        pending = 1'b0;
        cycles = ($realtime - request_ns) / hillerod_sdm_tb.sys_period_ns;
        if (first_edge_ns < 0.0)
          $display("SWITCH ERROR at %0.3f ns: hold dropped before the first edge from %0s", $realtime,
                   to_hi ? "clk_hi" : "clk_sys");
        $display("SWITCH to %0s: request at %0.3f ns, first edge from it at %0.3f ns (%0.2f cycles), hold dropped at %0.3f ns, %0.2f clk_sys cycles (%0d clk_sys edges)",
                 to_hi ? "clk_hi" : "clk_sys", request_ns, first_edge_ns,
                 (first_edge_ns - request_ns) / hillerod_sdm_tb.sys_period_ns, $realtime, cycles, sys_edges);
        if (to_hi) begin
          switches_up++;
          if (cycles > slowest_up)
            slowest_up = cycles;
        end else begin
          switches_down++;
          if (cycles > slowest_down)
            slowest_down = cycles;
        end
      end
    end
  end

  // core clock pulses
  real last_edge_ns = -1.0;
  real shortest_high_ns = 1.0e9;
  real shortest_low_ns = 1.0e9;
  int  phases = 0;
  int  glitches = 0;

  always @(core_clock) begin
    real width;
    if (!armed || hillerod_sdm_tb.test_mode !== 1'b0) begin
      last_edge_ns = -1.0;
    end else begin
      if (last_edge_ns >= 0.0) begin
        width = $realtime - last_edge_ns;
        phases++;
        if (core_clock === 1'b0 && width < shortest_high_ns)
          shortest_high_ns = width;
        if (core_clock === 1'b1 && width < shortest_low_ns)
          shortest_low_ns = width;
        if (width < shortest_phase_ns - EdgeToleranceNs) begin
          glitches++;
          if (glitches <= 10)
            $display("GLITCH at %0.3f ns: core clock %s for %0.3f ns", $realtime, core_clock === 1'b0 ? "high" : "low",
                     width);
        end
      end
      last_edge_ns = $realtime;
    end
  end

  final begin
    $display("PULSES %0d core clock phases, shortest high %0.3f ns, shortest low %0.3f ns, limit %0.3f ns, %0d shorter",
             phases, shortest_high_ns, shortest_low_ns, shortest_phase_ns, glitches);
    $display("SWITCHES up %0d (slowest %0.2f clk_sys cycles), down %0d (slowest %0.2f), open %0d",
             switches_up, slowest_up, switches_down, slowest_down, pending);
  end

endmodule

bind hillerod_sdm_tb gate_switch_monitor u_switch_monitor ();
