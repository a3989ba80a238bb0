// Branch and loop unit

module jp_branch #(
  parameter int THREADS = 4
) (
  input  logic                      clk_core,
  input  logic                      rst,
  input  logic                      gate_open,
  input  logic                      test_en,

  // E stage
  input  logic                      e_valid,
  input  logic [2:0]                e_thread,
  input  logic                      e_illegal,
  input  logic                      e_ja,
  input  logic                      e_jcc,
  input  logic [3:0]                e_cond,
  input  logic                      e_cmp32,
  input  logic                      e_call,
  input  logic                      e_exit,
  input  logic                      e_loop,
  input  logic                      e_loopset,
  input  logic [1:0]                e_counter,
  input  logic [3:0]                e_entry,
  input  logic [63:0]               a,
  input  logic [63:0]               b,
  input  logic                      fault,
  input  logic [3:0]                fault_cause,

  // outcome
  output logic                      redirect,
  output logic                      call,
  output logic                      finish,
  output logic [2:0]                verdict,
  output logic [3:0]                cause,

  // counters and loop bounds
  input  logic [THREADS-1:0]        program_start,
  input  logic                      bound_we,
  input  logic [3:0]                bound_index,
  input  logic [15:0]               bound_data,
  output logic [15:0][15:0]         bounds
);

  // Compare the operands
  logic        signed_compare;
  logic [64:0] left;
  logic [64:0] right;
  logic        equal;
  logic        less;
  logic        any_set;
  logic [63:0] both;
  logic        condition;

  assign signed_compare = (e_cond == 4'h6) | (e_cond == 4'h7) | (e_cond == 4'hc) | (e_cond == 4'hd);
  assign left = e_cmp32 ? {{33{signed_compare & a[31]}}, a[31:0]} : {signed_compare & a[63], a};
  assign right = e_cmp32 ? {{33{signed_compare & b[31]}}, b[31:0]} : {signed_compare & b[63], b};
  assign equal = left == right;
  assign less = $signed(left) < $signed(right);
  assign both = a & b;
  assign any_set = e_cmp32 ? (both[31:0] != 32'b0) : (both != 64'b0);

  always_comb begin
    case (e_cond)
      4'h1: condition = equal;
      4'h2, 4'h6: condition = ~less & ~equal;
      4'h3, 4'h7: condition = ~less;
      4'h4: condition = any_set;
      4'h5: condition = ~equal;
      4'ha, 4'hc: condition = less;
      default: condition = less | equal;
    endcase
  end

  // Read the loop counter, padding the threads to a power of two so that no index reads past the end
  localparam int ThreadBits = $clog2(THREADS);
  localparam int ThreadSlots = 1 << ThreadBits;

  logic [THREADS-1:0][3:0][15:0]     counters;
  logic [ThreadSlots-1:0][3:0][15:0] slot_counters;
  logic [15:0]                       count;
  logic                              count_zero;

  assign slot_counters = (ThreadSlots * 64)'(counters);
  assign count = slot_counters[e_thread[ThreadBits-1:0]][e_counter];
  assign count_zero = count == 16'b0;

  // Resolve slot 2
  logic exit_abort;

  assign exit_abort = e_exit & (a > 64'd4);
  assign redirect = e_ja | (e_jcc & condition) | (e_loop & ~count_zero);
  assign call = e_call;
  assign finish = e_illegal | e_exit | fault | (e_loop & count_zero);

  always_comb begin
    verdict = 3'd0;
    if (e_illegal) begin
      cause = 4'd1;
    end else if (fault) begin
      cause = fault_cause;
    end else if (e_loop) begin
      cause = 4'd4;
    end else if (exit_abort) begin
      cause = 4'd5;
    end else begin
      cause = 4'd0;
      verdict = a[2:0];
    end
  end

  // Update the counters
  for (genvar t = 0; t < THREADS; t++) begin : g_counters
    logic here;
    logic clk_counters;
    logic [3:0][15:0] value;

    assign here = e_valid & (e_thread == 3'(t)) & (e_loop | e_loopset);

    jp_clock_gate u_gate (.clk(clk_core), .enable(here | program_start[t] | gate_open), .test_en(test_en),
                          .gclk(clk_counters));

    always_ff @(posedge clk_counters) begin
      if (program_start[t]) begin
        value <= '0;
      end else if (here && e_loopset) begin
        value[e_counter] <= bounds[e_entry];
      end else if (here && !count_zero) begin
        value[e_counter] <= count - 16'd1;
      end
    end

    assign counters[t] = value;
  end

  // Hold the loop-bound table
  logic clk_bounds;

  jp_clock_gate u_gate_bounds (.clk(clk_core), .enable(bound_we | gate_open), .test_en(test_en),
                               .gclk(clk_bounds));

  always_ff @(posedge clk_bounds) begin
    if (rst) begin
      bounds <= '0;
    end else if (bound_we) begin
      bounds[bound_index] <= bound_data;
    end
  end

endmodule
