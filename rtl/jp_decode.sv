// Bundle decode and hazards

module jp_decode #(
  parameter int THREADS = 4
) (
  input  logic                     clk_core,
  input  logic                     rst,
  input  logic                     gate_open,
  input  logic                     test_en,

  // F/D register
  input  logic                     d_valid,
  input  logic [191:0]             d_bundle,
  input  logic [2:0]               d_thread,
  input  logic [8:0]               d_pc,
  input  logic                     d_pass,

  // hazards
  output logic                     hazard_hold,
  output logic                     hazard_squash,
  output logic                     wait_mark,
  output logic                     wait_unit,
  input  logic                     m_load,
  input  logic [2:0]               m_load_thread,
  input  logic [3:0]               m_load_dst,
  input  logic                     unit_busy,

  // scoreboard
  input  logic                     clear_valid,
  input  logic [2:0]               clear_thread,
  input  logic [3:0]               clear_dst,
  input  logic [THREADS-1:0]       program_start,
  output logic [THREADS-1:0]       marks_clear,

  // operand reads
  output logic [5:0]               port_read,
  output logic [5:0][3:0]          port_index,
  output logic [5:0]               port_imm,
  output logic [2:0][63:0]         slot_imm,

  // D/E register
  output logic                     e_valid,
  output logic [2:0]               e_thread,
  output logic [8:0]               e_pc,
  output logic                     e_illegal,
  output logic [1:0]               e_lane_we,
  output logic [1:0][3:0]          e_lane_dst,
  output logic [1:0][3:0]          e_lane_op,
  output logic [1:0]               e_lane_alu32,
  output logic [1:0]               e_lane_swap,
  output logic [1:0][1:0]          e_lane_size,
  output logic                     e_muldiv,
  output logic [1:0]               e_muldiv_kind,
  output logic                     e_muldiv_alu32,
  output logic                     e_muldiv_slot,
  output logic [3:0]               e_muldiv_dst,
  output logic                     e_load,
  output logic                     e_store,
  output logic [1:0]               e_size,
  output logic                     e_signed,
  output logic [3:0]               e_load_dst,
  output logic [15:0]              e_offset,
  output logic                     e_ja,
  output logic                     e_jcc,
  output logic [3:0]               e_cond,
  output logic                     e_cmp32,
  output logic                     e_call,
  output logic [7:0]               e_function,
  output logic                     e_exit,
  output logic                     e_loop,
  output logic                     e_loopset,
  output logic [1:0]               e_counter,
  output logic [3:0]               e_entry,
  output logic [8:0]               e_target
);

  // Lane decode
  logic [1:0]       lane_nop;
  logic [1:0]       lane_legal;
  logic [1:0]       lane_writes;
  logic [1:0]       lane_long;
  logic [1:0][1:0]  lane_long_kind;
  logic [1:0][3:0]  lane_op;
  logic [1:0]       lane_alu32;
  logic [1:0]       lane_swap;
  logic [1:0][1:0]  lane_size;
  logic [1:0][3:0]  lane_dst;

  for (genvar s = 0; s < 2; s++) begin : g_lane
    logic [7:0]  opcode;
    logic [3:0]  code;
    logic [3:0]  dst;
    logic [3:0]  src;
    logic [31:0] imm;
    logic        alu_class;
    logic        is_end;
    logic        end_ok;
    logic        is_neg;
    logic        is_mov;
    logic        reads_src;
    logic        code_ok;

    assign opcode = d_bundle[64*s +: 8];
    assign code = opcode[7:4];
    assign dst = d_bundle[64*s+8 +: 4];
    assign src = d_bundle[64*s+12 +: 4];
    assign imm = d_bundle[64*s+32 +: 32];
    assign alu_class = (opcode[2:0] == 3'h4) | (opcode[2:0] == 3'h7);
    assign is_end = code == 4'hd;
    assign is_neg = code == 4'h8;
    assign is_mov = code == 4'hb;
    assign end_ok = ((opcode == 8'hd4) | (opcode == 8'hdc)) &
                    ((imm == 32'd16) | (imm == 32'd32) | (imm == 32'd64));
    assign code_ok = (code <= 4'hd) & (~is_end | end_ok);
    assign reads_src = opcode[3] & ~is_neg & ~is_end;

    // Check the instruction
    assign lane_nop[s] = opcode == 8'h00;
    assign lane_legal[s] = lane_nop[s] |
                           (alu_class & code_ok & (dst <= 4'd9) & (~reads_src | (src <= 4'd10)));
    assign lane_writes[s] = ~lane_nop[s];
    assign lane_long[s] = ~lane_nop[s] & ((code == 4'h2) | (code == 4'h3) | (code == 4'h9));
    assign lane_long_kind[s] = (code == 4'h2) ? 2'd0 : (code == 4'h3) ? 2'd1 : 2'd2;
    assign lane_dst[s] = dst;
    assign lane_alu32[s] = opcode[2:0] == 3'h4;
    assign lane_swap[s] = opcode[3];
    assign lane_size[s] = (imm[6:4] == 3'b001) ? 2'd0 : (imm[6:4] == 3'b010) ? 2'd1 : 2'd2;

    // NEG runs as a subtraction from zero
    assign lane_op[s] = is_neg ? 4'h1 : code;

    // Operands: A takes dst, B takes src or imm
    assign port_read[2*s] = ~lane_nop[s] & ~is_mov & ~is_neg;
    assign port_index[2*s] = dst;
    assign port_imm[2*s] = 1'b0;
    assign port_read[2*s+1] = ~lane_nop[s] & (is_neg | reads_src);
    assign port_index[2*s+1] = is_neg ? dst : src;
    assign port_imm[2*s+1] = ~lane_nop[s] & ~is_neg & ~is_end & ~opcode[3];
    assign slot_imm[s] = {{32{imm[31]}}, imm};
  end

  // Slot 2 decode
  logic [63:0] word2;
  logic [7:0]  opcode2;
  logic [3:0]  code2;
  logic [3:0]  dst2;
  logic [3:0]  src2;
  logic [15:0] off2;
  logic [31:0] imm2;
  logic        nop2;
  logic        load2;
  logic        store_imm2;
  logic        store_reg2;
  logic        ja2;
  logic        call2;
  logic        exit2;
  logic        loop2;
  logic        loopset2;
  logic        jcc2;
  logic        jcc_code;
  logic        legal2;
  logic [1:0]  size2;

  assign word2 = d_bundle[191:128];
  assign opcode2 = word2[7:0];
  assign code2 = opcode2[7:4];
  assign dst2 = word2[11:8];
  assign src2 = word2[15:12];
  assign off2 = word2[31:16];
  assign imm2 = word2[63:32];

  assign nop2 = opcode2 == 8'h00;
  assign load2 = (opcode2 == 8'h61) | (opcode2 == 8'h69) | (opcode2 == 8'h71) | (opcode2 == 8'h79) |
                 (opcode2 == 8'h81) | (opcode2 == 8'h89) | (opcode2 == 8'h91);
  assign store_imm2 = (opcode2 == 8'h62) | (opcode2 == 8'h6a) | (opcode2 == 8'h72) | (opcode2 == 8'h7a);
  assign store_reg2 = (opcode2 == 8'h63) | (opcode2 == 8'h6b) | (opcode2 == 8'h73) | (opcode2 == 8'h7b);
  assign ja2 = opcode2 == 8'h05;
  assign call2 = opcode2 == 8'h85;
  assign exit2 = opcode2 == 8'h95;
  assign loop2 = opcode2 == 8'he5;
  assign loopset2 = opcode2 == 8'hf5;
  assign jcc_code = ((code2 >= 4'h1) & (code2 <= 4'h7)) | ((code2 >= 4'ha) & (code2 <= 4'hd));
  assign jcc2 = ((opcode2[2:0] == 3'h5) | (opcode2[2:0] == 3'h6)) & jcc_code;

  // Map the size field to log2 of the bytes
  always_comb begin
    case (opcode2[4:3])
      2'b00: size2 = 2'd2;
      2'b01: size2 = 2'd1;
      2'b10: size2 = 2'd0;
      default: size2 = 2'd3;
    endcase
  end

  // Check the instruction
  always_comb begin
    legal2 = 1'b0;
    if (nop2 || ja2 || call2 || exit2 || loop2 || loopset2) begin
      legal2 = 1'b1;
    end else if (load2) begin
      legal2 = (dst2 <= 4'd9) & (src2 <= 4'd10);
    end else if (store_imm2) begin
      legal2 = dst2 <= 4'd10;
    end else if (store_reg2) begin
      legal2 = (dst2 <= 4'd10) & (src2 <= 4'd10);
    end else if (jcc2) begin
      legal2 = (dst2 <= 4'd10) & (~opcode2[3] | (src2 <= 4'd10));
    end
  end

  // Operands: A is the base, compare operand, key or R0; B is data, operand or map
  always_comb begin
    port_read[4] = 1'b0;
    port_index[4] = dst2;
    port_read[5] = 1'b0;
    port_index[5] = src2;
    port_imm[4] = 1'b0;
    port_imm[5] = 1'b0;
    if (load2) begin
      port_read[4] = 1'b1;
      port_index[4] = src2;
    end else if (store_imm2) begin
      port_read[4] = 1'b1;
      port_imm[5] = 1'b1;
    end else if (store_reg2) begin
      port_read[4] = 1'b1;
      port_read[5] = 1'b1;
    end else if (jcc2) begin
      port_read[4] = 1'b1;
      port_read[5] = opcode2[3];
      port_imm[5] = ~opcode2[3];
    end else if (call2) begin
      port_read[4] = 1'b1;
      port_index[4] = 4'd2;
      port_read[5] = 1'b1;
      port_index[5] = 4'd1;
    end else if (exit2) begin
      port_read[4] = 1'b1;
      port_index[4] = 4'd0;
    end
  end
  assign slot_imm[2] = {{32{imm2[31]}}, imm2};

  // Check the bundle
  logic       long_count_bad;
  logic       long_any;
  logic [3:0] long_dst;
  logic       long_clash;
  logic       legal;

  assign long_any = lane_long[0] | lane_long[1] | call2;
  assign long_count_bad = (lane_long[0] & lane_long[1]) | (lane_long[0] & call2) | (lane_long[1] & call2);
  assign long_dst = lane_long[0] ? lane_dst[0] : lane_long[1] ? lane_dst[1] : 4'd0;

  always_comb begin
    long_clash = 1'b0;
    if (lane_long[0]) begin
      long_clash = (lane_writes[1] & (lane_dst[1] == lane_dst[0])) | (load2 & (dst2 == lane_dst[0]));
    end else if (lane_long[1]) begin
      long_clash = (lane_writes[0] & (lane_dst[0] == lane_dst[1])) | (load2 & (dst2 == lane_dst[1]));
    end else if (call2) begin
      long_clash = (lane_writes[0] & (lane_dst[0] == 4'd0)) | (lane_writes[1] & (lane_dst[1] == 4'd0));
    end
  end

  assign legal = (&lane_legal) & legal2 & ~long_count_bad & ~(long_any & (exit2 | loop2)) & ~long_clash;

  // Scoreboard of long destinations
  localparam int ThreadBits = $clog2(THREADS);
  localparam int ThreadSlots = 1 << ThreadBits;

  logic [THREADS-1:0][9:0] marks;
  logic [ThreadSlots-1:0][9:0] slot_marks;
  logic [9:0]              thread_marks;
  logic                    mark_set;

  assign mark_set = d_pass & legal & long_any;

  for (genvar t = 0; t < THREADS; t++) begin : g_marks
    logic marks_enable;
    logic clk_marks;
    logic [9:0] value;

    assign marks_enable = (mark_set & (d_thread == 3'(t))) | (clear_valid & (clear_thread == 3'(t))) |
                          program_start[t];
    jp_clock_gate u_gate (.clk(clk_core), .enable(marks_enable | gate_open), .test_en(test_en), .gclk(clk_marks));

    always_ff @(posedge clk_marks) begin
      if (rst || program_start[t]) begin
        value <= '0;
      end else begin
        for (int r = 0; r < 10; r++) begin
          if (mark_set && d_thread == 3'(t) && long_dst == 4'(r)) begin
            value[r] <= 1'b1;
          end else if (clear_valid && clear_thread == 3'(t) && clear_dst == 4'(r)) begin
            value[r] <= 1'b0;
          end
        end
      end
    end

    assign marks[t] = value;
    assign marks_clear[t] = value == '0;
  end

  // Registers touched by the bundle
  logic [15:0] read_set;
  logic [15:0] write_set;

  always_comb begin
    read_set = '0;
    for (int p = 0; p < 6; p++) begin
      if (port_read[p]) begin
        read_set[port_index[p]] = 1'b1;
      end
    end
    write_set = '0;
    if (lane_writes[0]) begin
      write_set[lane_dst[0]] = 1'b1;
    end
    if (lane_writes[1]) begin
      write_set[lane_dst[1]] = 1'b1;
    end
    if (load2) begin
      write_set[dst2] = 1'b1;
    end
    if (call2) begin
      write_set[0] = 1'b1;
    end
  end

  // Pad the scoreboard to a power of two, so that no thread index reads past the end
  assign slot_marks = (ThreadSlots * 10)'(marks);
  assign thread_marks = slot_marks[d_thread[ThreadBits-1:0]];

  // Hold for loads still in E or M
  logic e_load_hit;
  logic m_load_hit;

  assign e_load_hit = e_valid & e_load & (e_thread == d_thread) & read_set[e_load_dst];
  assign m_load_hit = m_load & (m_load_thread == d_thread) & read_set[m_load_dst];
  assign hazard_hold = legal & (e_load_hit | m_load_hit);

  // Squash on pending long results or a busy unit
  logic muldiv_here;

  assign muldiv_here = lane_long[0] | lane_long[1];
  assign wait_mark = legal & ((|(thread_marks & (read_set[9:0] | write_set[9:0]))) | (exit2 & (thread_marks != 10'b0)));
  assign wait_unit = legal & muldiv_here & (unit_busy | (e_valid & e_muldiv));
  assign hazard_squash = wait_mark | wait_unit;

  // Load the D/E valid bit
  logic clk_de_valid;
  logic clk_de;

  jp_clock_gate u_gate_de_valid (.clk(clk_core), .enable(d_valid | e_valid | gate_open), .test_en(test_en),
                                 .gclk(clk_de_valid));

  always_ff @(posedge clk_de_valid) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_pass;
    end
  end

  // Load the D/E register with a bundle that goes on to E
  jp_clock_gate u_gate_de (.clk(clk_core), .enable(d_pass | gate_open), .test_en(test_en), .gclk(clk_de));

  always_ff @(posedge clk_de) begin
    e_thread <= d_thread;
    e_pc <= d_pc;
    e_illegal <= ~legal;
    for (int s = 0; s < 2; s++) begin
      e_lane_we[s] <= legal & lane_writes[s] & ~lane_long[s];
      e_lane_dst[s] <= lane_dst[s];
      e_lane_op[s] <= lane_op[s];
      e_lane_alu32[s] <= lane_alu32[s];
      e_lane_swap[s] <= lane_swap[s];
      e_lane_size[s] <= lane_size[s];
    end
    e_muldiv <= legal & muldiv_here;
    e_muldiv_kind <= lane_long[0] ? lane_long_kind[0] : lane_long_kind[1];
    e_muldiv_alu32 <= lane_long[0] ? lane_alu32[0] : lane_alu32[1];
    e_muldiv_slot <= ~lane_long[0];
    e_muldiv_dst <= long_dst;
    e_load <= legal & load2;
    e_store <= legal & (store_imm2 | store_reg2);
    e_size <= size2;
    e_signed <= opcode2[7];
    e_load_dst <= dst2;
    e_offset <= off2;
    e_ja <= legal & ja2;
    e_jcc <= legal & jcc2;
    e_cond <= code2;
    e_cmp32 <= opcode2[2:0] == 3'h6;
    e_call <= legal & call2;
    e_function <= imm2[7:0];
    e_exit <= legal & exit2;
    e_loop <= legal & loop2;
    e_loopset <= legal & loopset2;
    e_counter <= dst2[1:0];
    e_entry <= imm2[3:0];
    e_target <= d_pc + 9'd1 + off2[8:0];
  end

endmodule
