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
  logic [5:0]  count;
  logic [63:0] multiplicand;
  logic [63:0] multiplier;
  logic [10:0] digit_one;
  logic [10:0] digit_two;
  logic [10:0] digit_negative;
  logic [63:0] partial_sum;
  logic [63:0] partial_carry;
  logic [63:0] remainder;
  logic [63:0] quotient;
  logic [63:0] divisor;
  logic [64:0] divisor_triple;
  logic        prepare;
  logic [63:0] a_cut;
  logic [63:0] b_cut;
  logic        by_zero;
  logic [63:0] zero_result;
  logic        last_step;
  logic        divide_step;
  logic [63:0] step_sum;
  logic [63:0] step_carry;
  logic [63:0] product;
  logic [63:0] remainder_next;
  logic [63:0] quotient_next;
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

  // Add three rows into a sum and a carry row
  function automatic logic [127:0] compress(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    logic [63:0] sum;
    logic [62:0] carry;
    sum = x ^ y ^ z;
    carry = (x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0]);
    return {carry, 1'b0, sum};
  endfunction

  // Recode 22 multiplier bits into eleven radix-4 digits of one, two and sign
  function automatic logic [32:0] recode(input logic [21:0] slice, input logic below);
    logic [22:0] bits;
    logic [10:0] one;
    logic [10:0] two;
    logic [10:0] negative;
    bits = {slice, below};
    for (int i = 0; i < 11; i++) begin
      one[i] = bits[2*i+1] ^ bits[2*i];
      two[i] = (bits[2*i+2] ^ bits[2*i+1]) & ~one[i];
      negative[i] = bits[2*i+2];
    end
    return {negative, two, one};
  endfunction

  // Form the digit rows. The low bit of each negated row goes into row 11,
  // and all rows wrap at 64 bits.
  logic [13:0][63:0] rows;

  always_comb begin
    logic [63:0] magnitude;
    rows[11] = '0;
    for (int i = 0; i < 11; i++) begin
      magnitude = (multiplicand & {64{digit_one[i]}}) | ({multiplicand[62:0], 1'b0} & {64{digit_two[i]}});
      rows[i] = (magnitude ^ {64{digit_negative[i]}}) << (2 * i);
      rows[11][2*i] = digit_negative[i];
    end
    rows[12] = partial_sum;
    rows[13] = partial_carry;
  end

  // Reduce the fourteen rows to two
  logic [9:0][63:0] level1;
  logic [6:0][63:0] level2;
  logic [4:0][63:0] level3;
  logic [3:0][63:0] level4;
  logic [2:0][63:0] level5;

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level1[7], level1[6]} = compress(rows[9], rows[10], rows[11]);
  assign level1[9:8] = rows[13:12];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
  assign level2[6] = level1[9];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign level3[4] = level2[6];

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[3:2] = level3[4:3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  assign {step_carry, step_sum} = compress(level5[0], level5[1], level5[2]);

  // Add the two rows in the last cycle
  assign product = partial_sum + partial_carry;

  // Take two quotient bits a cycle. All three trial subtractions start from
  // the remainder, so that no subtraction waits for another, and the third
  // takes the divisor's triple from a register.
  logic [64:0] trial_one;
  logic [64:0] trial_low;
  logic [64:0] trial_high;
  logic        fits_one;
  logic        fits_low;
  logic        fits_high;

  // Keep 65 bits, because each result that is used lies within one divisor of zero
  assign trial_one = {remainder, quotient[63]} - {1'b0, divisor};
  assign trial_low = {remainder[62:0], quotient[63:62]} - {1'b0, divisor};
  assign trial_high = {remainder[62:0], quotient[63:62]} - divisor_triple;
  assign fits_one = ~trial_one[64];
  assign fits_low = ~trial_low[64];
  assign fits_high = ~trial_high[64];

  // Pick the remainder and two quotient bits
  always_comb begin
    if (fits_one && fits_high) begin
      remainder_next = trial_high[63:0];
      quotient_next = {quotient[61:0], 2'b11};
    end else if (fits_one) begin
      remainder_next = 64'({trial_one[63:0], quotient[62]});
      quotient_next = {quotient[61:0], 2'b10};
    end else if (fits_low) begin
      remainder_next = trial_low[63:0];
      quotient_next = {quotient[61:0], 2'b01};
    end else begin
      remainder_next = {remainder[61:0], quotient[63:62]};
      quotient_next = {quotient[61:0], 2'b00};
    end
  end

  assign last_step = count == 6'd0;
  assign divide_step = ~prepare & ~last_step;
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

  // Load and step the datapath. A multiply takes three steps of 22 bits and
  // then adds its two rows, four cycles in all. A divide first forms the
  // divisor's triple and last copies its result, 34 cycles at 64 bits.
  always_ff @(posedge clk_data) begin
    if (start && !busy) begin
      op_kind <= kind;
      op32 <= alu32;
      write_thread <= thread;
      write_dst <= dst;
      multiplicand <= a_cut;
      multiplier <= b_cut;
      {digit_negative, digit_two, digit_one} <= recode(b_cut[21:0], 1'b0);
      partial_sum <= 64'b0;
      partial_carry <= 64'b0;
      divisor <= b_cut;
      prepare <= kind != KindMul;
      remainder <= 64'b0;
      quotient <= alu32 ? {a[31:0], 32'b0} : a;
      write_data <= zero_result;
      if (kind == KindMul) begin
        count <= 6'd3;
      end else if (alu32) begin
        count <= 6'd17;
      end else begin
        count <= 6'd33;
      end
    end else if (running) begin
      count <= count - 6'd1;
      if (op_kind == KindMul) begin
        if (last_step) begin
          write_data <= op32 ? {32'b0, product[31:0]} : product;
        end else begin
          partial_sum <= step_sum;
          partial_carry <= step_carry;
          multiplicand <= multiplicand << 22;
          multiplier <= multiplier >> 22;
          {digit_negative, digit_two, digit_one} <= recode(multiplier[43:22], multiplier[21]);
        end
      end else begin
        prepare <= 1'b0;
        if (prepare) begin
          divisor_triple <= {1'b0, divisor} + {divisor, 1'b0};
        end
        if (divide_step) begin
          remainder <= remainder_next;
          quotient <= quotient_next;
        end
        if (last_step) begin
          write_data <= (op_kind == KindMod) ? remainder : quotient;
        end
      end
    end
  end

endmodule
