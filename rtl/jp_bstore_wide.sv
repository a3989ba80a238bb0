// Bundle store macro, 256 x 128

module jp_bstore_wide (
  input  logic         clk,
  input  logic         gate_open,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_inject,
  output logic         bist_error
);

  localparam int WIDTH = 128;

  logic             select;
  logic             select_change;
  logic             bist_access;
  logic             leaf_enable;
  logic             macro_clk;
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] bist_pattern;
  logic             compare_pending;
  logic             compare_data;

  // Follow the BIST select with a local copy. The controller raises the select
  // a cycle ahead of its first access, and its one flop could not reach every
  // multiplexer of all ten macros in a cycle.
  assign select_change = bist_sel ^ select;

  // Select the BIST access
  assign bist_access = select & (bist_write | bist_read);
  assign bist_pattern = {{(WIDTH-1){bist_data}}, bist_data ^ bist_inject};
  assign macro_ce = select ? bist_access : ce;
  assign macro_we = select ? bist_write : we;
  assign macro_addr = select ? bist_addr : addr;
  assign macro_wdata = select ? bist_pattern : wdata;

  // Hold the leaf open while a compare is in flight, because flops behind a
  // closed gate keep their value.
  assign leaf_enable = ce | bist_access | compare_pending | bist_error | select_change | gate_open;

  // Gate the macro clock
  jp_clock_gate u_leaf_gate (
    .clk     (clk),
    .enable  (leaf_enable),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  // Connect the macro
  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // Register the select and the BIST read
  always_ff @(posedge macro_clk) begin
    select <= bist_sel;
    compare_pending <= select & bist_read;
    compare_data <= bist_data;
  end

  // Compare the read word with the background
  always_ff @(posedge macro_clk) begin
    bist_error <= compare_pending & (rdata != {WIDTH{compare_data}});
  end

endmodule
