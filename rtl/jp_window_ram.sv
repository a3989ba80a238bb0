// Packet window macro, 128 x 64

module jp_window_ram (
  input  logic        clk,
  input  logic        gate_open,
  input  logic        test_en,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_sel,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_inject,
  output logic        bist_error
);

  localparam int ADDR = 7;

  logic            select;
  logic            select_change;
  logic            bist_in_range;
  logic            bist_write_here;
  logic            bist_read_here;
  logic            leaf_enable;
  logic            macro_clk;
  logic            macro_re;
  logic            macro_we;
  logic [ADDR-1:0] macro_raddr;
  logic [ADDR-1:0] macro_waddr;
  logic [63:0]     macro_wdata;
  logic [63:0]     macro_wmask;
  logic [63:0]     bist_pattern;
  logic            compare_pending;
  logic            compare_data;

  // Follow the BIST select with a local copy. The controller raises the select
  // a cycle ahead of its first access, and its one flop could not reach every
  // multiplexer of all ten macros in a cycle.
  assign select_change = bist_sel ^ select;

  // Ignore BIST addresses past the depth
  assign bist_in_range = bist_addr[7:ADDR] == '0;
  assign bist_write_here = select & bist_write & bist_in_range;
  assign bist_read_here = select & bist_read & bist_in_range;

  // Select the BIST access
  assign bist_pattern = {{63{bist_data}}, bist_data ^ bist_inject};
  assign macro_re = select ? bist_read_here : re;
  assign macro_we = select ? bist_write_here : we;
  assign macro_raddr = select ? bist_addr[ADDR-1:0] : raddr;
  assign macro_waddr = select ? bist_addr[ADDR-1:0] : waddr;
  assign macro_wdata = select ? bist_pattern : wdata;
  assign macro_wmask = select ? '1 : wmask;

  // Hold the leaf open while a compare is in flight, because flops behind a
  // closed gate keep their value.
  assign leaf_enable = re | we | bist_write_here | bist_read_here | compare_pending | bist_error | select_change |
                       gate_open;

  // Gate the macro clock
  jp_clock_gate u_leaf_gate (
    .clk     (clk),
    .enable  (leaf_enable),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  // Connect the macro
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_re),
    .rclk      (macro_clk),
    .wdata_in  (macro_wdata),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_we),
    .wmask_in  (macro_wmask),
    .wclk      (macro_clk)
  );

  // Register the select and the BIST read
  always_ff @(posedge macro_clk) begin
    select <= bist_sel;
    compare_pending <= bist_read_here;
    compare_data <= bist_data;
  end

  // Compare the read word with the background
  always_ff @(posedge macro_clk) begin
    bist_error <= compare_pending & (rdata != {64{compare_data}});
  end

endmodule
