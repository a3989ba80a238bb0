// Wrap and saturation census

`timescale 1ns/1ps

package jp_wrap;

  typedef enum int {
    INGRESS_COUNT,
    INGRESS_HELD,
    INGRESS_WRITE_SLOT,
    INGRESS_READ_SLOT,
    EGRESS_HEAD,
    EGRESS_TAIL_SLOT,
    EGRESS_FILL,
    EGRESS_WAITING,
    EGRESS_WORD,
    EGRESS_FINAL_WORD,
    MAP_EPOCH,
    MAP_RING_HEAD,
    MAP_RING_TAIL,
    MAP_FILL,
    MAP_DROPPED,
    SCHEDULER_PC,
    FETCH_ADDR,
    DECODE_TARGET,
    BRANCH_COUNTERS,
    REGS_CYCLES,
    REGS_BUNDLES,
    REGS_INSTRUCTIONS,
    REGS_SQUASHED,
    MULDIV_COUNT,
    LSU_ADDRESS,
    LSU_EVEN_WORD,
    MBIST_ADDRESS,
    MBIST_ELEMENT,
    MBIST_DRAIN,
    REGISTERS
  } register_t;

  // Events at the wrap or saturation point, the largest value seen, and a
  // further count where the register has one. Each monitor names its
  // registers, so that a monitor left unbound leaves its lines out.
  string  label [REGISTERS];
  string  point [REGISTERS];
  string  other_label [REGISTERS];
  longint reached [REGISTERS];
  longint peak [REGISTERS];
  longint other [REGISTERS];

  function automatic void describe(register_t which, string name, string at, string other_name = "");
    label[which] = name;
    point[which] = at;
    other_label[which] = other_name;
  endfunction

  function automatic void level(register_t which, longint value);
    if (value > peak[which]) peak[which] = value;
  endfunction

endpackage

// Ingress queue slots and the word count
module jp_wrap_ingress (
  input logic       clk_core,
  input logic       rst,
  input logic [1:0] held,
  input logic [1:0] held_next,
  input logic       write_slot,
  input logic       read_slot,
  input logic       push,
  input logic       pop,
  input logic [6:0] count,
  input logic       continue_packet
);
  import jp_wrap::*;

  initial begin
    describe(INGRESS_COUNT, "jp_ingress.count", "64", "words_dropped");
    describe(INGRESS_HELD, "jp_ingress.held", "full");
    describe(INGRESS_WRITE_SLOT, "jp_ingress.write_slot", "1->0");
    describe(INGRESS_READ_SLOT, "jp_ingress.read_slot", "1->0");
  end

  always @(posedge clk_core) begin
    if (!rst) begin
      level(INGRESS_COUNT, count);
      if (continue_packet && count == 7'd63) reached[INGRESS_COUNT]++;
      if (continue_packet && count[6]) other[INGRESS_COUNT]++;

      level(INGRESS_HELD, $countones(held));
      if (held != 2'b11 && held_next == 2'b11) reached[INGRESS_HELD]++;

      level(INGRESS_WRITE_SLOT, write_slot);
      if (push && write_slot) reached[INGRESS_WRITE_SLOT]++;
      level(INGRESS_READ_SLOT, read_slot);
      if (pop && read_slot) reached[INGRESS_READ_SLOT]++;
    end
  end
endmodule

// Egress queue, order list and word pointer
module jp_wrap_egress #(
  parameter int THREADS = 4,
  parameter int CW = 3
) (
  input logic                    clk_core,
  input logic                    rst,
  input logic [1:0]              head,
  input logic [1:0]              tail_slot,
  input logic [1:0]              fill,
  input logic                    push,
  input logic                    pop,
  input logic [CW-1:0]           waiting,
  input logic                    finish,
  input logic                    start,
  input logic [5:0]              word,
  input logic                    send_word,
  input logic [THREADS-1:0][9:0] length,
  input logic [2:0]              next_thread
);
  import jp_wrap::*;

  logic [2:0]  fill_next;
  logic [CW:0] waiting_next;

  assign fill_next = {1'b0, fill} + 3'(push) - 3'(pop);
  assign waiting_next = {1'b0, waiting} + (CW+1)'(finish) - (CW+1)'(start);

  initial begin
    describe(EGRESS_HEAD, "jp_egress.head", "2->0");
    describe(EGRESS_TAIL_SLOT, "jp_egress.tail_slot", "2->0");
    describe(EGRESS_FILL, "jp_egress.fill", "3");
    describe(EGRESS_WAITING, "jp_egress.waiting", $sformatf("%0d", THREADS - 1), $sformatf("reached_%0d", THREADS));
    describe(EGRESS_WORD, "jp_egress.word", "63->0");
    describe(EGRESS_FINAL_WORD, "jp_egress.final_word", "64->0");
  end

  always @(posedge clk_core) begin
    if (!rst) begin
      level(EGRESS_HEAD, head);
      if (pop && head == 2'd2) reached[EGRESS_HEAD]++;
      level(EGRESS_TAIL_SLOT, tail_slot);
      if (push && tail_slot == 2'd2) reached[EGRESS_TAIL_SLOT]++;

      level(EGRESS_FILL, fill);
      if (fill != 2'd3 && fill_next == 3'd3) reached[EGRESS_FILL]++;

      level(EGRESS_WAITING, waiting);
      if (waiting != CW'(THREADS - 1) && waiting_next == (CW+1)'(THREADS - 1)) reached[EGRESS_WAITING]++;
      if (waiting_next >= (CW+1)'(THREADS)) other[EGRESS_WAITING]++;

      level(EGRESS_WORD, word);
      if (send_word && word == 6'd63) reached[EGRESS_WORD]++;

      // Take the length's word count, which is 64 for the last eight lengths
      if (start && next_thread < 3'(THREADS)) begin
        level(EGRESS_FINAL_WORD, 6'(6'(({1'b0, length[next_thread]} + 11'd7) >> 3) - 6'd1));
        if (length[next_thread] >= 10'd505) reached[EGRESS_FINAL_WORD]++;
      end
    end
  end
endmodule

// Map tag epoch, request ring, fill count and dropped responses
module jp_wrap_map #(
  parameter int RING = 3,
  parameter int RW = 2,
  parameter int PW = 2
) (
  input logic          clk_core,
  input logic          rst,
  input logic          reset_seen,
  input logic          epoch_clear,
  input logic [1:0]    epoch,
  input logic [RW-1:0] ring_head,
  input logic [RW-1:0] ring_tail,
  input logic [PW:0]   fill,
  input logic          call,
  input logic          pop,
  input logic          drop,
  input logic [31:0]   dropped
);
  import jp_wrap::*;

  logic [PW:0] fill_next;
  logic        ring_pop;
  logic        ring_push;

  assign fill_next = pop ? fill + (PW+1)'(call) - 1'b1 : fill + (PW+1)'(call);
  assign ring_pop = pop && fill != (PW+1)'(1);
  assign ring_push = call && fill != '0 && !(pop && fill == (PW+1)'(1));

  initial begin
    describe(MAP_EPOCH, "jp_map_if.epoch", "3->0", "advances");
    describe(MAP_RING_HEAD, "jp_map_if.ring_head", $sformatf("%0d->0", RING - 1), "pops_from_ring");
    describe(MAP_RING_TAIL, "jp_map_if.ring_tail", $sformatf("%0d->0", RING - 1), "writes_into_ring");
    describe(MAP_FILL, "jp_map_if.fill", $sformatf("%0d", RING + 1));
    describe(MAP_DROPPED, "jp_map_if.dropped", "2^32-1");
  end

  // Watch the epoch in reset too, since it advances as the reset ends
  always @(posedge clk_core) begin
    level(MAP_EPOCH, epoch);
    if (!epoch_clear && reset_seen && !rst) begin
      other[MAP_EPOCH]++;
      if (epoch == 2'd3) reached[MAP_EPOCH]++;
    end
  end

  always @(posedge clk_core) begin
    if (!rst) begin
      level(MAP_RING_HEAD, ring_head);
      if (ring_pop) other[MAP_RING_HEAD]++;
      if (ring_pop && ring_head == RW'(RING - 1)) reached[MAP_RING_HEAD]++;
      level(MAP_RING_TAIL, ring_tail);
      if (ring_push) other[MAP_RING_TAIL]++;
      if (ring_push && ring_tail == RW'(RING - 1)) reached[MAP_RING_TAIL]++;

      level(MAP_FILL, fill);
      if (fill != (PW+1)'(RING + 1) && fill_next == (PW+1)'(RING + 1)) reached[MAP_FILL]++;

      level(MAP_DROPPED, dropped);
      if (drop && dropped == 32'hffff_fffe) reached[MAP_DROPPED]++;
    end
  end
endmodule

// Thread PCs, whose low bits address the bundle store bank
module jp_wrap_scheduler #(
  parameter int THREADS = 4
) (
  input logic                    clk_core,
  input logic                    rst,
  input logic [THREADS-1:0][8:0] pc,
  input logic [THREADS-1:0]      program_start,
  input logic                    issue,
  input logic [2:0]              pick,
  input logic                    t_kill,
  input logic                    e_kill,
  input logic [2:0]              e_thread,
  input logic                    e_call,
  input logic [8:0]              e_pc,
  input logic                    d_squash,
  input logic [2:0]              d_thread
);
  import jp_wrap::*;

  initial begin
    describe(SCHEDULER_PC, "jp_scheduler.next_pc", "511->0", "after_call");
    describe(FETCH_ADDR, "jp_fetch.fetch_addr", "255->0", "into_bank_1");
  end

  // Follow the PC update's own priority: start, E, D, then the issue step
  always @(posedge clk_core) begin
    if (!rst) begin
      for (int t = 0; t < THREADS; t++) begin
        logic [8:0] from;
        logic       stepped;
        from = pc[t];
        stepped = 1'b0;
        if (program_start[t]) begin
          stepped = 1'b0;
        end else if (e_kill && e_thread == 3'(t)) begin
          stepped = e_call;
          from = e_pc;
          if (e_call && e_pc == 9'd511) other[SCHEDULER_PC]++;
        end else if (d_squash && d_thread == 3'(t)) begin
          stepped = 1'b0;
        end else begin
          stepped = issue && pick == 3'(t) && !t_kill;
        end
        level(SCHEDULER_PC, pc[t]);
        level(FETCH_ADDR, pc[t][7:0]);
        if (stepped && from == 9'd511) reached[SCHEDULER_PC]++;
        if (stepped && from[7:0] == 8'd255) reached[FETCH_ADDR]++;
        if (stepped && from == 9'd255) other[FETCH_ADDR]++;
      end
    end
  end
endmodule

// Branch targets in E against the full signed offset
module jp_wrap_target (
  input logic        clk_core,
  input logic        rst,
  input logic        e_valid,
  input logic        e_jump,
  input logic        redirect,
  input logic [8:0]  e_pc,
  input logic [15:0] e_offset,
  input logic [8:0]  e_target
);
  import jp_wrap::*;

  int target;

  assign target = int'(e_pc) + 1 + int'($signed(e_offset));

  initial describe(DECODE_TARGET, "jp_decode.e_target", "mod_512", "taken");

  always @(posedge clk_core) begin
    if (!rst && e_valid && e_jump) begin
      level(DECODE_TARGET, e_target);
      if (target < 0 || target > 511) begin
        reached[DECODE_TARGET]++;
        if (redirect) other[DECODE_TARGET]++;
      end
    end
  end
endmodule

// Loop-bound counters, which stop at zero
module jp_wrap_branch #(
  parameter int THREADS = 4
) (
  input logic                          clk_core,
  input logic                          rst,
  input logic                          e_valid,
  input logic                          e_loop,
  input logic                          e_loopset,
  input logic [15:0]                   count,
  input logic                          count_zero,
  input logic [3:0]                    e_entry,
  input logic [15:0][15:0]             bounds
);
  import jp_wrap::*;

  initial describe(BRANCH_COUNTERS, "jp_branch.counters", "LOOP_at_0", "counted_to_0");

  always @(posedge clk_core) begin
    if (!rst && e_valid) begin
      if (e_loop && count_zero) reached[BRANCH_COUNTERS]++;
      if (e_loop && count == 16'd1) other[BRANCH_COUNTERS]++;
      if (e_loopset) level(BRANCH_COUNTERS, bounds[e_entry]);
    end
  end
endmodule

// Performance counters
module jp_wrap_counters (
  input logic        clk_core,
  input logic        rst,
  input logic [31:0] cycles,
  input logic [31:0] bundles,
  input logic [31:0] instructions,
  input logic [31:0] squashed,
  input logic        bundle_issued,
  input logic [1:0]  bundle_instructions,
  input logic [1:0]  squashes
);
  import jp_wrap::*;

  initial begin
    describe(REGS_CYCLES, "jp_core_regs.cycles", "2^32");
    describe(REGS_BUNDLES, "jp_core_regs.bundles", "2^32");
    describe(REGS_INSTRUCTIONS, "jp_core_regs.instructions", "2^32");
    describe(REGS_SQUASHED, "jp_core_regs.squashed", "2^32");
  end

  always @(posedge clk_core) begin
    if (!rst) begin
      level(REGS_CYCLES, cycles);
      if (cycles == 32'hffff_ffff) reached[REGS_CYCLES]++;
      level(REGS_BUNDLES, bundles);
      if (bundle_issued && bundles == 32'hffff_ffff) reached[REGS_BUNDLES]++;
      level(REGS_INSTRUCTIONS, instructions);
      if (bundle_issued && {1'b0, instructions} + 33'(bundle_instructions) > 33'hffff_ffff) reached[REGS_INSTRUCTIONS]++;
      level(REGS_SQUASHED, squashed);
      if ({1'b0, squashed} + 33'(squashes) > 33'hffff_ffff) reached[REGS_SQUASHED]++;
    end
  end
endmodule

// Multiply/divide step count
module jp_wrap_muldiv (
  input logic       clk_core,
  input logic       rst,
  input logic       running,
  input logic [5:0] count
);
  import jp_wrap::*;

  initial describe(MULDIV_COUNT, "jp_muldiv.count", "0->63");

  always @(posedge clk_core) begin
    if (!rst) begin
      if (running) level(MULDIV_COUNT, count);
      if (running && count == 6'd0) reached[MULDIV_COUNT]++;
    end
  end
endmodule

// Address sum and the even window word of a spanning access
module jp_wrap_lsu (
  input logic        clk_core,
  input logic        rst,
  input logic        access,
  input logic [63:0] e_base,
  input logic [15:0] e_offset,
  input logic        m_go,
  input logic        m_stack,
  input logic [5:0]  m_word,
  input logic        m_span,
  input logic [4:0]  even_word
);
  import jp_wrap::*;

  logic [64:0] sum;

  assign sum = {1'b0, e_base} + {{49{e_offset[15]}}, e_offset};

  initial begin
    describe(LSU_ADDRESS, "jp_lsu.address", "2^64", "in_range");
    describe(LSU_EVEN_WORD, "jp_lsu.even_word", "32->0");
  end

  // Keep how far past either end a wrapped address went, and count those that
  // land in the window or the stack, which do not fault
  always @(posedge clk_core) begin
    if (!rst) begin
      if (access && sum[64]) begin
        reached[LSU_ADDRESS]++;
        level(LSU_ADDRESS, e_offset[15] ? longint'(-sum[63:0]) : longint'(sum[63:0]) + 1);
        if (sum[63:9] == 55'd0 || sum[63:9] == 55'd8) other[LSU_ADDRESS]++;
      end
      if (m_go && !m_stack) level(LSU_EVEN_WORD, even_word);
      if (m_go && !m_stack && m_word == 6'd63 && m_span) reached[LSU_EVEN_WORD]++;
    end
  end
endmodule

// BIST address, element and drain counts
module jp_wrap_mbist (
  input logic       clk_core,
  input logic       rst,
  input logic [1:0] state,
  input logic       request,
  input logic [2:0] element,
  input logic [7:0] address,
  input logic       second_op,
  input logic       two_ops,
  input logic       last_address,
  input logic [1:0] drain_count
);
  import jp_wrap::*;

  localparam logic [1:0] Run = 2'd1;
  localparam logic [1:0] Drain = 2'd2;

  initial begin
    describe(MBIST_ADDRESS, "jp_mbist.address", "element_end");
    describe(MBIST_ELEMENT, "jp_mbist.element", "5_done", "stopped_early");
    describe(MBIST_DRAIN, "jp_mbist.drain_count", "2");
  end

  always @(posedge clk_core) begin
    if (!rst) begin
      level(MBIST_ADDRESS, address);
      level(MBIST_ELEMENT, element);
      level(MBIST_DRAIN, drain_count);
      if (state == Run && !request) other[MBIST_ELEMENT]++;
      if (state == Run && request && !(two_ops && !second_op) && last_address) begin
        reached[MBIST_ADDRESS]++;
        if (element == 3'd5) reached[MBIST_ELEMENT]++;
      end
      if (state == Drain && drain_count == 2'd2) reached[MBIST_DRAIN]++;
    end
  end
endmodule

// Print one line for each register as the run ends
module jp_wrap_report;
  import jp_wrap::*;

  final begin
    for (int r = 0; r < int'(REGISTERS); r++) begin
      if (label[r] == "") continue;
      $display("COVER wrap %s at=%s reached=%0d max=%0d%s", label[r], point[r], reached[r], peak[r],
               other_label[r] == "" ? "" : $sformatf(" %s=%0d", other_label[r], other[r]));
    end
  end
endmodule

bind jp_ingress jp_wrap_ingress u_wrap (
  .clk_core(clk_core), .rst(rst), .held(held), .held_next(held_next), .write_slot(write_slot),
  .read_slot(read_slot), .push(push), .pop(pop), .count(count), .continue_packet(continue_packet)
);

bind jp_egress jp_wrap_egress #(.THREADS(THREADS), .CW(CW)) u_wrap (
  .clk_core(clk_core), .rst(rst), .head(head), .tail_slot(tail_slot), .fill(fill), .push(push), .pop(pop),
  .waiting(waiting), .finish(finish), .start(start), .word(word), .send_word(send_word), .length(length),
  .next_thread(next_thread)
);

bind jp_map_if jp_wrap_map #(.RING(RING), .RW(RW), .PW(PW)) u_wrap (
  .clk_core(clk_core), .rst(rst), .reset_seen(reset_seen), .epoch_clear(epoch_clear), .epoch(epoch),
  .ring_head(ring_head), .ring_tail(ring_tail), .fill(fill), .call(call), .pop(pop), .drop(drop),
  .dropped(dropped)
);

bind jp_scheduler jp_wrap_scheduler #(.THREADS(THREADS)) u_wrap (
  .clk_core(clk_core), .rst(rst), .pc(pc), .program_start(program_start), .issue(issue), .pick(pick),
  .t_kill(t_kill), .e_kill(e_kill), .e_thread(e_thread), .e_call(e_call), .e_pc(e_pc), .d_squash(d_squash),
  .d_thread(d_thread)
);

bind jp_core jp_wrap_target u_wrap_target (
  .clk_core(clk_core), .rst(rst), .e_valid(e_valid), .e_jump(e_ja | e_jcc | e_loop), .redirect(redirect),
  .e_pc(e_pc), .e_offset(e_offset), .e_target(e_target)
);

bind jp_branch jp_wrap_branch #(.THREADS(THREADS)) u_wrap (
  .clk_core(clk_core), .rst(rst), .e_valid(e_valid), .e_loop(e_loop), .e_loopset(e_loopset), .count(count),
  .count_zero(count_zero), .e_entry(e_entry), .bounds(bounds)
);

bind jp_core_regs jp_wrap_counters u_wrap (
  .clk_core(clk_core), .rst(rst), .cycles(cycles), .bundles(bundles), .instructions(instructions),
  .squashed(squashed), .bundle_issued(bundle_issued), .bundle_instructions(bundle_instructions),
  .squashes(squashes)
);

bind jp_muldiv jp_wrap_muldiv u_wrap (.clk_core(clk_core), .rst(rst), .running(running), .count(count));

bind jp_lsu jp_wrap_lsu u_wrap (
  .clk_core(clk_core), .rst(rst), .access(access), .e_base(e_base), .e_offset(e_offset), .m_go(m_go),
  .m_stack(m_stack), .m_word(m_word), .m_span(m_span), .even_word(even_word)
);

bind jp_mbist jp_wrap_mbist u_wrap (
  .clk_core(clk_core), .rst(rst), .state(state), .request(request), .element(element), .address(address),
  .second_op(second_op), .two_ops(two_ops), .last_address(last_address), .drain_count(drain_count)
);

bind jhansi_ppe jp_wrap_report u_wrap_report ();
