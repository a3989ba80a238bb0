// Multiply and divide unit

module jp_muldiv (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        gate_open,
  input  logic        test_en,

  // operation from E
  input  logic        offer,
  input  logic        start,
  input  logic [1:0]  kind,
  input  logic        alu32,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [2:0]  thread,
  input  logic [3:0]  dst,

  // program end of a thread
  input  logic        end_valid,
  input  logic [2:0]  end_thread,

  // third write port
  input  logic        grant,
  output logic        write,
  output logic [2:0]  write_thread,
  output logic [3:0]  write_dst,
  output logic [63:0] write_data,
  output logic        ready,

  output logic        busy
);

  localparam logic [1:0] KindMul = 2'd0;
  localparam logic [1:0] KindDiv = 2'd1;
  localparam logic [1:0] KindMod = 2'd2;

  logic        running;
  logic        done;
  logic        discard;
  logic [1:0]  op_kind;
  logic        op32;
  logic [4:0]  count;
  logic [63:0] accumulator;
  logic [63:0] multiplicand;
  logic [63:0] multiplier;
  logic [63:0] remainder;
  logic [63:0] quotient;
  logic [63:0] divisor;
  logic [63:0] a_cut;
  logic [63:0] b_cut;
  logic        by_zero;
  logic [63:0] zero_result;
  logic        last_step;
  logic [63:0] product_step;
  logic [63:0] remainder_one;
  logic [63:0] quotient_one;
  logic [63:0] remainder_two;
  logic [63:0] quotient_two;
  logic        finish;
  logic        owner_ends;
  logic        control_enable;
  logic        data_enable;
  logic        clk_control;
  logic        clk_data;

  assign busy = running | done;
  assign ready = done;
  assign write = done & grant & ~discard;

  // Cut the operands for ALU32
  assign a_cut = alu32 ? {32'b0, a[31:0]} : a;
  assign b_cut = alu32 ? {32'b0, b[31:0]} : b;
  assign by_zero = (b_cut == 64'b0) & (kind != KindMul);
  assign zero_result = (kind == KindDiv) ? 64'b0 : a_cut;

  // One multiply step takes 16 multiplier bits
  assign product_step = accumulator + multiplicand * {48'b0, multiplier[15:0]};

  // Two restoring divide steps
  function automatic logic [127:0] divide_step(input logic [63:0] rem, input logic [63:0] quo,
                                               input logic [63:0] den);
    logic [64:0] trial;
    logic [64:0] shifted;
    shifted = {rem, quo[63]};
    trial = shifted - {1'b0, den};
    if (trial[64]) begin
      return {shifted[63:0], quo[62:0], 1'b0};
    end
    return {trial[63:0], quo[62:0], 1'b1};
  endfunction

  assign {remainder_one, quotient_one} = divide_step(remainder, quotient, divisor);
  assign {remainder_two, quotient_two} = divide_step(remainder_one, quotient_one, divisor);

  assign last_step = count == 5'd0;
  assign finish = running & last_step;
  assign owner_ends = end_valid & (end_thread == write_thread) & busy;

  // Gate the unit
  assign control_enable = offer | busy;
  assign data_enable = offer | running;
  jp_clock_gate u_gate_control (.clk(clk_core), .enable(control_enable | gate_open), .test_en(test_en),
                                .gclk(clk_control));
  jp_clock_gate u_gate_data (.clk(clk_core), .enable(data_enable | gate_open), .test_en(test_en),
                             .gclk(clk_data));

  // Sequence the operation
  always_ff @(posedge clk_control) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      discard <= 1'b0;
    end else if (start && !busy) begin
      running <= ~by_zero;
      done <= by_zero;
      discard <= 1'b0;
    end else begin
      if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
      end
      if (done && (grant || discard)) begin
        done <= 1'b0;
      end
      if (owner_ends) begin
        discard <= 1'b1;
      end
    end
  end

  // Load and step the datapath
  always_ff @(posedge clk_data) begin
    if (start && !busy) begin
      op_kind <= kind;
      op32 <= alu32;
      write_thread <= thread;
      write_dst <= dst;
      accumulator <= 64'b0;
      multiplicand <= a_cut;
      multiplier <= b_cut;
      divisor <= b_cut;
      remainder <= 64'b0;
      quotient <= alu32 ? {a[31:0], 32'b0} : a;
      write_data <= zero_result;
      if (kind == KindMul) begin
        count <= 5'd3;
      end else if (alu32) begin
        count <= 5'd15;
      end else begin
        count <= 5'd31;
      end
    end else if (running) begin
      count <= count - 5'd1;
      if (op_kind == KindMul) begin
        accumulator <= product_step;
        multiplicand <= multiplicand << 16;
        multiplier <= multiplier >> 16;
        if (last_step) begin
          write_data <= op32 ? {32'b0, product_step[31:0]} : product_step;
        end
      end else begin
        remainder <= remainder_two;
        quotient <= quotient_two;
        if (last_step) begin
          write_data <= (op_kind == KindMod) ? remainder_two : quotient_two;
        end
      end
    end
  end

endmodule
