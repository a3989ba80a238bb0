// Map ring coverage

`timescale 1ns/1ps

// Sample on the falling edge, where the registers have settled. A step
// counts only when the reset was low before the edge that made it, so that a
// core reset in mid-traffic is not taken for a wrap.
module jp_ring_watch #(
  parameter int THREADS = 4
) (
  input logic       clk,
  input logic       rst,
  input logic [7:0] ring_head,
  input logic [7:0] ring_tail,
  input logic [7:0] fill
);

  localparam int RING = THREADS - 1;

  longint head_steps;
  longint head_wraps;
  longint tail_steps;
  longint tail_wraps;
  longint full_cycles;
  longint full_times;
  int     max_fill;
  bit     armed;
  logic   rst_before;
  logic [7:0] head_before;
  logic [7:0] tail_before;
  logic [7:0] fill_before;

  always @(negedge clk) begin
    if (armed && rst_before === 1'b0 && !$isunknown({ring_head, ring_tail, fill})) begin

      // Count pointer steps and wraps
      if (ring_head != head_before) begin
        head_steps++;
        if (head_before == 8'(RING - 1) && ring_head == 8'd0) head_wraps++;
      end
      if (ring_tail != tail_before) begin
        tail_steps++;
        if (tail_before == 8'(RING - 1) && ring_tail == 8'd0) tail_wraps++;
      end

      // Count full cycles and fills
      if (fill == 8'(THREADS)) begin
        full_cycles++;
        if (fill_before != 8'(THREADS)) full_times++;
      end
      if (int'(fill) > max_fill) max_fill = int'(fill);
    end

    // Arm at the first reset, since the registers are unknown before it
    if (rst === 1'b1) armed = 1'b1;
    rst_before = rst;
    head_before = ring_head;
    tail_before = ring_tail;
    fill_before = fill;
  end

  final begin
    $display("COVER map_ring threads %0d ring %0d head_steps %0d head_wraps %0d tail_steps %0d tail_wraps %0d full_cycles %0d full_times %0d max_fill %0d",
             THREADS, RING, head_steps, head_wraps, tail_steps, tail_wraps, full_cycles, full_times, max_fill);
  end

endmodule

`ifdef JP_RING_NETLIST

// Read the ring's flops in a flat netlist by their kept names. The scan flops
// give only QN, so every bit is inverted back, and the core's reset comes
// from its synchroniser's second flop.
bind jhansi_ppe jp_ring_watch #(.THREADS(4)) u_ring_watch (
  .clk       (clk),
  .rst       (~\u_core_reset.held$_DFF_P_ .QN),
  .ring_head ({6'd0, ~\u_core.u_map_if.ring_head[1]$_DFFE_PP_ .QN, ~\u_core.u_map_if.ring_head[0]$_DFFE_PP_ .QN}),
  .ring_tail ({6'd0, ~\u_core.u_map_if.ring_tail[1]$_DFFE_PP_ .QN, ~\u_core.u_map_if.ring_tail[0]$_DFFE_PP_ .QN}),
  .fill      ({5'd0, ~\u_core.u_map_if.fill[2]$_DFF_P_ .QN, ~\u_core.u_map_if.fill[1]$_DFF_P_ .QN,
               ~\u_core.u_map_if.fill[0]$_DFF_P_ .QN})
);

`else

bind jp_map_if jp_ring_watch #(.THREADS(THREADS)) u_ring_watch (
  .clk       (clk_core),
  .rst       (rst),
  .ring_head (8'(ring_head)),
  .ring_tail (8'(ring_tail)),
  .fill      (8'(fill))
);

`endif
