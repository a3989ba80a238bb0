// ALU lane

module jp_alu (
  input  logic [3:0]  op,
  input  logic        alu32,
  input  logic        end_swap,
  input  logic [1:0]  end_size,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] result
);

  localparam logic [3:0] OpAdd  = 4'h0;
  localparam logic [3:0] OpSub  = 4'h1;
  localparam logic [3:0] OpOr   = 4'h4;
  localparam logic [3:0] OpAnd  = 4'h5;
  localparam logic [3:0] OpLsh  = 4'h6;
  localparam logic [3:0] OpRsh  = 4'h7;
  localparam logic [3:0] OpXor  = 4'ha;
  localparam logic [3:0] OpMov  = 4'hb;
  localparam logic [3:0] OpArsh = 4'hc;
  localparam logic [3:0] OpEnd  = 4'hd;

  logic [63:0] sum;
  logic [63:0] addend;
  logic        left;
  logic        fill;
  logic [5:0]  amount;
  logic [63:0] shift_in;
  logic [64:0] shift_wide;
  logic [63:0] shift_out;
  logic [63:0] swapped;
  logic [63:0] ordered;
  logic [63:0] full;

  function automatic logic [63:0] reverse_bits(input logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      reverse_bits[i] = value[63-i];
    end
  endfunction

  function automatic logic [63:0] reverse_bytes(input logic [63:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse_bytes[8*i +: 8] = value[56-8*i +: 8];
    end
  endfunction

  // Add and subtract
  assign addend = (op == OpSub) ? ~b : b;
  assign sum = a + addend + {63'b0, op == OpSub};

  // Shift right, left shifts through bit reversal
  assign left = op == OpLsh;
  assign amount = alu32 ? {1'b0, b[4:0]} : b[5:0];
  assign fill = (op == OpArsh) & (alu32 ? a[31] : a[63]);

  always_comb begin
    if (left) begin
      shift_in = reverse_bits(a);
    end else if (alu32) begin
      shift_in = {{32{fill}}, a[31:0]};
    end else begin
      shift_in = a;
    end
  end

  assign shift_wide = $signed({fill, shift_in}) >>> amount;
  assign shift_out = left ? reverse_bits(shift_wide[63:0]) : shift_wide[63:0];

  // Byte order
  assign swapped = reverse_bytes(a);

  always_comb begin
    case (end_size)
      2'd0: ordered = end_swap ? {48'b0, swapped[63:48]} : {48'b0, a[15:0]};
      2'd1: ordered = end_swap ? {32'b0, swapped[63:32]} : {32'b0, a[31:0]};
      default: ordered = end_swap ? swapped : a;
    endcase
  end

  // Select the result
  always_comb begin
    case (op)
      OpAdd, OpSub: full = sum;
      OpOr: full = a | b;
      OpAnd: full = a & b;
      OpLsh, OpRsh, OpArsh: full = shift_out;
      OpXor: full = a ^ b;
      OpMov: full = b;
      OpEnd: full = ordered;
      default: full = sum;
    endcase
  end

  assign result = (alu32 && op != OpEnd) ? {32'b0, full[31:0]} : full;

endmodule
