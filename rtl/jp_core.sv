// Jhansi-PPE core

module jp_core #(
  parameter int THREADS = 4
) (
  input  logic         clk_core,
  input  logic         clk_twin,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         gate_open,
  input  logic         test_en,
  input  logic         core_enable,
  output logic         core_busy,
  input  logic         core_clock_en,
  input  logic         epoch_clear,

  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [63:0]  pkt_data,
  input  logic         pkt_first,
  input  logic         pkt_last,
  input  logic [2:0]   pkt_bytes,
  input  logic [7:0]   pkt_id,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [63:0]  egr_data,
  output logic         egr_first,
  output logic         egr_last,
  output logic [2:0]   egr_bytes,

  output logic         map_req_valid,
  input  logic         map_req_ready,
  output logic [127:0] map_req_data,
  input  logic         map_rsp_valid,
  output logic         map_rsp_ready,
  input  logic [63:0]  map_rsp_data,
  input  logic [4:0]   map_rsp_tag,

  input  logic         reg_valid,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         bist_sel,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_inject,
  output logic [9:0]   bist_error
);

  // Thread status
  logic [THREADS-1:0][2:0]   thread_state;
  logic [THREADS-1:0]        thread_en;
  logic [THREADS-1:0]        parked_map;
  logic [THREADS-1:0]        load_begin;
  logic [THREADS-1:0]        program_start;
  logic [THREADS-1:0]        drain_done;
  logic [THREADS-1:0]        map_wake;
  logic [THREADS-1:0]        marks_clear;
  logic [THREADS-1:0][9:0]   length;
  logic [THREADS-1:0][7:0]   packet_id;
  logic                      runnable;
  logic [8:0]                entry_pc;

  // Fetch
  logic [1:0]   fetch_ce;
  logic [7:0]   fetch_addr;
  logic         f_valid;
  logic [2:0]   f_thread;
  logic [8:0]   f_pc;
  logic         f_pass;
  logic         f_control;
  logic [1:0]   bank_block;
  logic         bundle_pending;
  logic [8:0]   bundle_index;
  logic [191:0] bundle_data;
  logic         bundle_done;

  // D stage
  logic         d_valid;
  logic [191:0] d_bundle;
  logic [2:0]   d_thread;
  logic [8:0]   d_pc;
  logic         d_control;
  logic [1:0]   d_count;
  logic         d_pass;
  logic         d_hold;
  logic         hazard_hold;
  logic         hazard_squash;
  logic         wait_mark;
  logic         wait_unit;
  logic [5:0]        port_read;
  logic [5:0][3:0]   port_index;
  logic [5:0]        port_imm;
  logic [2:0][63:0]  slot_imm;
  logic [1:0]        squashes;

  // E stage
  logic              e_valid;
  logic [2:0]        e_thread;
  logic [8:0]        e_pc;
  logic              e_illegal;
  logic [1:0]        e_lane_we;
  logic [1:0][3:0]   e_lane_dst;
  logic [1:0][3:0]   e_lane_op;
  logic [1:0]        e_lane_alu32;
  logic [1:0]        e_lane_swap;
  logic [1:0][1:0]   e_lane_size;
  logic              e_muldiv;
  logic [1:0]        e_muldiv_kind;
  logic              e_muldiv_alu32;
  logic              e_muldiv_slot;
  logic [3:0]        e_muldiv_dst;
  logic              e_load;
  logic              e_store;
  logic [1:0]        e_size;
  logic              e_signed;
  logic [3:0]        e_load_dst;
  logic [15:0]       e_offset;
  logic              e_ja;
  logic              e_jcc;
  logic [3:0]        e_cond;
  logic              e_cmp32;
  logic              e_call;
  logic [7:0]        e_function;
  logic              e_exit;
  logic              e_loop;
  logic              e_loopset;
  logic [1:0]        e_counter;
  logic [3:0]        e_entry;
  logic [8:0]        e_target;
  logic [5:0][63:0]  operand;
  logic [1:0][63:0]  lane_result;
  logic              redirect;
  logic              call;
  logic              finish;
  logic [2:0]        verdict;
  logic [3:0]        cause;
  logic              fault;
  logic [3:0]        fault_cause;

  // M and W stages
  logic              window_busy;
  logic              m_load;
  logic [2:0]        m_load_thread;
  logic [3:0]        m_load_dst;
  logic              lsu_busy;
  logic              w_load;
  logic [2:0]        w_load_thread;
  logic [3:0]        w_load_dst;
  logic [63:0]       w_load_data;
  logic [1:0]        m_lane_we;
  logic [2:0]        m_thread;
  logic [1:0][3:0]   m_lane_dst;
  logic [1:0][63:0]  m_lane_data;
  logic [1:0]        w_lane_we;
  logic [2:0]        w_thread;
  logic [1:0][3:0]   w_lane_dst;
  logic [1:0][63:0]  w_lane_data;
  logic              port3_we;
  logic [2:0]        port3_thread;
  logic [3:0]        port3_dst;
  logic [63:0]       port3_data;
  logic              long_clear;
  logic              lanes_busy;
  logic [THREADS-1:0][1:0] thread_lane_we;
  logic [THREADS-1:0]      thread_port3_we;
  logic [THREADS-1:0][9:0][63:0] regs;

  // Multiply, divide and maps
  logic              muldiv_busy;
  logic              muldiv_ready;
  logic              muldiv_grant;
  logic              muldiv_we;
  logic [2:0]        muldiv_thread;
  logic [3:0]        muldiv_dst;
  logic [63:0]       muldiv_data;
  logic              map_grant;
  logic              map_we;
  logic [2:0]        map_thread;
  logic [63:0]       map_data;
  logic [1:0]        epoch;
  logic [31:0]       map_dropped;
  logic              map_busy;

  // Ports and registers
  logic              in_we;
  logic [2:0]        in_thread;
  logic [5:0]        in_word;
  logic [63:0]       in_data;
  logic              out_re;
  logic [2:0]        out_thread;
  logic [5:0]        out_word;
  logic [63:0]       out_data;
  logic              ingress_busy;
  logic              egress_busy;
  logic [15:0][15:0] bounds;
  logic              bound_we;
  logic [3:0]        bound_index;
  logic [15:0]       bound_data;
  logic [3:0]        bstore_error;
  logic [5:0]        lsu_error;

  // Issue
  jp_scheduler #(.THREADS(THREADS)) u_scheduler (
    .clk_core(clk_core), .rst(rst), .gate_open(gate_open), .test_en(test_en),
    .core_enable(core_enable), .entry_pc(entry_pc),
    .load_begin(load_begin), .program_start(program_start), .drain_done(drain_done),
    .map_wake(map_wake), .marks_clear(marks_clear), .unit_free(~muldiv_busy), .bank_block(bank_block),
    .d_valid(d_valid), .d_thread(d_thread), .d_pc(d_pc), .d_control(d_control),
    .hazard_hold(hazard_hold), .hazard_squash(hazard_squash), .wait_mark(wait_mark), .wait_unit(wait_unit),
    .d_pass(d_pass), .d_hold(d_hold),
    .e_valid(e_valid), .e_thread(e_thread), .e_pc(e_pc),
    .e_redirect(redirect), .e_target(e_target), .e_call(call), .e_end(finish),
    .fetch_ce(fetch_ce), .fetch_addr(fetch_addr),
    .f_valid(f_valid), .f_thread(f_thread), .f_pc(f_pc), .f_pass(f_pass), .f_control(f_control),
    .thread_state(thread_state), .parked_map(parked_map), .runnable(runnable), .squashes(squashes)
  );

  jp_fetch u_fetch (
    .clk_core(clk_core), .rst(rst), .gate_open(gate_open), .test_en(test_en),
    .fetch_ce(fetch_ce), .fetch_addr(fetch_addr),
    .f_pass(f_pass), .f_thread(f_thread), .f_pc(f_pc), .f_valid(f_valid), .d_hold(d_hold), .f_control(f_control),
    .d_valid(d_valid), .d_bundle(d_bundle), .d_thread(d_thread), .d_pc(d_pc), .d_control(d_control),
    .d_count(d_count),
    .write_pending(bundle_pending), .write_index(bundle_index), .write_data(bundle_data),
    .write_done(bundle_done), .bank_block(bank_block),
    .bist_sel(bist_sel), .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_inject(bist_inject), .bist_error(bstore_error)
  );

  // Decode
  jp_decode #(.THREADS(THREADS)) u_decode (
    .clk_core(clk_core), .rst(rst), .gate_open(gate_open), .test_en(test_en),
    .d_valid(d_valid), .d_bundle(d_bundle), .d_thread(d_thread), .d_pc(d_pc), .d_pass(d_pass),
    .hazard_hold(hazard_hold), .hazard_squash(hazard_squash), .wait_mark(wait_mark), .wait_unit(wait_unit),
    .m_load(m_load), .m_load_thread(m_load_thread), .m_load_dst(m_load_dst), .unit_busy(muldiv_busy),
    .clear_valid(long_clear), .clear_thread(port3_thread), .clear_dst(port3_dst),
    .program_start(program_start), .marks_clear(marks_clear),
    .port_read(port_read), .port_index(port_index), .port_imm(port_imm), .slot_imm(slot_imm),
    .e_valid(e_valid), .e_thread(e_thread), .e_pc(e_pc), .e_illegal(e_illegal),
    .e_lane_we(e_lane_we), .e_lane_dst(e_lane_dst), .e_lane_op(e_lane_op), .e_lane_alu32(e_lane_alu32),
    .e_lane_swap(e_lane_swap), .e_lane_size(e_lane_size),
    .e_muldiv(e_muldiv), .e_muldiv_kind(e_muldiv_kind), .e_muldiv_alu32(e_muldiv_alu32),
    .e_muldiv_slot(e_muldiv_slot), .e_muldiv_dst(e_muldiv_dst),
    .e_load(e_load), .e_store(e_store), .e_size(e_size), .e_signed(e_signed), .e_load_dst(e_load_dst),
    .e_offset(e_offset), .e_ja(e_ja), .e_jcc(e_jcc), .e_cond(e_cond), .e_cmp32(e_cmp32),
    .e_call(e_call), .e_function(e_function), .e_exit(e_exit), .e_loop(e_loop), .e_loopset(e_loopset),
    .e_counter(e_counter), .e_entry(e_entry), .e_target(e_target)
  );

  // Register files
  for (genvar t = 0; t < THREADS; t++) begin : g_regfile
    jp_regfile u_regfile (
      .clk_core(clk_core), .gate_open(gate_open), .test_en(test_en),
      .lane0_we(thread_lane_we[t][0]), .lane0_dst(w_lane_dst[0]), .lane0_data(w_lane_data[0]),
      .lane1_we(thread_lane_we[t][1]), .lane1_dst(w_lane_dst[1]), .lane1_data(w_lane_data[1]),
      .port3_we(thread_port3_we[t]), .port3_dst(port3_dst), .port3_data(port3_data),
      .start_we(program_start[t]), .start_data({54'b0, length[t]}),
      .regs(regs[t])
    );
  end

  jp_operand #(.THREADS(THREADS)) u_operand (
    .clk_core(clk_core), .gate_open(gate_open), .test_en(test_en),
    .regs(regs), .d_pass(d_pass), .d_thread(d_thread),
    .port_read(port_read), .port_index(port_index), .port_imm(port_imm), .slot_imm(slot_imm),
    .e_valid(e_valid), .e_thread(e_thread), .e_lane_we(e_lane_we), .e_lane_dst(e_lane_dst),
    .m_lane_we(m_lane_we), .m_thread(m_thread), .m_lane_dst(m_lane_dst), .m_lane_data(m_lane_data),
    .w_lane_we(w_lane_we), .w_thread(w_thread), .w_lane_dst(w_lane_dst), .w_lane_data(w_lane_data),
    .port3_we(port3_we), .port3_thread(port3_thread), .port3_dst(port3_dst), .port3_data(port3_data),
    .operand(operand)
  );

  // Execute
  for (genvar s = 0; s < 2; s++) begin : g_lane
    jp_alu u_alu (
      .op(e_lane_op[s]), .alu32(e_lane_alu32[s]), .end_swap(e_lane_swap[s]), .end_size(e_lane_size[s]),
      .a(operand[2*s]), .b(operand[2*s+1]), .result(lane_result[s])
    );
  end

  jp_branch #(.THREADS(THREADS)) u_branch (
    .clk_core(clk_core), .rst(rst), .gate_open(gate_open), .test_en(test_en),
    .e_valid(e_valid), .e_thread(e_thread), .e_illegal(e_illegal), .e_ja(e_ja), .e_jcc(e_jcc),
    .e_cond(e_cond), .e_cmp32(e_cmp32), .e_call(e_call), .e_exit(e_exit), .e_loop(e_loop),
    .e_loopset(e_loopset), .e_counter(e_counter), .e_entry(e_entry),
    .a(operand[4]), .b(operand[5]), .fault(fault), .fault_cause(fault_cause),
    .redirect(redirect), .call(call), .finish(finish), .verdict(verdict), .cause(cause),
    .program_start(program_start), .bound_we(bound_we), .bound_index(bound_index), .bound_data(bound_data),
    .bounds(bounds)
  );

  // Hold the multiply/divide operands at zero unless a bundle offers an
  // operation, so that the unit's input logic does not follow every operand.
  // The wires are kept, since synthesis would else fold the gates away.
  (* keep *) logic [63:0] muldiv_a;
  (* keep *) logic [63:0] muldiv_b;

  assign muldiv_a = (e_muldiv_slot ? operand[2] : operand[0]) & {64{e_valid & e_muldiv}};
  assign muldiv_b = (e_muldiv_slot ? operand[3] : operand[1]) & {64{e_valid & e_muldiv}};

  jp_muldiv u_muldiv (
    .clk_core(clk_core), .rst(rst), .gate_open(gate_open), .test_en(test_en),
    .offer(e_valid & e_muldiv), .start(e_valid & e_muldiv & ~finish), .kind(e_muldiv_kind),
    .alu32(e_muldiv_alu32),
    .a(muldiv_a), .b(muldiv_b),
    .thread(e_thread), .dst(e_muldiv_dst),
    .end_valid(e_valid & finish), .end_thread(e_thread),
    .grant(muldiv_grant), .write(muldiv_we), .write_thread(muldiv_thread), .write_dst(muldiv_dst),
    .write_data(muldiv_data), .ready(muldiv_ready), .busy(muldiv_busy)
  );

  // Memory access and write back
  jp_lsu #(.THREADS(THREADS)) u_lsu (
    .clk_core(clk_core), .rst(rst), .gate_open(gate_open), .test_en(test_en),
    .e_valid(e_valid), .e_load(e_load), .e_store(e_store), .e_size(e_size), .e_signed(e_signed),
    .e_thread(e_thread), .e_dst(e_load_dst), .e_offset(e_offset), .e_base(operand[4]), .e_data(operand[5]),
    .fault(fault), .fault_cause(fault_cause),
    .window_busy(window_busy), .m_load(m_load), .m_thread(m_load_thread), .m_dst(m_load_dst), .busy(lsu_busy),
    .w_load(w_load), .w_thread(w_load_thread), .w_dst(w_load_dst), .w_data(w_load_data),
    .in_we(in_we), .in_thread(in_thread), .in_word(in_word), .in_data(in_data),
    .out_re(out_re), .out_thread(out_thread), .out_word(out_word), .out_data(out_data),
    .bist_sel(bist_sel), .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_error(lsu_error)
  );

  jp_writeback #(.THREADS(THREADS)) u_writeback (
    .clk_core(clk_core), .rst(rst), .gate_open(gate_open), .test_en(test_en),
    .e_valid(e_valid), .e_thread(e_thread), .e_lane_we(e_lane_we), .e_lane_dst(e_lane_dst),
    .e_lane_result(lane_result),
    .load_we(w_load), .load_thread(w_load_thread), .load_dst(w_load_dst), .load_data(w_load_data),
    .muldiv_ready(muldiv_ready), .muldiv_we(muldiv_we), .muldiv_thread(muldiv_thread),
    .muldiv_dst(muldiv_dst), .muldiv_data(muldiv_data),
    .map_we(map_we), .map_thread(map_thread), .map_data(map_data),
    .muldiv_grant(muldiv_grant), .map_grant(map_grant),
    .m_lane_we(m_lane_we), .m_thread(m_thread), .m_lane_dst(m_lane_dst), .m_lane_data(m_lane_data),
    .w_lane_we(w_lane_we), .w_thread(w_thread), .w_lane_dst(w_lane_dst), .w_lane_data(w_lane_data),
    .port3_we(port3_we), .port3_thread(port3_thread), .port3_dst(port3_dst), .port3_data(port3_data),
    .long_clear(long_clear), .m_busy(lanes_busy),
    .thread_lane_we(thread_lane_we), .thread_port3_we(thread_port3_we)
  );

  // Packet ports
  jp_ingress #(.THREADS(THREADS)) u_ingress (
    .clk_core(clk_core), .clk_twin(clk_twin), .rst(rst), .gate_open(gate_open), .test_en(test_en),
    .core_enable(core_enable),
    .pkt_valid(pkt_valid), .pkt_ready(pkt_ready), .pkt_data(pkt_data), .pkt_first(pkt_first),
    .pkt_last(pkt_last), .pkt_bytes(pkt_bytes), .pkt_id(pkt_id),
    .thread_state(thread_state), .thread_en(thread_en), .load_begin(load_begin),
    .program_start(program_start), .length(length), .packet_id(packet_id),
    .window_busy(window_busy), .window_we(in_we), .window_thread(in_thread), .window_word(in_word),
    .window_data(in_data), .busy(ingress_busy)
  );

  jp_egress #(.THREADS(THREADS)) u_egress (
    .clk_core(clk_core), .rst(rst), .gate_open(gate_open), .test_en(test_en), .core_enable(core_enable),
    .finish(e_valid & finish), .finish_thread(e_thread), .finish_verdict(verdict), .finish_cause(cause),
    .length(length), .packet_id(packet_id), .drain_done(drain_done),
    .window_busy(window_busy), .window_re(out_re), .window_thread(out_thread), .window_word(out_word),
    .window_data(out_data),
    .egr_valid(egr_valid), .egr_ready(egr_ready), .egr_data(egr_data), .egr_first(egr_first),
    .egr_last(egr_last), .egr_bytes(egr_bytes), .busy(egress_busy)
  );

  jp_map_if #(.THREADS(THREADS)) u_map_if (
    .clk_core(clk_core), .clk_twin(clk_twin), .rst(rst), .gate_open(gate_open), .test_en(test_en),
    .core_enable(core_enable), .core_clock_en(core_clock_en), .epoch_clear(epoch_clear),
    .call(e_valid & call), .call_thread(e_thread), .call_key(operand[4]), .call_map(operand[5][31:0]),
    .call_function(e_function),
    .map_req_valid(map_req_valid), .map_req_ready(map_req_ready), .map_req_data(map_req_data),
    .map_rsp_valid(map_rsp_valid), .map_rsp_ready(map_rsp_ready), .map_rsp_data(map_rsp_data),
    .map_rsp_tag(map_rsp_tag),
    .parked_map(parked_map), .grant(map_grant), .write(map_we), .write_thread(map_thread),
    .write_data(map_data), .wake(map_wake), .epoch(epoch), .dropped(map_dropped), .busy(map_busy)
  );

  // Register map
  jp_core_regs #(.THREADS(THREADS)) u_core_regs (
    .clk_core(clk_core), .rst(rst), .port_rst(port_rst), .gate_open(gate_open), .test_en(test_en),
    .reg_valid(reg_valid), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .thread_state(thread_state), .epoch(epoch), .map_dropped(map_dropped), .bounds(bounds),
    .bundle_issued(d_pass), .bundle_instructions(d_count), .squashes(squashes),
    .entry_pc(entry_pc), .thread_en(thread_en),
    .bound_we(bound_we), .bound_index(bound_index), .bound_data(bound_data),
    .bundle_pending(bundle_pending), .bundle_index(bundle_index), .bundle_data(bundle_data),
    .bundle_done(bundle_done)
  );

  // Number the BIST results as the macros
  assign bist_error = {lsu_error[5:4], lsu_error[3:0], bstore_error};

  // Keep the core clock while work is in flight
  assign core_busy = (runnable & core_enable) | f_valid | d_valid | e_valid | lanes_busy | lsu_busy |
                     muldiv_busy | ingress_busy | egress_busy | map_busy | bundle_pending;

endmodule
