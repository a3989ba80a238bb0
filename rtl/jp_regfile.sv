// Thread register file

module jp_regfile (
  input  logic              clk_core,
  input  logic              gate_open,
  input  logic              test_en,

  input  logic              lane0_we,
  input  logic [3:0]        lane0_dst,
  input  logic [63:0]       lane0_data,
  input  logic              lane1_we,
  input  logic [3:0]        lane1_dst,
  input  logic [63:0]       lane1_data,
  input  logic              port3_we,
  input  logic [3:0]        port3_dst,
  input  logic [63:0]       port3_data,
  input  logic              start_we,
  input  logic [63:0]       start_data,

  output logic [9:0][63:0]  regs
);

  // Hold the write data at zero unless this thread writes, so that the other
  // threads' results do not toggle the ten write selects below. The wires are
  // kept, since synthesis would else fold the gates into each select.
  (* keep *) logic [63:0] lane0_value;
  (* keep *) logic [63:0] lane1_value;
  (* keep *) logic [63:0] port3_value;

  assign lane0_value = lane0_data & {64{lane0_we}};
  assign lane1_value = lane1_data & {64{lane1_we}};
  assign port3_value = port3_data & {64{port3_we}};

  for (genvar r = 0; r < 10; r++) begin : g_reg
    logic hit0;
    logic hit1;
    logic hit3;
    logic hit_start;
    logic write;
    logic clk_reg;
    logic [63:0] next;
    logic [63:0] value;

    // Match the write ports
    assign hit0 = lane0_we && lane0_dst == 4'(r);
    assign hit1 = lane1_we && lane1_dst == 4'(r);
    assign hit3 = port3_we && port3_dst == 4'(r);
    if (r == 1) begin : g_length
      assign hit_start = start_we;
    end else begin : g_plain
      assign hit_start = 1'b0;
    end
    assign write = hit0 | hit1 | hit3 | hit_start;

    // Pick the youngest writer
    always_comb begin
      if (hit_start) begin
        next = start_data;
      end else if (hit3) begin
        next = port3_value;
      end else if (hit1) begin
        next = lane1_value;
      end else begin
        next = lane0_value;
      end
    end

    jp_clock_gate u_gate (.clk(clk_core), .enable(write | gate_open), .test_en(test_en), .gclk(clk_reg));

    always_ff @(posedge clk_reg) begin
      if (write) begin
        value <= next;
      end
    end

    assign regs[r] = value;
  end

endmodule
