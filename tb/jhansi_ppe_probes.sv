// Jhansi-PPE testbench probes, outside sign-off

`timescale 1ns/1ps

package jp_probe;

  localparam int MACROS = 10;
  localparam int STUCK_ADDRESS = 5;

  // Macro clocks and the planted fault
  int macros_bound;
  longint macro_edges [MACROS];
  int planted_macro = -1;

  // Root clock gates
  int core_gate_bound;
  int twin_gate_bound;
  longint core_gate_edges;
  longint twin_gate_edges;
  realtime twin_last_edge;

  // Register port's held fields
  int port_probes_bound;
  int held_changes;

  function automatic bit contains(string text, string part);
    if (part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Number the macros as MBIST_STAT does, from the instance path
  function automatic int macro_number(string path);
    if (contains(path, "u_bank0_wide")) return 0;
    if (contains(path, "u_bank0_narrow")) return 1;
    if (contains(path, "u_bank1_wide")) return 2;
    if (contains(path, "u_bank1_narrow")) return 3;
    for (int t = 0; t < 4; t++) if (contains(path, $sformatf("g_stack[%0d]", t))) return 4 + t;
    if (contains(path, "u_window_even")) return 8;
    if (contains(path, "u_window_odd")) return 9;
    return -1;
  endfunction

  function automatic int bind_macro(string path);
    int number;
    number = macro_number(path);
    if (number < 0) $display("probe: ERROR no macro number for %s", path);
    else macros_bound++;
    return number;
  endfunction

endpackage

// Count a macro's clock edges and hold one of its bits at 0 when planted. The
// bit is cleared on the falling edge, after the write of the rising edge, so it
// acts as a cell stuck at 0.
module jp_probe_ram128 (input logic clk);
  int number;
  initial number = jp_probe::bind_macro($sformatf("%m"));
  always @(posedge clk) if (number >= 0) jp_probe::macro_edges[number]++;
  always @(negedge clk)
    if (number >= 0 && jp_probe::planted_macro == number) fakeram_256x128.mem[jp_probe::STUCK_ADDRESS][7 + number] = 1'b0;
endmodule

module jp_probe_ram64 (input logic clk);
  int number;
  initial number = jp_probe::bind_macro($sformatf("%m"));
  always @(posedge clk) if (number >= 0) jp_probe::macro_edges[number]++;
  always @(negedge clk)
    if (number >= 0 && jp_probe::planted_macro == number) fakeram_256x64.mem[jp_probe::STUCK_ADDRESS][7 + number] = 1'b0;
endmodule

module jp_probe_stack (input logic clk);
  int number;
  initial number = jp_probe::bind_macro($sformatf("%m"));
  always @(posedge clk) if (number >= 0) jp_probe::macro_edges[number]++;
  always @(negedge clk)
    if (number >= 0 && jp_probe::planted_macro == number) fakeregfile_64x64.mem[jp_probe::STUCK_ADDRESS][7 + number] = 1'b0;
endmodule

module jp_probe_window (input logic clk);
  int number;
  initial number = jp_probe::bind_macro($sformatf("%m"));
  always @(posedge clk) if (number >= 0) jp_probe::macro_edges[number]++;
  always @(negedge clk)
    if (number >= 0 && jp_probe::planted_macro == number) fakeregfile_128x64.mem[jp_probe::STUCK_ADDRESS][7 + number] = 1'b0;
endmodule

bind fakeram_256x128 jp_probe_ram128 u_probe (.clk(clk));
bind fakeram_256x64 jp_probe_ram64 u_probe (.clk(clk));
bind fakeregfile_64x64 jp_probe_stack u_probe (.clk(rclk));
bind fakeregfile_128x64 jp_probe_window u_probe (.clk(rclk));

// Count the edges of the core and twin root gates
module jp_probe_gate (input logic gclk);
  int kind;
  initial begin
    string path;
    path = $sformatf("%m");
    kind = 0;
    if (jp_probe::contains(path, "u_core_gate")) begin
      kind = 1;
      jp_probe::core_gate_bound++;
    end else if (jp_probe::contains(path, "u_twin_gate")) begin
      kind = 2;
      jp_probe::twin_gate_bound++;
    end
  end
  always @(posedge gclk) begin
    if (kind == 1) jp_probe::core_gate_edges++;
    if (kind == 2) begin
      jp_probe::twin_gate_edges++;
      jp_probe::twin_last_edge = $realtime;
    end
  end
endmodule

bind ICGx1_ASAP7_75t_R jp_probe_gate u_probe (.gclk(GCLK));

// Check that the register port's held access stands still while its request
// is crossing. This binds only where the register port is a module of its own,
// which a flattened netlist is not.
module jp_probe_port (
  input logic        cfg_clk,
  input logic        cfg_rst,
  input logic        port_request,
  input logic [1:0]  held_target,
  input logic        held_we,
  input logic [11:0] held_addr,
  input logic [31:0] held_wdata
);
  logic [46:0] held;
  logic [46:0] taken;
  logic        crossing;

  initial begin
    jp_probe::port_probes_bound++;
    crossing = 1'b0;
  end

  always @(negedge cfg_clk) begin
    held = {held_target, held_we, held_addr, held_wdata};
    if (cfg_rst || !port_request) begin
      crossing = 1'b0;
    end else if (!crossing) begin
      crossing = 1'b1;
      taken = held;
    end else if (held !== taken) begin
      jp_probe::held_changes++;
      if (jp_probe::held_changes <= 4)
        $display("probe: ERROR held access changed from %012h to %012h while its request was crossing", taken, held);
      taken = held;
    end
  end
endmodule

bind jp_cfg_port jp_probe_port u_probe (
  .cfg_clk      (cfg_clk),
  .cfg_rst      (cfg_rst),
  .port_request (port_request),
  .held_target  (held_target),
  .held_we      (held_we),
  .held_addr    (held_addr),
  .held_wdata   (held_wdata)
);
