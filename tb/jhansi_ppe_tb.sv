// Jhansi-PPE top-level testbench

`timescale 1ns/1ps

module jhansi_ppe_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_PACKETS = 4096;
  localparam int WINDOW_CYCLES = 10240;
  localparam int LONE_WINDOW_CYCLES = 6000;
  localparam int QUIET_CYCLES = 3000;
  localparam int RESET_ACTED = 6;
  localparam int CFG_TIMEOUT = 400;
  localparam int MAX_REPORTED = 40;
  localparam longint RUN_CYCLES = 49500;
  localparam int LOAD_USE_PAIRS = 14;
  localparam int SPECIFIED_LOAD_TO_USE = 3;
  localparam int RELEASE_HOLD = 4;
  localparam int MAP_SPACING = 24;
  localparam int END_MARGIN = 16;
  localparam int EGRESS_WAIT_PACKETS = 3;
  localparam int EGRESS_WAIT_WORDS = 195;
  localparam int SWEEP_RESET_CYCLES = 10;

  // Register map
  localparam logic [31:0] ADDR_ID = 32'h000;
  localparam logic [31:0] ADDR_CORE_CTRL = 32'h004;
  localparam logic [31:0] ADDR_ENTRY_PC = 32'h008;
  localparam logic [31:0] ADDR_THREAD_EN = 32'h00C;
  localparam logic [31:0] ADDR_THREAD_STATE = 32'h010;
  localparam logic [31:0] ADDR_EPOCH = 32'h014;
  localparam logic [31:0] ADDR_PERF_CTRL = 32'h020;
  localparam logic [31:0] ADDR_PERF_CYCLES = 32'h024;
  localparam logic [31:0] ADDR_PERF_BUNDLES = 32'h028;
  localparam logic [31:0] ADDR_PERF_INSTRS = 32'h02C;
  localparam logic [31:0] ADDR_PERF_SQUASHES = 32'h030;
  localparam logic [31:0] ADDR_MAP_DROPPED = 32'h034;
  localparam logic [31:0] ADDR_LOOP_BOUND = 32'h040;
  localparam logic [31:0] ADDR_BUNDLE_DATA = 32'h100;
  localparam logic [31:0] ADDR_BUNDLE_WRITE = 32'h118;
  localparam logic [31:0] ADDR_UNLISTED = 32'h200;

  localparam logic [31:0] ID_BASE = 32'h4A50_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h04A5_0001;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Thread states
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_READY = 3'd2;
  localparam logic [2:0] STATE_PARKED = 3'd3;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         pkt_valid;
  logic         pkt_ready;
  logic [63:0]  pkt_data;
  logic         pkt_first;
  logic         pkt_last;
  logic [2:0]   pkt_bytes;
  logic [7:0]   pkt_id;
  logic         egr_valid;
  logic         egr_ready;
  logic [63:0]  egr_data;
  logic         egr_first;
  logic         egr_last;
  logic [2:0]   egr_bytes;
  logic         map_req_valid;
  logic         map_req_ready;
  logic [127:0] map_req_data;
  logic         map_rsp_valid;
  logic         map_rsp_ready;
  logic [63:0]  map_rsp_data;
  logic [4:0]   map_rsp_tag;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_we;
  logic [31:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;

  jhansi_ppe dut (.*);

  // Run settings
  int threads;
  string test_name;
  event test_start;
  event test_end;
  string case_root;
  string case_name;
  int unsigned seed;
  int stall_percent;
  int errors;

  // Clock state
  longint cycle;
  realtime edge_time;
  int clk_period_ps;
  real clk_high_ns;
  real clk_low_ns;

  // Case data
  logic [191:0] program_image [512];
  logic [15:0]  loop_bounds [16];
  logic [31:0]  case_config [10];
  logic [79:0]  packet_words [MAX_WORDS];
  logic [71:0]  expect_words [MAX_WORDS];
  int word_count;
  int packet_count;
  int expect_count;
  int group_count;
  int packet_start [MAX_PACKETS];
  int packet_end [MAX_PACKETS];
  int packet_id [MAX_PACKETS];
  int group_start [MAX_PACKETS];
  int group_end [MAX_PACKETS];
  int group_id [MAX_PACKETS];
  bit group_done [MAX_PACKETS];
  int delivered [256];
  int matched_groups;
  bit check_thread_field;
  bit lookups_unanswered;
  bit steered;

  // Counter totals expected since the last core reset
  bit counts_known;
  longint expected_bundles;
  longint expected_instrs;

  // Register shadows
  logic [191:0] store_shadow [512];
  bit store_known [512];
  logic [31:0] staged [6];
  logic [15:0] bound_shadow [16];
  logic [1:0] epoch;
  bit bench_enabled;
  int cfg_accesses;

  // Reset and checker state
  int core_reset_cycles;
  int cfg_reset_cycles;
  bit core_checks;
  bit cfg_checks;
  bit tap_checks;
  realtime tck_fall_time;
  realtime tap_release_time;
  bit tck_stopped;

  // Ingress driver
  typedef struct {
    int first;
    int last;
  } span_t;
  span_t ingress_queue [$];
  int ingress_word;
  int ingress_last;
  int ingress_pause_word;
  bit ingress_pause_armed;
  bit ingress_paused;
  bit ingress_hold;
  bit ingress_release_on_close;
  bit ingress_took;
  longint ingress_taken;
  longint ingress_first_take;
  longint ingress_last_word_cycle;

  // Egress collector
  logic [71:0] egress_packet [$];
  bit egress_open;
  int egress_expected;
  bit egress_pause_armed;
  bit egress_paused;
  longint egress_packets;
  longint egress_descriptor_cycle;
  logic [71:0] egress_held_word;
  bit egress_held;

  // Map engine
  typedef struct {
    logic [63:0] data;
    logic [4:0]  tag;
    longint      due;
  } response_t;
  response_t map_pending [$];
  bit map_answer_enable;
  bit map_hold_next;
  bit map_holding;
  bit map_release_on_close;
  bit map_rsp_took;
  int unsigned map_delay_min;
  int unsigned map_delay_max;
  longint map_requests;
  longint map_responses;
  longint map_old_taken;
  longint map_first_take;
  logic [127:0] map_held_request;
  bit map_held;

  // Gate watch, from the core gate's probe
  bit gate_watch;
  bit gate_seen_open;
  longint gate_close_cycle;
  longint core_edges_seen;
  int core_gate_quiet;

  // Output checks within the cycle
  bit wiggle_inputs;
  bit valid_before;
  int release_cycles;

  // Ingress abandoned across a core reset
  bit ingress_abort;

  // Egress captured for a directed test instead of matched
  bit egress_capture;
  logic [71:0] captured_packet [$];
  int captured_packets;

  // Egress order against program ends, seen as the map response that wakes each program
  typedef struct {
    int     thread;
    longint response_cycle;
    bit     counted;
    longint packets_at_end;
    longint words_at_end;
  } program_end_t;
  bit egress_alternate;
  bit egress_order_checks;
  bit map_spaced;
  longint map_next_answer;
  program_end_t program_ends [$];
  longint egress_words_total;
  longint egress_descriptors_total;
  longint worst_packets_ahead;
  longint worst_words_ahead;

  // Thread enables since the last core reset, for the stack clock check
  bit thread_ever_enabled [8];
  bit stack_quiet [8];
  longint stack_edges_seen [8];
  bit bist_started;
  longint quiet_from_cycle;

  // Register-port acknowledge and reset overlap
  realtime cfg_ack_rise_time;
  bit powered_up;
  bit overlap_reported;
  string bad_input;

  // Reporting
  function automatic void note(string text);
    $display("[%6d] %s", cycle, text);
  endfunction

  // Report every kind of error a few times, the kind being the text without its numbers
  int error_kinds [string];

  function automatic string error_kind(string text);
    string kind;
    kind = "";
    for (int i = 0; i < text.len(); i++) if (text[i] < "0" || text[i] > "9") kind = {kind, text.substr(i, i)};
    return kind;
  endfunction

  function automatic void fail(string text);
    string kind;
    errors++;
    kind = error_kind(text);
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (errors <= MAX_REPORTED || (error_kinds[kind] <= 3 && error_kinds.num() <= MAX_REPORTED))
      $display("[%6d] ERROR %s", cycle, text);
  endfunction

  function automatic void fatal(string text);
    fail(text);
    foreach (error_kinds[kind]) $display("errors of kind '%s': %0d", kind, error_kinds[kind]);
    $display("[%6d] run stopped after %0d errors", cycle, errors);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Drive the core clock
  initial begin
    real period_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = int'(period_ns * 1000.0);
    clk_high_ns = (clk_period_ps / 2) / 1000.0;
    clk_low_ns = (clk_period_ps - clk_period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Drive the register-port and TAP clocks, out of phase with clk
  initial begin
    cfg_clk = 1'b0;
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Stop tap_tck low while a test asks, as a board does between scans
  initial begin
    tap_tck = 1'b0;
    #3.71;
    forever #5.0 if (!tck_stopped || tap_tck) tap_tck = ~tap_tck;
  end

  // Core-side monitor
  always @(posedge clk) begin
    logic [71:0] egress_word;
    bit in_reset;

    cycle++;
    edge_time = $realtime;
    if (cycle > RUN_CYCLES) fatal("watchdog: the run passed its cycle limit");

    // Track the core reset
    if (rst_n && core_reset_cycles > 0) release_cycles = 0;
    else if (rst_n) release_cycles++;
    if (rst_n) core_reset_cycles = 0;
    else core_reset_cycles++;
    if (core_reset_cycles == RESET_ACTED) core_reset_acted();
    in_reset = core_reset_cycles >= RESET_ACTED;

    egress_word = {egr_first, egr_last, egr_bytes, egr_data};
    if (core_checks) begin

      // Check for unknown outputs
      if ($isunknown({pkt_ready, egr_valid, map_req_valid, map_rsp_ready}))
        fail("a valid or ready output is unknown");
      if (egr_valid && $isunknown(egress_word)) fail("egress word is unknown while egr_valid is high");
      if (map_req_valid && $isunknown(map_req_data)) fail("map request is unknown while map_req_valid is high");

      // Check that no port moves while the core is in reset
      if (in_reset && (pkt_ready || map_rsp_ready || egr_valid || map_req_valid))
        fail("a port offers or takes a transfer while the core is in reset");

      // Check that valid and data are held until ready
      if (rst_n && egress_held && !(egr_valid && egress_word == egress_held_word))
        fail("egress word withdrawn or changed before egr_ready");
      if (rst_n && map_held && !(map_req_valid && map_req_data == map_held_request))
        fail("map request withdrawn or changed before map_req_ready");

      // Check that nothing moves while CORE_CTRL.ENABLE is 0
      if (!bench_enabled && ((pkt_valid && pkt_ready) || (egr_valid && egr_ready) ||
                             (map_req_valid && map_req_ready) || (map_rsp_valid && map_rsp_ready)))
        fail("a port transfers while CORE_CTRL.ENABLE is 0");

      // Check that pkt_ready follows pkt_valid of the cycle before, and that the ready outputs stay low after a reset
      if (pkt_ready && !valid_before) fail("pkt_ready is high in a cycle after one with pkt_valid low");
      if ((pkt_ready || map_rsp_ready) && rst_n && release_cycles < RELEASE_HOLD)
        fail($sformatf("a ready output is high %0d cycles after rst_n rose", release_cycles + 1));

`ifdef JP_PROBES
      // Check the stacks of threads that have had no packet since the reset
      for (int t = 0; t < threads; t++) begin
        if (stack_quiet[t] && !thread_ever_enabled[t] && !bist_started && cycle > quiet_from_cycle && rst_n && release_cycles > 16 &&
            jp_probe::macro_edges[4 + t] != stack_edges_seen[t])
          fail($sformatf("stack %0d clock has an edge while thread %0d and the BIST are idle", t, t));
        stack_edges_seen[t] = jp_probe::macro_edges[4 + t];
      end
`endif
    end
    valid_before = pkt_valid;

    // Flag the core and register-port resets overlapping while a lookup is outstanding
    if (powered_up && !rst_n && !cfg_rst_n && (map_pending.size() > 0 || map_rsp_valid) && !overlap_reported) begin
      overlap_reported = 1'b1;
      fail($sformatf("core and register-port resets overlap with %0d map responses outstanding",
                     map_pending.size() + int'(map_rsp_valid)));
    end

    // Count egress words from each program's end
    foreach (program_ends[i]) begin
      if (!program_ends[i].counted && cycle >= program_ends[i].response_cycle + END_MARGIN) begin
        program_ends[i].counted = 1'b1;
        program_ends[i].packets_at_end = egress_descriptors_total;
        program_ends[i].words_at_end = egress_words_total;
      end
    end
    egress_held = rst_n && egr_valid && !egr_ready;
    egress_held_word = egress_word;
    map_held = rst_n && map_req_valid && !map_req_ready;
    map_held_request = map_req_data;

    // Take an ingress word
    if (core_checks && pkt_valid && pkt_ready) begin
      ingress_took = 1'b1;
      ingress_taken++;
      if (ingress_first_take == 0) ingress_first_take = cycle;
      if (pkt_last) ingress_last_word_cycle = cycle;
      ingress_word++;
    end

    // Take an egress word
    if (core_checks && egr_valid && egr_ready) take_egress_word(egress_word);

    // Take a map request
    if (core_checks && map_req_valid && map_req_ready) take_map_request(map_req_data);

    // Take a map response
    if (core_checks && map_rsp_valid && map_rsp_ready) begin
      map_rsp_took = 1'b1;
      map_responses++;
      if (map_first_take == 0) map_first_take = cycle;
      if (map_rsp_tag[4:3] != epoch) map_old_taken++;
      map_next_answer = cycle + MAP_SPACING;
      if (egress_order_checks) program_ends.push_back('{int'(map_rsp_tag[2:0]), cycle, 1'b0, 0, 0});
    end
  end

  // Check that no core output follows an input within the cycle: sample before the inputs
  // change on the falling edge, after they change, and around a glitch of every input
  function automatic logic [211:0] core_outputs();
    return {pkt_ready, egr_valid, egr_data, egr_first, egr_last, egr_bytes, map_req_valid, map_req_data, map_rsp_ready};
  endfunction

  always @(posedge clk) begin
    logic [211:0] settled;
    logic [211:0] driven;
    logic [211:0] glitched;
    logic [84:0] packet_inputs;
    logic [72:0] map_inputs;
    logic [1:0] ready_inputs;

    if (core_checks) begin
      #(clk_high_ns - 0.05);
      settled = core_outputs();
      @(negedge clk);
      #0.05;
      driven = core_outputs();
      if (driven !== settled) fail("a core output changed with the inputs, within the cycle");
      if (wiggle_inputs) begin
        packet_inputs = {pkt_valid, pkt_first, pkt_last, pkt_bytes, pkt_id, pkt_data, 7'h0};
        map_inputs = {map_rsp_valid, map_rsp_data, map_rsp_tag, 3'h0};
        ready_inputs = {egr_ready, map_req_ready};
        {pkt_valid, pkt_first, pkt_last, pkt_bytes, pkt_id, pkt_data} = ~packet_inputs[84:7];
        {map_rsp_valid, map_rsp_data, map_rsp_tag} = ~map_inputs[72:3];
        {egr_ready, map_req_ready} = ~ready_inputs;
        #0.1;
        glitched = core_outputs();
        {pkt_valid, pkt_first, pkt_last, pkt_bytes, pkt_id, pkt_data} = packet_inputs[84:7];
        {map_rsp_valid, map_rsp_data, map_rsp_tag} = map_inputs[72:3];
        {egr_ready, map_req_ready} = ready_inputs;
        if (glitched !== settled) fail("a core output followed a glitch of the inputs within the cycle");
      end
    end
  end

  // Core-side drivers, half a cycle after each edge
  always @(negedge clk) begin
    bit gate_closed;
    int due [$];

    // Watch for the core gate closing, seen as no edge of its clock at the last rising edge, or
    // without the probes as map_rsp_ready low, which it must be while the gate is closed
    gate_closed = 1'b0;
`ifdef JP_PROBES
    if (jp_probe::core_gate_edges != core_edges_seen) core_gate_quiet = 0;
    else core_gate_quiet++;
    core_edges_seen = jp_probe::core_gate_edges;
`else
    if (map_rsp_ready) core_gate_quiet = 0;
    else core_gate_quiet++;
`endif
    if (gate_watch) begin
      if (core_gate_quiet == 0) gate_seen_open = 1'b1;
      else if (gate_seen_open) begin
        gate_closed = 1'b1;
        gate_watch = 1'b0;
        gate_close_cycle = cycle;
      end
    end

    // Withdraw the word on offer when a core reset abandons the packet
    if (ingress_abort) begin
      ingress_abort = 1'b0;
      pkt_valid = 1'b0;
      ingress_took = 1'b0;
      ingress_queue = {};
      ingress_word = 0;
      ingress_last = -1;
    end

    // Offer ingress words
    if (!pkt_valid || ingress_took) begin
      ingress_took = 1'b0;
      pkt_valid = 1'b0;
      if (gate_closed && ingress_release_on_close) begin
        ingress_hold = 1'b0;
        ingress_release_on_close = 1'b0;
      end
      if (ingress_word > ingress_last && ingress_queue.size() > 0 && !ingress_hold) begin
        span_t span;
        span = ingress_queue.pop_front();
        ingress_word = span.first;
        ingress_last = span.last;
        if (ingress_pause_armed && span.last > span.first) begin
          ingress_pause_word = span.first + (span.last - span.first + 1) / 2;
          ingress_pause_armed = 1'b0;
        end
      end
      ingress_paused = ingress_word == ingress_pause_word && ingress_word <= ingress_last;
      if (ingress_word <= ingress_last && !ingress_paused && !ingress_hold &&
          (stall_percent == 0 || $urandom_range(99) >= stall_percent)) begin
        pkt_valid = 1'b1;
        {pkt_first, pkt_last, pkt_bytes, pkt_id, pkt_data} = packet_words[ingress_word][76:0];
      end
    end

    // Offer map responses
    if (map_rsp_took) begin
      map_rsp_valid = 1'b0;
      map_rsp_took = 1'b0;
    end
    if (!map_rsp_valid && map_pending.size() > 0) begin
      int pick;
      pick = -1;
      if (gate_closed && map_release_on_close) begin
        pick = 0;
        map_release_on_close = 1'b0;
      end else if (map_answer_enable && map_spaced) begin
        if (map_pending[0].due <= cycle && cycle >= map_next_answer) pick = 0;
      end else if (map_answer_enable) begin
        due = {};
        foreach (map_pending[i]) if (map_pending[i].due <= cycle) due.push_back(i);
        if (due.size() > 0) pick = due[$urandom_range(due.size() - 1)];
      end
      if (pick >= 0) begin
        map_rsp_valid = 1'b1;
        map_rsp_data = map_pending[pick].data;
        map_rsp_tag = map_pending[pick].tag;
        map_pending.delete(pick);
      end
    end
    map_req_ready = stall_percent == 0 || $urandom_range(99) >= stall_percent;

    // Accept egress words
    if (egress_pause_armed && egress_open && egress_packet.size() >= 2 && egress_expected >= 3) begin
      egress_paused = 1'b1;
      egress_pause_armed = 1'b0;
    end
    if (egress_alternate) egr_ready = cycle[0];
    else egr_ready = !egress_paused && (stall_percent == 0 || $urandom_range(99) >= stall_percent);
  end

  // Register-port monitor
  logic cfg_ack_before;
  logic cfg_req_before;
  logic [31:0] cfg_rdata_before;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n) cfg_reset_cycles = 0;
    else cfg_reset_cycles++;
    if (cfg_ack && !cfg_ack_before) cfg_ack_rise_time = $realtime;
    if (cfg_checks) begin
      if ($isunknown(cfg_ack) || (cfg_ack && $isunknown(cfg_rdata))) fail("register-port output is unknown");
      if (cfg_reset_cycles > 3 && cfg_ack) fail("cfg_ack is high while the register port is in reset");
      if (cfg_rst_n) begin
        if (cfg_ack && !cfg_ack_before && !cfg_req_before) fail("cfg_ack rose with no access requested");
        if (!cfg_ack && cfg_ack_before && cfg_req_before) fail("cfg_ack fell before cfg_req was lowered");
        if (cfg_ack && cfg_ack_before && cfg_rdata != cfg_rdata_before) fail("cfg_rdata changed while cfg_ack was high");
      end
    end
    cfg_ack_before = cfg_ack;
    cfg_req_before = cfg_req;
    cfg_rdata_before = cfg_rdata;
  end

  // TAP monitor
  always @(negedge tap_tck) tck_fall_time = $realtime;

  always @(tap_tdo) begin
    if (tap_checks && tap_trst_n && $realtime - tap_release_time > 40.0 && $realtime != tck_fall_time)
      fail("tap_tdo changed away from a falling edge of tap_tck");
  end

  always @(posedge tap_tck) begin
    if (tap_checks && tap_trst_n && $isunknown(tap_tdo)) fail("tap_tdo is unknown");
  end

  // Clear the bench's view of the core when its reset takes effect
  function automatic void core_reset_acted();
    if (egress_open) begin
      note($sformatf("egress packet cut by the core reset after %0d words", egress_packet.size()));
    end
    egress_open = 1'b0;
    egress_packet = {};
    egress_paused = 1'b0;
    egress_pause_armed = 1'b0;
    foreach (bound_shadow[n]) bound_shadow[n] = '0;
    bench_enabled = 1'b0;
    counts_known = 1'b0;
    foreach (thread_ever_enabled[t]) thread_ever_enabled[t] = 1'b0;
    bist_started = 1'b0;
    quiet_from_cycle = cycle + RESET_ACTED + 64;
  endfunction

  // Collect egress words into packets
  function automatic void take_egress_word(logic [71:0] word);
    if (word[68] && egress_order_checks) check_egress_order(int'(word[34:32]), int'(word[15:8]));
    egress_words_total++;
    if (word[68]) begin
      egress_descriptors_total++;
      egress_descriptor_cycle = cycle;
      if (egress_open) fail($sformatf("egress descriptor after an unfinished packet of %0d words", egress_packet.size()));
      egress_open = 1'b1;
      egress_packet = {};
      egress_expected = (word[7:0] >= 2 && word[7:0] <= 4) ? 1 + (int'(word[25:16]) + 7) / 8 : 1;
    end else if (!egress_open) begin
      fail($sformatf("egress word 0x%016h without a descriptor", word[63:0]));
      return;
    end
    egress_packet.push_back(word);
    if (word[67]) begin
      egress_open = 1'b0;
      if (egress_capture) begin
        captured_packet = egress_packet;
        captured_packets++;
        egress_packets++;
      end else begin
        finish_egress_packet();
      end
    end
  endfunction

  // Check a descriptor against the programs that ended before it
  function automatic void check_egress_order(int thread, int id);
    int index;
    longint packets_ahead;
    longint words_ahead;
    index = -1;
    foreach (program_ends[i]) if (index < 0 && program_ends[i].thread == thread) index = i;
    if (index < 0) begin
      fail($sformatf("packet 0x%02h of thread %0d left with no program end seen", id, thread));
      return;
    end
    if (index > 0)
      fail($sformatf("packet 0x%02h of thread %0d left ahead of thread %0d, whose program ended %0d cycles earlier",
                     id, thread, program_ends[0].thread,
                     program_ends[index].response_cycle - program_ends[0].response_cycle));
    if (program_ends[index].counted) begin
      packets_ahead = egress_descriptors_total - program_ends[index].packets_at_end;
      words_ahead = egress_words_total - program_ends[index].words_at_end;
      if (packets_ahead > worst_packets_ahead) worst_packets_ahead = packets_ahead;
      if (words_ahead > worst_words_ahead) worst_words_ahead = words_ahead;
      if (packets_ahead > EGRESS_WAIT_PACKETS || words_ahead > EGRESS_WAIT_WORDS)
        fail($sformatf("packet 0x%02h of thread %0d waited behind %0d packets and %0d words after its program ended",
                       id, thread, packets_ahead, words_ahead));
    end
    program_ends.delete(index);
  endfunction

  // Check an egress packet's form and match it to the model
  function automatic void finish_egress_packet();
    logic [63:0] descriptor;
    int verdict;
    int id;
    int length;
    int cause;
    int words;
    int wanted;
    int candidate;
    int exact;

    descriptor = egress_packet[0][63:0];
    verdict = int'(descriptor[7:0]);
    id = int'(descriptor[15:8]);
    length = int'(descriptor[25:16]);
    cause = int'(descriptor[43:40]);
    words = egress_packet.size();
    egress_packets++;

    // Check the descriptor
    if (verdict > 4) fail($sformatf("packet 0x%02h: verdict %0d", id, verdict));
    if (descriptor[31:26] != 0 || descriptor[39:35] != 0 || descriptor[63:44] != 0)
      fail($sformatf("packet 0x%02h: reserved descriptor bits set in 0x%016h", id, descriptor));
    if (int'(descriptor[34:32]) >= threads) fail($sformatf("packet 0x%02h: thread %0d", id, descriptor[34:32]));
    if (cause > 5 || (cause != 0 && verdict != 0))
      fail($sformatf("packet 0x%02h: abort cause %0d with verdict %0d", id, cause, verdict));
    if (length == 0 || length > 512) fail($sformatf("packet 0x%02h: length %0d", id, length));
    if (egress_packet[0][66:64] != 0) fail($sformatf("packet 0x%02h: egr_bytes %0d on the descriptor", id, egress_packet[0][66:64]));

    // Check the packet words
    wanted = (verdict >= 2 && verdict <= 4) ? 1 + (length + 7) / 8 : 1;
    if (words != wanted) fail($sformatf("packet 0x%02h: %0d egress words for verdict %0d and length %0d", id, words, verdict, length));
    for (int k = 1; k < words; k++) begin
      logic [2:0] bytes_wanted;
      bytes_wanted = k == words - 1 ? 3'(length % 8) : 3'd0;
      if (egress_packet[k][66:64] != bytes_wanted)
        fail($sformatf("packet 0x%02h word %0d: egr_bytes %0d, not %0d", id, k, egress_packet[k][66:64], bytes_wanted));
    end

    // Match on the packet identifier
    candidate = -1;
    exact = -1;
    for (int g = 0; g < group_count; g++) begin
      if (!group_done[g] && group_id[g] == id) begin
        if (candidate < 0) candidate = g;
        if (exact < 0 && same_packet(g)) exact = g;
      end
    end
    if (exact >= 0) begin
      group_done[exact] = 1'b1;
      matched_groups++;
      delivered[id]++;
    end else if (candidate >= 0) begin
      report_difference(candidate);
      group_done[candidate] = 1'b1;
      matched_groups++;
      delivered[id]++;
    end else begin
      fail($sformatf("egress packet 0x%02h (verdict %0d, %0d words) matches no expected packet", id, verdict, words));
    end
  endfunction

  function automatic logic [71:0] compare_mask(int k);
    logic [71:0] mask;
    mask = '1;
    if (k == 0 && !check_thread_field) mask[34:32] = 3'b000;
    return mask;
  endfunction

  function automatic bit same_packet(int g);
    if (group_end[g] - group_start[g] + 1 != egress_packet.size()) return 1'b0;
    for (int k = 0; k < egress_packet.size(); k++)
      if (((egress_packet[k] ^ expect_words[group_start[g] + k]) & compare_mask(k)) != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_difference(int g);
    int expected_words;
    expected_words = group_end[g] - group_start[g] + 1;
    if (expected_words != egress_packet.size()) begin
      fail($sformatf("packet 0x%02h: %0d egress words, the model gives %0d", group_id[g], egress_packet.size(), expected_words));
      return;
    end
    for (int k = 0; k < expected_words; k++) begin
      if (((egress_packet[k] ^ expect_words[group_start[g] + k]) & compare_mask(k)) != 0) begin
        fail($sformatf("packet 0x%02h word %0d: got %018h, model %018h", group_id[g], k,
                       egress_packet[k], expect_words[group_start[g] + k]));
        return;
      end
    end
  endfunction

  // Record a map request and schedule its response
  function automatic void take_map_request(logic [127:0] request);
    logic [4:0] tag;
    logic [63:0] key;
    logic [63:0] answer;
    response_t response;

    tag = request[108:104];
    key = request[63:0] ^ {32'h0, request[95:64]};
    answer = key * 64'h9E37_79B9_7F4A_7C15 + {56'h0, request[103:96]};
    map_requests++;

    // Check the request fields
    if (request[127:109] != 0) fail($sformatf("map request with reserved bits set: 0x%032h", request));
    if (int'(tag[2:0]) >= threads) fail($sformatf("map request from thread %0d", tag[2:0]));
    if (tag[4:3] != epoch) fail($sformatf("map request tag 0x%02h carries epoch %0d, not %0d", tag, tag[4:3], epoch));
    foreach (map_pending[i])
      if (map_pending[i].tag == tag) fail($sformatf("second map request with tag 0x%02h before its response", tag));
    if (map_rsp_valid && map_rsp_tag == tag && !map_rsp_took)
      fail($sformatf("second map request with tag 0x%02h before its response", tag));

    response.data = answer;
    response.tag = tag;
    response.due = cycle + longint'($urandom_range(map_delay_max, map_delay_min));
    if (map_hold_next) begin
      response.due = RUN_CYCLES;
      map_hold_next = 1'b0;
      map_holding = 1'b1;
    end
    map_pending.push_back(response);
  endfunction

  // Register-port access, four-phase, driven on the falling edge of cfg_clk
  task automatic cfg_access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;

    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;

    // Wait for the acknowledge. A bad input changes the access while cfg_req is held.
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (bad_input == "held" && waited == 2) begin
        cfg_addr = cfg_addr ^ 32'h4;
        cfg_wdata = ~cfg_wdata;
      end
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    if (waited >= CFG_TIMEOUT) fatal($sformatf("register access at 0x%03h got no cfg_ack", address));
    rdata = cfg_rdata;
    cfg_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT);
    if (waited >= CFG_TIMEOUT) fatal($sformatf("register access at 0x%03h: cfg_ack stayed high", address));
    cfg_accesses++;
  endtask

  task automatic cfg_write(input logic [31:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, address, wdata, unused);
  endtask

  task automatic cfg_read(input logic [31:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic cfg_expect(input logic [31:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  // Write THREAD_EN, marking each enabled thread before the write can take effect
  task automatic write_thread_enable(input logic [31:0] value);
    for (int t = 0; t < threads; t++) if (value[t]) thread_ever_enabled[t] = 1'b1;
    cfg_write(ADDR_THREAD_EN, value);
  endtask

  task automatic set_enable(input bit enable);
    if (enable) bench_enabled = 1'b1;
    cfg_write(ADDR_CORE_CTRL, {31'h0, enable});
    if (!enable) bench_enabled = 1'b0;
  endtask

  // TAP step: TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(input bit tms);
    bit unused;
    tap_step(tms, 1'b0, unused);
  endtask

  // Go from Exit1 through Pause and Exit2, back to Shift or on to Update
  task automatic tap_pause(input bit to_update);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(to_update);
  endtask

  // Scans stop in Pause after pause_after bits, when that is not 0
  task automatic tap_ir_paused(input logic [3:0] instruction, input int pause_after, output logic [3:0] captured);
    bit tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == pause_after - 1, instruction[i], tdo);
      captured[i] = tdo;
      if (i == pause_after - 1) tap_pause(i == 3);
    end
    if (pause_after != 4) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_dr_paused(input int length, input logic [31:0] data_in, input int pause_after,
                               output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_after - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_after - 1) tap_pause(i == length - 1);
    end
    if (pause_after != length) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    tap_ir_paused(instruction, 0, captured);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_dr_paused(length, data_in, 0, data_out);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %4b, not 0001", captured));
  endtask

  task automatic expect_idcode(input string when, input int pause_after = 0);
    logic [31:0] value;
    tap_dr_paused(32, 32'h0, pause_after, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE %s reads 0x%08h", when, value));
    else note($sformatf("IDCODE %s reads 0x%08h", when, value));
  endtask

  // Wait tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit traffic_done();
    return matched_groups == group_count && ingress_queue.size() == 0 && ingress_word > ingress_last;
  endfunction

  task automatic wait_traffic(input int limit, input string what);
    longint start;
    longint report;
    start = cycle;
    report = cycle + 4096;
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle >= report) begin
        note($sformatf("%s: %0d of %0d packets out, %0d ingress words taken, %0d map requests",
                       what, matched_groups, group_count, ingress_taken, map_requests));
        report += 4096;
      end
      if (cycle - start > limit) begin
        report_missing();
        fatal($sformatf("%s did not finish within %0d cycles", what, limit));
      end
    end
    note($sformatf("%s done: %0d packets matched the model", what, matched_groups));
  endtask

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int g = 0; g < group_count && shown < 8; g++) begin
      if (!group_done[g]) begin
        note($sformatf("packet 0x%02h never left", group_id[g]));
        shown++;
      end
    end
    note($sformatf("ingress at word %0d of %0d, %0d spans queued, %0d map responses pending",
                   ingress_word, word_count, ingress_queue.size(), map_pending.size()));
  endfunction

  // Check that a case file exists
  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fatal($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  // Load a case and index its packets and expected egress
  task automatic load_case(input string name);
    string dir;
    dir = {case_root, "/", name, "/"};
    case_name = name;
    need_file({dir, "program.hex"});
    need_file({dir, "loops.hex"});
    need_file({dir, "config.hex"});
    need_file({dir, "packets.hex"});
    need_file({dir, "expect.hex"});
    $readmemh({dir, "config.hex"}, case_config);
    $readmemh({dir, "program.hex"}, program_image);
    $readmemh({dir, "loops.hex"}, loop_bounds);
    word_count = int'(case_config[2]);
    expect_count = int'(case_config[4]);
    if (word_count > MAX_WORDS || expect_count > MAX_WORDS) fatal($sformatf("case %s is larger than the bench holds", name));
    if (word_count > 0) $readmemh({dir, "packets.hex"}, packet_words, 0, word_count - 1);
    if (expect_count > 0) $readmemh({dir, "expect.hex"}, expect_words, 0, expect_count - 1);
    map_delay_min = case_config[5];
    map_delay_max = case_config[6];
    check_thread_field = case_config[7][0];
    lookups_unanswered = case_config[7][1];
    steered = case_config[7][2];
    if (case_config[1] >> threads != 0)
      fatal($sformatf("case %s enables threads 0x%0h, and this build has %0d", name, case_config[1], threads));

    // Index packets by their first word
    packet_count = 0;
    for (int w = 0; w < word_count; w++) begin
      if (packet_words[w][76] || w == 0) begin
        if (packet_count == MAX_PACKETS) fatal("too many packets");
        packet_start[packet_count] = w;
        packet_id[packet_count] = packet_words[w][76] ? int'(packet_words[w][71:64]) : -1;
        packet_count++;
      end
      packet_end[packet_count - 1] = w;
    end
    if (packet_count > 0 && packet_id[0] < 0) begin
      if (packet_count - 1 != int'(case_config[3])) fail($sformatf("case %s: %0d packets, config says %0d", name, packet_count - 1, case_config[3]));
    end else if (packet_count != int'(case_config[3])) begin
      fail($sformatf("case %s: %0d packets, config says %0d", name, packet_count, case_config[3]));
    end

    // Group expected words by descriptor
    group_count = 0;
    for (int w = 0; w < expect_count; w++) begin
      if (expect_words[w][68] || w == 0) begin
        if (!expect_words[w][68]) fail($sformatf("case %s: expect.hex does not start with a descriptor", name));
        group_start[group_count] = w;
        group_id[group_count] = int'(expect_words[w][15:8]);
        group_done[group_count] = 1'b0;
        group_count++;
      end
      group_end[group_count - 1] = w;
    end
    foreach (delivered[i]) delivered[i] = 0;
    matched_groups = 0;
    note($sformatf("case %s: %0d ingress words in %0d packets, %0d expected egress packets, map delay %0d to %0d",
                   name, word_count, packet_count, group_count, map_delay_min, map_delay_max));
  endtask

  // Write the program, the loop bounds and the thread registers
  function automatic int staging_cost(int index);
    int cost;
    cost = 0;
    for (int w = 0; w < 6; w++) if (program_image[index][32 * w +: 32] != staged[w]) cost++;
    return cost;
  endfunction

  task automatic load_program();
    bit pending [512];
    int remaining;
    int best;
    int best_cost;
    longint start;
    int bundles;

    start = cycle;
    remaining = 0;
    for (int i = 0; i < 512; i++) begin
      pending[i] = program_image[i] != '0 && !(store_known[i] && store_shadow[i] == program_image[i]);
      if (pending[i]) remaining++;
    end
    bundles = remaining;

    // Write next the bundle that shares the most words with the staged one
    while (remaining > 0) begin
      best = -1;
      best_cost = 7;
      for (int i = 0; i < 512; i++) begin
        if (pending[i] && staging_cost(i) < best_cost) begin
          best = i;
          best_cost = staging_cost(i);
        end
      end
      for (int w = 0; w < 6; w++) begin
        if (program_image[best][32 * w +: 32] != staged[w]) begin
          cfg_write(ADDR_BUNDLE_DATA + 32'(4 * w), program_image[best][32 * w +: 32]);
          staged[w] = program_image[best][32 * w +: 32];
        end
      end
      cfg_write(ADDR_BUNDLE_WRITE, 32'(best));
      store_shadow[best] = program_image[best];
      store_known[best] = 1'b1;
      pending[best] = 1'b0;
      remaining--;
    end
    load_registers();
    note($sformatf("wrote %0d bundles and the thread registers in %0d cycles", bundles, cycle - start));
  endtask

  task automatic load_registers();
    for (int n = 0; n < 16; n++) begin
      if (loop_bounds[n] != bound_shadow[n]) begin
        cfg_write(ADDR_LOOP_BOUND + 32'(4 * n), {16'h0, loop_bounds[n]});
        bound_shadow[n] = loop_bounds[n];
      end
    end
    cfg_write(ADDR_ENTRY_PC, case_config[0]);
    write_thread_enable(case_config[1]);
    cfg_expect(ADDR_ENTRY_PC, case_config[0] & 32'h1FF, "ENTRY_PC");
    cfg_expect(ADDR_THREAD_EN, case_config[1] & ((32'h1 << threads) - 1), "THREAD_EN");
  endtask

  // Queue every packet of the case
  task automatic queue_packets(input int first_packet, input int last_packet);
    for (int p = first_packet; p <= last_packet; p++) ingress_queue.push_back('{packet_start[p], packet_end[p]});
  endtask

  // Read the thread states and the counters
  task automatic read_states(output logic [31:0] states);
    cfg_read(ADDR_THREAD_STATE, states);
  endtask

  function automatic int count_states(logic [31:0] states, logic [2:0] state);
    int count;
    count = 0;
    for (int t = 0; t < threads; t++) if (states[3 * t +: 3] == state) count++;
    return count;
  endfunction

  function automatic string state_text(logic [31:0] states);
    string text;
    text = "";
    for (int t = threads - 1; t >= 0; t--) text = {text, $sformatf("%0d", states[3 * t +: 3])};
    return text;
  endfunction

  typedef struct {
    logic [31:0] cycles;
    logic [31:0] bundles;
    logic [31:0] instrs;
    logic [31:0] squashes;
    longint      bench_cycle;
    realtime     bench_time;
  } perf_t;

  task automatic snapshot(output perf_t perf);
    cfg_write(ADDR_PERF_CTRL, 32'h1);
    perf.bench_cycle = cycle;
    perf.bench_time = edge_time;
    cfg_read(ADDR_PERF_CYCLES, perf.cycles);
    cfg_read(ADDR_PERF_BUNDLES, perf.bundles);
    cfg_read(ADDR_PERF_INSTRS, perf.instrs);
    cfg_read(ADDR_PERF_SQUASHES, perf.squashes);
  endtask

  // Wait until every enabled thread runs a program
  task automatic wait_threads_running(input int limit);
    logic [31:0] states;
    longint start;
    int wanted;
    wanted = $countones(case_config[1] & ((32'h1 << threads) - 1));
    start = cycle;
    do begin
      read_states(states);
      if (cycle - start > limit) fatal($sformatf("threads never all ran, states %s", state_text(states)));
    end while (count_states(states, STATE_READY) + count_states(states, STATE_PARKED) < wanted);
    note($sformatf("%0d threads running, states %s", wanted, state_text(states)));
  endtask

  // Power-up reset of all three domains
  task automatic power_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    pkt_valid = 1'b0;
    pkt_data = '0;
    pkt_first = 1'b0;
    pkt_last = 1'b0;
    pkt_bytes = '0;
    pkt_id = '0;
    egr_ready = 1'b1;
    map_req_ready = 1'b1;
    map_rsp_valid = 1'b0;
    map_rsp_data = '0;
    map_rsp_tag = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    wait_cycles(40);

    // Release the resets at unrelated phases
    #0.29 tap_trst_n = 1'b1;
    tap_release_time = $realtime;
    @(posedge cfg_clk);
    #1.13 cfg_rst_n = 1'b1;
    @(posedge clk);
    #0.21 rst_n = 1'b1;
    wait_cycles(16);
    core_checks = 1'b1;
    cfg_checks = 1'b1;
    tap_checks = 1'b1;
    powered_up = 1'b1;
    foreach (stack_quiet[t]) stack_quiet[t] = 1'b1;
    quiet_from_cycle = cycle;
    counts_known = 1'b1;
    expected_bundles = 0;
    expected_instrs = 0;
    note("out of reset");
  endtask

  // Check the register port's fixed answers and read the epoch
  task automatic check_registers();
    logic [31:0] value;
    cfg_expect(ADDR_ID, ID_BASE | (32'(threads) << 8), "ID");
    cfg_expect(ADDR_CORE_CTRL, 32'h0, "CORE_CTRL after reset");
    cfg_write(ADDR_UNLISTED, 32'hFFFF_FFFF);
    cfg_expect(ADDR_UNLISTED, 32'h0, "an unlisted address");
    cfg_read(ADDR_EPOCH, value);
    epoch = value[1:0];
    note($sformatf("register port answers, epoch %0d", epoch));
  endtask

  // Send each packet of a steered case to its thread, enabling that thread alone
  task automatic steer_packets(input int limit);
    int enabled [$];
    longint start;

    for (int t = 0; t < threads; t++) if (case_config[1][t]) enabled.push_back(t);
    for (int p = 0; p < packet_count; p++) begin
      int thread;
      longint left_before;
      logic [31:0] states;
      thread = enabled[p % enabled.size()];
      write_thread_enable(32'h1 << thread);
      start = cycle;
      do begin
        read_states(states);
        if (cycle - start > limit) fatal($sformatf("thread %0d never became idle for packet %0d", thread, p));
      end while (states[3 * thread +: 3] != STATE_IDLE);
      left_before = egress_packets;
      queue_packets(p, p);
      while (ingress_queue.size() > 0 || ingress_word <= ingress_last) begin
        @(posedge clk);
        if (cycle - start > limit) fatal($sformatf("packet %0d never went into thread %0d", p, thread));
      end

      // Wait for the idle thread to claim the packet at the queue head, or for the packet to leave
      do begin
        read_states(states);
        if (cycle - start > limit) fatal($sformatf("packet %0d never claimed by thread %0d", p, thread));
      end while (states[3 * thread +: 3] == STATE_IDLE && egress_packets == left_before);
      if ((p + 1) % 16 == 0 || p == packet_count - 1)
        note($sformatf("%0d of %0d packets steered, %0d out", p + 1, packet_count, matched_groups));
    end
  endtask

  // Add a finished case to the counter totals
  function automatic void count_case();
    if (!case_config[7][3]) counts_known = 1'b0;
    expected_bundles += longint'(case_config[8]);
    expected_instrs += longint'(case_config[9]);
  endfunction

  // Start a case's traffic with every packet queued, or steered
  task automatic run_case(input string name, input int limit);
    load_case(name);
    load_program();
    map_answer_enable = 1'b1;
    set_enable(1'b1);
    if (steered) steer_packets(limit);
    else queue_packets(0, packet_count - 1);
    wait_traffic(limit, name);
    count_case();
  endtask

  // Check the counters against each other and against the cases' totals
  task automatic check_counters();
    perf_t perf;
    snapshot(perf);
    note($sformatf("counters: %0d cycles, %0d bundles, %0d instructions, %0d squashes",
                   perf.cycles, perf.bundles, perf.instrs, perf.squashes));
    if (longint'(perf.bundles) + longint'(perf.squashes) > longint'(perf.cycles))
      fail($sformatf("PERF_BUNDLES %0d and PERF_SQUASHES %0d add up to more than PERF_CYCLES %0d",
                     perf.bundles, perf.squashes, perf.cycles));
    if (longint'(perf.instrs) > 3 * longint'(perf.bundles))
      fail($sformatf("PERF_INSTRS %0d is more than three a bundle for %0d bundles", perf.instrs, perf.bundles));
    if (longint'(perf.cycles) > cycle)
      fail($sformatf("PERF_CYCLES %0d is more than the %0d cycles run", perf.cycles, cycle));
    if (counts_known) begin
      if (longint'(perf.bundles) != expected_bundles)
        fail($sformatf("PERF_BUNDLES %0d, the model gives %0d", perf.bundles, expected_bundles));
      if (longint'(perf.instrs) != expected_instrs)
        fail($sformatf("PERF_INSTRS %0d, the model gives %0d", perf.instrs, expected_instrs));
      if (perf.bundles == expected_bundles && perf.instrs == expected_instrs)
        note("bundle and instruction counts match the model");
    end
  endtask

  // Final checks common to every run
  task automatic finish_run();
    wait_cycles(8);
    check_counters();
`ifdef JP_PROBES
    if (jp_probe::port_probes_bound == 0) note("register-port hold check not bound: no jp_cfg_port module in this design");
    if (jp_probe::held_changes != 0)
      fail($sformatf("the register port's held access changed %0d times while its request was crossing", jp_probe::held_changes));
`endif
    if (egress_open) fail("an egress packet is still open at the end");
    if (!lookups_unanswered && (map_pending.size() > 0 || map_rsp_valid)) fail($sformatf("%0d map responses were never taken", map_pending.size() + int'(map_rsp_valid)));
    note($sformatf("%0d register accesses, %0d egress packets, %0d map requests, %0d map responses",
                   cfg_accesses, egress_packets, map_requests, map_responses));
    $display("FIGURE cycles %0d", cycle);
    foreach (error_kinds[kind]) $display("errors of kind '%s': %0d", kind, error_kinds[kind]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Full load: four threads issue a full bundle every cycle
  task automatic test_full_load();
    perf_t opening;
    perf_t closing;
    logic [31:0] states;
    longint cycles;
    longint bundles;
    longint instrs;
    longint bench_cycles;
    real period;
    real rate;

    load_case("full_load");
    load_program();
    map_answer_enable = 1'b1;
    queue_packets(0, packet_count - 1);
    set_enable(1'b1);
    wait_threads_running(8000);

    // Measure the steady window
    snapshot(opening);
    $display("FIGURE window_start_ns %0.3f", opening.bench_time);
    note($sformatf("window opened, counting %0d cycles", WINDOW_CYCLES));
    while (cycle - opening.bench_cycle < WINDOW_CYCLES) wait_cycles(256);
    snapshot(closing);
    $display("FIGURE window_end_ns %0.3f", closing.bench_time);
    read_states(states);
    if (count_states(states, STATE_READY) + count_states(states, STATE_PARKED) != threads)
      fail($sformatf("not every thread ran through the window, states %s", state_text(states)));

    cycles = longint'(closing.cycles - opening.cycles);
    bundles = longint'(closing.bundles - opening.bundles);
    instrs = longint'(closing.instrs - opening.instrs);
    bench_cycles = closing.bench_cycle - opening.bench_cycle;
    period = (closing.bench_time - opening.bench_time) / real'(bench_cycles);
    rate = real'(instrs) / (real'(cycles) * period);
    note($sformatf("window: %0d cycles (bench %0d), %0d bundles, %0d instructions, %0d squashes",
                   cycles, bench_cycles, bundles, instrs, longint'(closing.squashes - opening.squashes)));
    $display("measured clock period %0.4f ns", period);
    $display("FIGURE instructions_per_ns %0.5f", rate);
    $display("FIGURE lost_issue_cycles %0d", cycles - bundles);
    if (cycles < 10000) fail($sformatf("window of %0d cycles is shorter than 10,000", cycles));
    if (cycles - bench_cycles > 8 || bench_cycles - cycles > 8)
      fail($sformatf("PERF_CYCLES counted %0d cycles against %0d clock cycles", cycles, bench_cycles));
    if (cycles != bundles) fail($sformatf("%0d issue cycles lost in the window", cycles - bundles));
    if (instrs > 3 * bundles) fail("more instructions than three a bundle");
    if (rate < 2.7) fail($sformatf("%0.5f instructions per ns is below 2.7", rate));

    wait_traffic(30000, "full load");
    count_case();
  endtask

  // One thread of four
  task automatic test_one_thread();
    perf_t opening;
    perf_t closing;
    longint bundles;
    longint bench_cycles;
    real fraction;

    load_case("one_thread");
    load_program();
    map_answer_enable = 1'b1;
    queue_packets(0, packet_count - 1);
    set_enable(1'b1);
    wait_threads_running(8000);

    snapshot(opening);
    $display("FIGURE window_start_ns %0.3f", opening.bench_time);
    while (cycle - opening.bench_cycle < LONE_WINDOW_CYCLES) wait_cycles(256);
    snapshot(closing);
    $display("FIGURE window_end_ns %0.3f", closing.bench_time);

    bundles = longint'(closing.bundles - opening.bundles);
    bench_cycles = closing.bench_cycle - opening.bench_cycle;
    fraction = real'(bundles) / real'(bench_cycles);
    note($sformatf("window: %0d bundles in %0d cycles, %0d gate-open cycles, %0d squashes", bundles, bench_cycles,
                   longint'(closing.cycles - opening.cycles), longint'(closing.squashes - opening.squashes)));
    $display("FIGURE issue_fraction %0.4f", fraction);
    if (fraction < 0.2 || fraction > 0.3) fail($sformatf("one thread issued on %0.3f of cycles, not about a quarter", fraction));

    wait_traffic(30000, "one thread");
    count_case();
  endtask

  // Idle: every thread parked on an unanswered lookup
  function automatic logic [255:0] idle_outputs();
    return {pkt_ready, egr_valid, egr_data, egr_first, egr_last, egr_bytes, map_req_valid, map_req_data,
            map_rsp_ready, cfg_ack, cfg_rdata, tap_tdo};
  endfunction

  task automatic test_idle();
    perf_t opening;
    perf_t closing;
    logic [31:0] states;
    logic [255:0] outputs;
    longint macro_edges [10];
    longint start;
    longint opened;

    load_case("idle");
    load_program();
    map_answer_enable = 1'b0;
    queue_packets(0, packet_count - 1);
    set_enable(1'b1);

    // Wait for every thread to park
    start = cycle;
    do begin
      wait_cycles(64);
      if (cycle - start > 10000) fatal($sformatf("only %0d lookups arrived", map_pending.size()));
    end while (map_pending.size() < $countones(case_config[1] & ((32'h1 << threads) - 1)) || ingress_queue.size() > 0);
    read_states(states);
    if (count_states(states, STATE_PARKED) != $countones(case_config[1] & ((32'h1 << threads) - 1)))
      fail($sformatf("threads not all parked, states %s", state_text(states)));
    note($sformatf("%0d lookups unanswered, states %s", map_pending.size(), state_text(states)));

    // Hold the quiet window with no register access inside it
    snapshot(opening);
    wait_cycles(16);
    $display("FIGURE window_start_ns %0.3f", edge_time);
    outputs = idle_outputs();
    if (pkt_ready || map_rsp_ready || egr_valid || map_req_valid) fail("a port is active at idle");
`ifdef JP_PROBES
    if (jp_probe::macros_bound != threads + 6)
      fatal($sformatf("%0d macro probes bound, expected %0d", jp_probe::macros_bound, threads + 6));
    macro_edges = jp_probe::macro_edges;
`endif
    for (int i = 0; i < QUIET_CYCLES; i++) begin
      @(posedge clk);
      if (idle_outputs() != outputs) begin
        fail("an output changed while the core was idle");
        break;
      end
    end
`ifdef JP_PROBES
    foreach (macro_edges[m])
      if (jp_probe::macro_edges[m] != macro_edges[m])
        fail($sformatf("macro %0d clock had %0d edges while every thread was parked", m, jp_probe::macro_edges[m] - macro_edges[m]));
`endif
    $display("FIGURE window_end_ns %0.3f", edge_time);
    snapshot(closing);
    opened = longint'(closing.cycles - opening.cycles);
    note($sformatf("idle window: %0d gate-open cycles in %0d, %0d bundles", opened, closing.bench_cycle - opening.bench_cycle,
                   longint'(closing.bundles - opening.bundles)));
    $display("FIGURE idle_open_cycles %0d", opened);
    if (closing.bundles != opening.bundles || closing.instrs != opening.instrs || closing.squashes != opening.squashes)
      fail("counters advanced while idle");
    if (opened > 64) fail($sformatf("core gate open for %0d cycles while idle", opened));
    if (!lookups_unanswered) fail("the idle case expects its lookups answered");
    count_case();
  endtask

  // Directed and random cases compared with the model
  task automatic test_compare(input string name);
    run_case(name, 40000);
  endtask

  // Hazards, then load-to-use counted from the ports
  task automatic time_program(input string name, output longint cycles);
    run_case(name, 4000);
    cycles = egress_descriptor_cycle - ingress_last_word_cycle;
    note($sformatf("%s: %0d cycles from the last ingress word to the descriptor", name, cycles));
  endtask

  task automatic test_hazards();
    longint next_cycles;
    longint later_cycles;
    real load_to_use;

    run_case("hazards", 40000);

    // Time the loads used in the next bundle against the same loads used later
    time_program("load_use_next", next_cycles);
    time_program("load_use_later", later_cycles);
    load_to_use = 1.0 + real'(next_cycles - later_cycles) / real'(LOAD_USE_PAIRS);
    note($sformatf("%0d pairs held for %0d cycles in all", LOAD_USE_PAIRS, next_cycles - later_cycles));
    $display("FIGURE load_to_use_cycles %0g", load_to_use);
    if (load_to_use > real'(SPECIFIED_LOAD_TO_USE))
      fail($sformatf("load-to-use is %0g cycles, above %0d", load_to_use, SPECIFIED_LOAD_TO_USE));

    // A figure under 2 means that the two programs were not told apart, since load data leaves the macro a cycle after the read
    if (load_to_use < 2.0) fail($sformatf("load-to-use measured as %0g cycles, the two programs are not told apart", load_to_use));
  endtask

  // Core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0] epoch_before;
    realtime release_time;
    realtime answer_time;
    int old_responses;
    longint start;
    bit answered;

    load_case("traffic");
    load_program();
    map_answer_enable = 1'b1;
    queue_packets(0, packet_count - 1);
    set_enable(1'b1);
    start = cycle;
    while (matched_groups < 2) begin
      wait_cycles(16);
      if (cycle - start > 10000) fatal("no traffic before the reset");
    end

    // Hold an egress packet half sent, an ingress packet half received and a lookup
    note("waiting for a packet half sent, one half received and a lookup outstanding");
    egress_pause_armed = 1'b1;
    ingress_pause_armed = 1'b1;
    map_hold_next = 1'b1;
    start = cycle;
    while (!(egress_paused && ingress_paused && map_holding) && cycle - start < 8000) wait_cycles(4);
    if (!egress_paused) fail("no egress packet could be held half sent");
    if (!ingress_paused) fail("no ingress packet could be held half received");
    if (!map_holding) fail("no lookup outstanding at the reset");
    map_answer_enable = 1'b0;
    note($sformatf("egress held after %0d words, ingress held at word %0d, %0d lookups outstanding",
                   egress_packet.size(), ingress_word, map_pending.size()));
    epoch_before = epoch;

    // Assert the core reset and offer the packet's tail across it
    if (bad_input == "overlap") begin
      cfg_rst_n = 1'b0;
      note("register-port reset asserted, overlapping the core reset, as a bad input");
    end
    #0.37 rst_n = 1'b0;
    note("core reset asserted");
    ingress_pause_word = -1;
    wait_cycles(RESET_ACTED);
    egress_paused = 1'b0;
    old_responses = map_pending.size() + int'(map_rsp_valid);

    // Start an access that the reset holds pending
    answered = 1'b0;
    fork
      begin
        cfg_read(ADDR_THREAD_EN, value);
        answer_time = $realtime;
        answered = 1'b1;
      end
    join_none
    wait_cycles(24);
    if (answered) fail("a register access was answered while the core was in reset");
    if (bad_input == "overlap") cfg_rst_n = 1'b1;
    #0.43 rst_n = 1'b1;
    release_time = $realtime;
    note("core reset released");
    wait (answered);
    if (answer_time <= release_time) fail("pending register access answered before the reset ended");
    if (value !== 32'h0) fail($sformatf("THREAD_EN read across the reset gives 0x%08h, not its reset value", value));
    note($sformatf("pending register access answered %0.1f ns after the reset", answer_time - release_time));

    // Check the epoch and resend what the reset lost
    cfg_read(ADDR_EPOCH, value);
    epoch = value[1:0];
    if (epoch != 2'(epoch_before + 2'd1)) fail($sformatf("epoch %0d after the reset, was %0d", epoch, epoch_before));
    cfg_expect(ADDR_CORE_CTRL, 32'h0, "CORE_CTRL after the core reset");
    ingress_queue = {};
    for (int p = 0; p < packet_count; p++)
      if (packet_id[p] >= 0 && delivered[packet_id[p]] == 0) ingress_queue.push_back('{packet_start[p], packet_end[p]});
    note($sformatf("%0d packets to resend, %0d old lookups to answer, tail words from %0d dropped by ingress",
                   ingress_queue.size(), old_responses, ingress_word));
    foreach (map_pending[i]) map_pending[i].due = cycle;
    map_holding = 1'b0;
    map_old_taken = 0;
    map_answer_enable = 1'b1;
    load_registers();
    set_enable(1'b1);
    wait_traffic(25000, "traffic after the core reset");
    if (map_old_taken != old_responses) fail($sformatf("%0d of %0d old map responses taken", map_old_taken, old_responses));
    cfg_expect(ADDR_MAP_DROPPED, 32'(old_responses), "MAP_DROPPED");

    // Reset again and access the port in the first cycle after
    epoch_before = epoch;
    #0.51 rst_n = 1'b0;
    wait_cycles(16);
    @(posedge cfg_clk);
    #2.2 rst_n = 1'b1;
    cfg_write(ADDR_ENTRY_PC, 32'h0000_0123);
    cfg_expect(ADDR_ENTRY_PC, 32'h0000_0123, "ENTRY_PC written in the first cycle after a core reset");
    cfg_read(ADDR_EPOCH, value);
    epoch = value[1:0];
    if (epoch != 2'(epoch_before + 2'd1)) fail($sformatf("epoch %0d after the second reset, was %0d", epoch, epoch_before));
    note("register access in the first cycle after a core reset answered");
  endtask

  // Register-port reset alone while a thread is parked on a lookup
  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] states;
    logic [1:0] epoch_before;
    longint start;

    load_case("traffic");
    load_program();
    map_answer_enable = 1'b1;
    queue_packets(0, packet_count - 1);
    set_enable(1'b1);
    start = cycle;
    while (matched_groups < 2) begin
      wait_cycles(16);
      if (cycle - start > 10000) fatal("no traffic before the reset");
    end

    // Park a thread on a lookup
    map_answer_enable = 1'b0;
    start = cycle;
    while (map_pending.size() == 0) begin
      wait_cycles(4);
      if (cycle - start > 8000) fatal("no lookup to hold across the register-port reset");
    end
    read_states(states);
    if (count_states(states, STATE_PARKED) == 0) fail($sformatf("no thread parked with a lookup held, states %s", state_text(states)));
    epoch_before = epoch;
    note($sformatf("%0d lookups held, states %s", map_pending.size(), state_text(states)));

    // Abandon an access with the register-port reset
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = ADDR_EPOCH;
    cfg_req = 1'b1;
    repeat (2) @(negedge cfg_clk);
    #0.8 cfg_rst_n = 1'b0;
    foreach (staged[w]) staged[w] = '0;
    note("register-port reset asserted");
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    repeat (8) @(posedge cfg_clk);

    // Release it and access the port in the first cycle after
    #2.2 cfg_rst_n = 1'b1;
    note("register-port reset released");
    cfg_read(ADDR_EPOCH, value);
    if (value[1:0] != epoch_before) fail($sformatf("epoch %0d after the register-port reset, was %0d", value[1:0], epoch_before));
    cfg_expect(ADDR_ENTRY_PC, case_config[0] & 32'h1FF, "ENTRY_PC after the register-port reset");

    // Let the held lookups complete
    map_answer_enable = 1'b1;
    wait_traffic(25000, "traffic after the register-port reset");
    cfg_expect(ADDR_MAP_DROPPED, 32'h0, "MAP_DROPPED");
    count_case();
  endtask

  // Register-port resets of one and two cfg_clk cycles in the middle of a
  // write, each followed at once by a read of ID and of the written word
  task automatic test_cfg_reset_short();
    logic [31:0] value;
    logic [31:0] address;

    for (int length = 1; length <= 2; length++) begin
      for (int delay = 0; delay < 8; delay++) begin
        address = ADDR_BUNDLE_DATA + 32'(4 * (delay % 6));
        value = 32'hA5C3_0000 | 32'(16 * length + delay);

        // Raise the write and abandon it with the reset
        @(negedge cfg_clk);
        cfg_we = 1'b1;
        cfg_addr = address;
        cfg_wdata = value;
        cfg_req = 1'b1;
        repeat (delay) @(negedge cfg_clk);
        #0.8 cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
        foreach (staged[w]) staged[w] = '0;
        repeat (length) @(posedge cfg_clk);
        #1.0 cfg_rst_n = 1'b1;

        // Read at once after the release
        cfg_expect(ADDR_ID, ID_BASE | (32'(threads) << 8),
                   $sformatf("ID after a %0d-cycle register-port reset %0d cycles into a write", length, delay));
        cfg_expect(address, 32'h0,
                   $sformatf("BUNDLE_DATA after a %0d-cycle register-port reset %0d cycles into its write", length, delay));
      end
    end
    note("short register-port resets abandon the write and the next read is answered");
  endtask

  // TAP, memory BIST with and without a fault, and a TAP reset mid-run
  task automatic mbist_start(input bit inject, input int pause_after);
    logic [31:0] unused;
    logic [3:0] captured;
    bist_started = 1'b1;
    tap_ir_paused(IR_MBIST_CTRL, pause_after, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %4b, not 0001", captured));
    tap_dr_paused(4, {30'h0, inject, 1'b1}, pause_after, unused);
  endtask

  task automatic mbist_wait(output logic [31:0] status);
    longint start;
    start = cycle;
    tap_instruction(IR_MBIST_STAT);
    tap_dr(16, 32'h0, status);
    if (status[15:0] != 0) fail($sformatf("MBIST_STAT reads 0x%04h right after a start, not 0", status[15:0]));
    do begin
      tap_dr(16, 32'h0, status);
      if (!status[0] && status[15:0] != 0) fail($sformatf("MBIST_STAT reads 0x%04h during a run, not 0", status[15:0]));
      if (cycle - start > 12000) fatal($sformatf("memory BIST never finished, status 0x%04h", status[15:0]));
    end while (!status[0]);
    note($sformatf("memory BIST done in about %0d cycles, status 0x%04h", cycle - start, status[15:0]));
  endtask

  task automatic mbist_run(input bit inject, input int pause_after, output logic [31:0] status);
    mbist_start(inject, pause_after);
    mbist_wait(status);
  endtask

  task automatic test_tap_mbist();
    logic [31:0] value;
    logic [31:0] bypassed;
    logic [3:0] captured;

    // Read IDCODE from Test-Logic-Reset
    tap_move(1'b1);
    tap_move(1'b0);
    expect_idcode("after the TAP reset");
    tap_instruction(IR_IDCODE);
    expect_idcode("as an instruction");

    // Scan through Pause-DR and Pause-IR
    expect_idcode("with a pause after 13 bits", 13);
    expect_idcode("with a pause before Update-DR", 32);
    tap_ir_paused(IR_BYPASS, 2, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %4b through Pause-IR, not 0001", captured));

    // Check the bypass register
    tap_dr_paused(9, 32'h0000_01B5, 4, bypassed);
    if (bypassed[0] !== 1'b0 || bypassed[8:1] !== 8'hB5) fail($sformatf("bypass through Pause-DR returned 0x%03h", bypassed[8:0]));
    tap_ir_paused(IR_BYPASS, 4, captured);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %4b before Update-IR, not 0001", captured));
    tap_dr(9, 32'h0000_014A, bypassed);
    if (bypassed[0] !== 1'b0 || bypassed[8:1] !== 8'h4A) fail($sformatf("bypass returned 0x%03h", bypassed[8:0]));
    else note("bypass and IDCODE scans through Pause-DR and Pause-IR are intact");

    // Run the memory BIST clean and with the fault
    mbist_run(1'b0, 0, value);
    if (value[1]) fail($sformatf("memory BIST failed without a fault, macro %0d", value[5:2]));
    if (value[15:6] != 0) fail("MBIST_STAT reserved bits set");
    mbist_run(1'b1, 2, value);
    if (!value[1]) fail("memory BIST missed the injected fault");
    else if (value[5:2] != 0) fail($sformatf("injected fault reported in macro %0d, not 0", value[5:2]));
    else note("injected fault reported in macro 0");

`ifdef JP_PROBES
    // Plant a stuck bit in each macro in turn, and expect its number
    if (jp_probe::macros_bound != threads + 6)
      fatal($sformatf("%0d macro probes bound, expected %0d", jp_probe::macros_bound, threads + 6));
    for (int macro = 0; macro < 10; macro++) begin
      if (macro >= 4 + threads && macro < 8) continue;
      jp_probe::planted_macro = macro;
      mbist_run(1'b0, 0, value);
      jp_probe::planted_macro = -1;
      if (!value[1]) fail($sformatf("memory BIST missed the stuck bit planted in macro %0d", macro));
      else if (value[5:2] != 4'(macro)) fail($sformatf("stuck bit planted in macro %0d reported in macro %0d", macro, value[5:2]));
      else note($sformatf("stuck bit planted in macro %0d reported there", macro));
    end
`endif

    // Start a clean run while a run with the fault is under way
    mbist_start(1'b1, 0);
    wait_cycles(1200);
    mbist_run(1'b0, 0, value);
    if (value[1]) fail($sformatf("memory BIST started during a faulty run reports macro %0d failing", value[5:2]));
    else note("clean run started during a faulty one passes");

    // Reset the TAP in the middle of a run
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(4, 32'h1, value);
    wait_cycles(1000);
    @(posedge tap_tck);
    #2.1 tap_trst_n = 1'b0;
    note("TAP reset asserted during a BIST run");
    repeat (3) @(posedge tap_tck);
    #2.3 tap_trst_n = 1'b1;
    tap_release_time = $realtime;

    // Hold TMS high over the first edges, because the synchronised reset may still hold the TAP for two of them
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    expect_idcode("in the first cycles after the TAP reset");
    tap_instruction(IR_MBIST_STAT);
    tap_dr(16, 32'h0, value);
    note($sformatf("MBIST_STAT after the stopped run: 0x%04h", value[15:0]));

    // Check that the macros are back with the core
    wait_cycles(64);
    foreach (store_known[i]) store_known[i] = 1'b0;
    run_case("divide_alone", 8000);

    // Stop a run by the TAP reset while tap_tck is stopped, and load the program at once
    set_enable(1'b0);
    mbist_start(1'b0, 0);
    wait_cycles(1000);
    tck_stopped = 1'b1;
    #40 tap_trst_n = 1'b0;
    note("TAP reset asserted with tap_tck stopped during a BIST run");
    #40 tap_trst_n = 1'b1;
    tap_release_time = $realtime;
    foreach (store_known[i]) store_known[i] = 1'b0;
    run_case("divide_alone", 8000);

    // Start tap_tck again and read IDCODE from Test-Logic-Reset
    tck_stopped = 1'b0;
    tap_move(1'b0);
    expect_idcode("after a TAP reset with tap_tck stopped");
  endtask

  // Core gate: lone divide, wake-up in the first closed cycle, enable off and on
  task automatic test_gating();
    logic [31:0] states;
    longint start;
    longint closed_at;
    int enabled;
    int next;

    run_case("divide_alone", 8000);

    // Feed packets one at a time until every enabled thread but one is parked on a lookup
    load_case("traffic");
    load_program();
    enabled = $countones(case_config[1] & ((32'h1 << threads) - 1));
    map_answer_enable = 1'b0;
    set_enable(1'b1);
    next = 0;
    do begin
      if (next >= packet_count - 1) fatal("traffic ran out of packets before the threads parked");
      queue_packets(next, next);
      next++;
      start = cycle;
      do begin
        wait_cycles(16);
        read_states(states);
        if (cycle - start > 4000) fatal($sformatf("threads never settled, states %s", state_text(states)));
      end while (ingress_word <= ingress_last || count_states(states, STATE_IDLE) + count_states(states, STATE_PARKED) != threads ||
                 count_states(states, STATE_PARKED) != map_pending.size());
    end while (map_pending.size() < enabled - 1);
    note($sformatf("%0d threads parked on lookups after %0d packets, states %s", map_pending.size(), next, state_text(states)));

    // Hold the next packet and one response for the first cycle after the gate closes
    ingress_hold = 1'b1;
    queue_packets(next, next);
    next++;
`ifdef JP_PROBES
    if (jp_probe::core_gate_bound != 1) fatal($sformatf("%0d core gate probes bound, expected 1", jp_probe::core_gate_bound));
`endif
    start = cycle;
    while (core_gate_quiet < 4) begin
      wait_cycles(1);
      if (cycle - start > 2000) fatal("core gate never closed with the busy threads parked");
    end
    wait_cycles(32);

    // Open the gate with a register access and catch it closing again
    gate_seen_open = 1'b0;
    gate_watch = 1'b1;
    ingress_release_on_close = 1'b1;
    map_release_on_close = 1'b1;
    map_first_take = 0;
    ingress_first_take = 0;
    read_states(states);
    start = cycle;
    while (gate_watch) begin
      wait_cycles(1);
      if (cycle - start > 2000) fatal("core gate never opened and closed around a register access");
    end
    closed_at = gate_close_cycle;
    wait_cycles(16);
    if (ingress_first_take == 0 || ingress_first_take - closed_at > 8)
      fail("packet offered in the first closed cycle was not taken within 8 cycles");
    if (map_first_take == 0 || map_first_take - closed_at > 8)
      fail("map response offered in the first closed cycle was not taken within 8 cycles");
    note($sformatf("gate closed at cycle %0d: packet taken after %0d, response after %0d cycles",
                   closed_at, ingress_first_take - closed_at, map_first_take - closed_at));

    // Fill the ingress queue with no thread enabled, so that no word can move and the core gate must close
    ingress_hold = 1'b0;
    write_thread_enable(32'h0);
    queue_packets(next, next);
    next++;
    wait_cycles(8);
    start = cycle;
    while (core_gate_quiet < 16) begin
      wait_cycles(1);
      if (cycle - start > 2000) fatal("core gate stayed open with the ingress queue full and no thread enabled");
    end
    note("core gate closed with the ingress queue full and no thread enabled");
    write_thread_enable(case_config[1]);

    // Let the rest of the traffic run
    map_answer_enable = 1'b1;
    queue_packets(next, packet_count - 1);
    start = cycle;
    while (matched_groups < next + 2) begin
      wait_cycles(16);
      if (cycle - start > 10000) fatal("traffic did not resume after the gate opened");
    end

    // Stop the core with CORE_CTRL.ENABLE and start it again
    set_enable(1'b0);
    note("CORE_CTRL.ENABLE cleared and acknowledged");
    wait_cycles(300);
    read_states(states);
    note($sformatf("states %s while stopped", state_text(states)));
    set_enable(1'b1);
    note("CORE_CTRL.ENABLE set again");
    wait_traffic(25000, "traffic after CORE_CTRL.ENABLE");
    count_case();
`ifdef JP_PROBES
    test_twin_gate();
`endif
  endtask

`ifdef JP_PROBES
  // Twin gate: stream a long packet, clear CORE_CTRL.ENABLE and find its clearing edge as the
  // first cycle of pkt_ready low; the twin clock's last edge must come one cycle later
  task automatic test_twin_gate();
    longint start;
    longint taken_before;
    longint twin_before;
    realtime cleared_edge;
    realtime expected_edge;
    bit seen;

    if (jp_probe::twin_gate_bound != 1) fatal($sformatf("%0d twin gate probes bound, expected 1", jp_probe::twin_gate_bound));
    load_case("stream");
    load_program();
    map_answer_enable = 1'b1;
    set_enable(1'b1);
    queue_packets(0, packet_count - 1);
    start = cycle;
    while (ingress_word < packet_start[0] + 80) begin
      @(posedge clk);
      if (cycle - start > 2000) fatal("the long packet did not stream");
    end

    // Clear ENABLE while the packet streams. pkt_ready stays low from the clearing edge on, so
    // that edge ends the last cycle of pkt_ready high.
    taken_before = ingress_taken;
    seen = 1'b0;
    fork
      set_enable(1'b0);
      begin
        start = cycle;
        while (cycle - start < 200) begin
          @(posedge clk);
          if (pkt_valid && pkt_ready) begin
            seen = 1'b1;
            cleared_edge = $realtime;
          end
        end
      end
    join
    if (!seen) fatal("pkt_ready never high while CORE_CTRL.ENABLE was being cleared");
    expected_edge = cleared_edge + clk_period_ps / 1000.0;
    twin_before = jp_probe::twin_gate_edges;
    wait_cycles(200);
    note($sformatf("ENABLE cleared at the edge at %0.3f ns, twin clock's last edge at %0.3f ns",
                   cleared_edge, jp_probe::twin_last_edge));
    if (jp_probe::twin_last_edge > expected_edge + 0.01 || jp_probe::twin_last_edge < expected_edge - 0.01)
      fail($sformatf("twin clock's last edge at %0.3f ns, not one cycle after the clearing edge at %0.3f ns",
                     jp_probe::twin_last_edge, cleared_edge));
    if (jp_probe::twin_gate_edges != twin_before)
      fail($sformatf("twin clock had %0d edges while CORE_CTRL.ENABLE was 0", jp_probe::twin_gate_edges - twin_before));

    // Let the packet finish
    set_enable(1'b1);
    wait_traffic(4000, "long packet after the twin gate");
    count_case();
  endtask
`endif


  // Packets cut by a new first word, on one thread and with every thread busy
  task automatic test_ingress_cut();
    wiggle_inputs = 1'b1;
    run_case("cut_one", 6000);
    run_case("cut_busy", 8000);
    wiggle_inputs = 1'b0;
  endtask

  // Egress held back: ready every other cycle, programs ending in a known order
  task automatic test_egress_order();
    load_case("egress_order");
    load_program();
    map_answer_enable = 1'b1;
    map_spaced = 1'b1;
    map_next_answer = 0;
    egress_alternate = 1'b1;
    egress_order_checks = 1'b1;
    program_ends = {};
    set_enable(1'b1);
    queue_packets(0, packet_count - 1);
    wait_traffic(20000, "egress_order");
    note($sformatf("after its program ended, a packet waited behind at most %0d packets and %0d words",
                   worst_packets_ahead, worst_words_ahead));
    if (program_ends.size() != 0) fail($sformatf("%0d program ends with no packet out", program_ends.size()));
    egress_order_checks = 1'b0;
    egress_alternate = 1'b0;
    map_spaced = 1'b0;
    count_case();
  endtask

  // One register access with a core reset asserted a given number of cycles after cfg_req rises.
  // A marker is any ingress word taken between the request and the reset's release, which only
  // an access performed before the reset can have allowed.
  int answered_in_reset;

  task automatic access_across_reset(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                                     input int offset, output logic [31:0] rdata, output bit marker);
    longint taken_before;
    realtime reset_time;
    realtime release_time;
    taken_before = ingress_taken;
    marker = 1'b0;
    fork
      cfg_access(write, address, wdata, rdata);
      begin
        wait (cfg_req === 1'b1);
        taken_before = ingress_taken;
        repeat (offset) @(posedge clk);
        #0.37 rst_n = 1'b0;
        reset_time = $realtime;
        wait_cycles(2);
        marker = ingress_taken != taken_before;
        ingress_abort = 1'b1;
        wait_cycles(SWEEP_RESET_CYCLES - 2);
        marker |= ingress_taken != taken_before;
        #0.43 rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    // An access performed before the reset may be answered while it lasts, so count these
    if (cfg_ack_rise_time > reset_time && cfg_ack_rise_time < release_time) answered_in_reset++;
    wait_cycles(16);
  endtask

  // Compare a captured egress packet with the expected groups, identifier and thread masked
  function automatic int captured_outcome();
    for (int g = 0; g < group_count; g++) begin
      bit same;
      same = group_end[g] - group_start[g] + 1 == captured_packet.size();
      for (int k = 0; same && k < captured_packet.size(); k++) begin
        logic [71:0] mask;
        mask = '1;
        if (k == 0) begin
          mask[15:8] = 8'h0;
          mask[34:32] = 3'h0;
        end
        if (((captured_packet[k] ^ expect_words[group_start[g] + k]) & mask) != 0) same = 1'b0;
      end
      if (same) return g;
    end
    return -1;
  endfunction

  // Core reset at each cycle offset across a BUNDLE_WRITE, a THREAD_EN write, a CORE_CTRL write and a read
  task automatic test_reset_access();
    logic [191:0] bundle;
    logic [31:0] value;
    bit marker;
    int triples;
    int entry;
    int outcome;
    int written;
    int marked;
    longint start;

    answered_in_reset = 0;
    load_case("reset_access");
    load_program();
    triples = int'(case_config[8]);
    entry = int'(case_config[0]);
    bundle = program_image[entry + 1 + 3 * triples];
    egress_capture = 1'b1;

    // Write the TX bundle into each triple's target across a reset, staged once because BUNDLE_DATA survives a core reset
    for (int w = 0; w < 6; w++) begin
      cfg_write(ADDR_BUNDLE_DATA + 32'(4 * w), bundle[32 * w +: 32]);
      staged[w] = bundle[32 * w +: 32];
    end
    for (int k = 0; k < triples; k++) begin
      access_across_reset(1'b1, ADDR_BUNDLE_WRITE, 32'(entry + 1 + 3 * k), k, value, marker);
      store_known[entry + 1 + 3 * k] = 1'b0;
    end
    for (int w = 0; w < 6; w++) cfg_expect(ADDR_BUNDLE_DATA + 32'(4 * w), bundle[32 * w +: 32], "BUNDLE_DATA after the core resets");
    note($sformatf("%0d bundle writes made across a core reset", triples));

    // Run a packet through each triple: TX once written, DROP if written from cleared staging, REDIRECT if never written
    written = 0;
    set_enable(1'b1);
    write_thread_enable(32'h1);
    for (int k = 0; k < triples; k++) begin
      cfg_write(ADDR_ENTRY_PC, 32'(entry + 3 * k));
      captured_packets = 0;
      ingress_queue.push_back('{packet_start[0], packet_end[0]});
      start = cycle;
      while (captured_packets == 0) begin
        @(posedge clk);
        if (cycle - start > 2000) fatal($sformatf("no packet out of triple %0d", k));
      end
      outcome = captured_outcome();
      if (outcome == 0) written++;
      if (outcome < 0) fail($sformatf("bundle written at reset offset %0d: the packet matches no outcome of the model", k));
      else if (outcome == 1) fail($sformatf("bundle write at reset offset %0d stored cleared staging", k));
      else if (outcome == 2) fail($sformatf("bundle write at reset offset %0d was never performed", k));
    end
    note($sformatf("bundle writes: %0d of %0d store the staged bundle", written, triples));

    // THREAD_EN write: a first word waits for a thread, so a word taken marks the write as performed
    marked = 0;
    for (int k = 0; k < triples; k++) begin
      cfg_write(ADDR_ENTRY_PC, 32'(entry));
      set_enable(1'b1);
      write_thread_enable(32'h0);
      queue_packets(0, packet_count - 1);
      wait_cycles(24);
      thread_ever_enabled[0] = 1'b1;
      access_across_reset(1'b1, ADDR_THREAD_EN, 32'h1, k, value, marker);
      cfg_read(ADDR_THREAD_EN, value);
      if (marker) marked++;
      if (marker && value !== 32'h0)
        fail($sformatf("THREAD_EN write performed before the reset at offset %0d reads 0x%08h after it, so it was performed again",
                       k, value));
      else if (value !== 32'h0 && value !== 32'h1)
        fail($sformatf("THREAD_EN reads 0x%08h after a write across a reset at offset %0d", value, k));
    end
    note($sformatf("THREAD_EN writes: %0d of %0d shown performed before the reset", marked, triples));

    // CORE_CTRL write: a word offered while ENABLE is 0 is taken only once the write is performed
    marked = 0;
    for (int k = 0; k < triples; k++) begin
      cfg_write(ADDR_ENTRY_PC, 32'(entry));
      write_thread_enable(32'h1);
      cfg_expect(ADDR_CORE_CTRL, 32'h0, "CORE_CTRL before the write");
      queue_packets(0, 0);
      wait_cycles(8);
      bench_enabled = 1'b1;
      access_across_reset(1'b1, ADDR_CORE_CTRL, 32'h1, k, value, marker);
      cfg_read(ADDR_CORE_CTRL, value);
      if (marker) marked++;
      if (marker && value !== 32'h0)
        fail($sformatf("CORE_CTRL write performed before the reset at offset %0d reads 0x%08h after it, so it was performed again",
                       k, value));
      else if (value !== 32'h0 && value !== 32'h1)
        fail($sformatf("CORE_CTRL reads 0x%08h after a write across a reset at offset %0d", value, k));
      if (value[0]) set_enable(1'b0);
      bench_enabled = 1'b0;
    end
    note($sformatf("CORE_CTRL writes: %0d of %0d shown performed before the reset", marked, triples));

    // Read: the data is THREAD_EN before the reset or after it
    marked = 0;
    for (int k = 0; k < triples; k++) begin
      write_thread_enable(32'h5);
      access_across_reset(1'b0, ADDR_THREAD_EN, 32'h0, k, value, marker);
      if (value === 32'h5) marked++;
      else if (value !== 32'h0) fail($sformatf("THREAD_EN read across a reset at offset %0d gives 0x%08h", value, k));
    end
    note($sformatf("reads: %0d of %0d performed before the reset", marked, triples));
    note($sformatf("%0d of %0d accesses answered while the core was in reset", answered_in_reset, 4 * triples));

    egress_capture = 1'b0;
    cfg_read(ADDR_EPOCH, value);
    epoch = value[1:0];
  endtask

  // Both reset sequences alone with a lookup outstanding
  task automatic test_resets();
    test_core_reset();
    test_cfg_reset();
    test_cfg_reset_short();
  endtask

  // Run selection
  initial begin
    errors = 0;
    cycle = 0;
    edge_time = 0.0;
    core_checks = 1'b0;
    cfg_checks = 1'b0;
    tap_checks = 1'b0;
    core_reset_cycles = 0;
    cfg_reset_cycles = 0;
    tap_release_time = 0.0;
    tck_fall_time = 0.0;
    tck_stopped = 1'b0;
    epoch = 2'd0;
    bench_enabled = 1'b0;
    cfg_accesses = 0;
    foreach (store_known[i]) store_known[i] = 1'b0;
    foreach (staged[w]) staged[w] = '0;
    foreach (bound_shadow[n]) bound_shadow[n] = '0;
    ingress_queue = {};
    ingress_word = 0;
    ingress_last = -1;
    ingress_pause_word = -1;
    ingress_pause_armed = 1'b0;
    ingress_paused = 1'b0;
    ingress_hold = 1'b0;
    ingress_release_on_close = 1'b0;
    ingress_took = 1'b0;
    ingress_taken = 0;
    ingress_first_take = 0;
    ingress_last_word_cycle = 0;
    egress_packet = {};
    egress_open = 1'b0;
    egress_expected = 0;
    egress_pause_armed = 1'b0;
    egress_paused = 1'b0;
    egress_packets = 0;
    egress_descriptor_cycle = 0;
    egress_held = 1'b0;
    egress_held_word = '0;
    map_pending = {};
    map_answer_enable = 1'b0;
    map_hold_next = 1'b0;
    map_holding = 1'b0;
    map_release_on_close = 1'b0;
    map_rsp_took = 1'b0;
    map_delay_min = 1;
    map_delay_max = 1;
    map_requests = 0;
    map_responses = 0;
    map_old_taken = 0;
    map_first_take = 0;
    map_held = 1'b0;
    map_held_request = '0;
    gate_watch = 1'b0;
    gate_seen_open = 1'b0;
    gate_close_cycle = 0;
    core_edges_seen = 0;
    core_gate_quiet = 0;
    wiggle_inputs = 1'b0;
    valid_before = 1'b0;
    release_cycles = 0;
    ingress_abort = 1'b0;
    egress_capture = 1'b0;
    captured_packets = 0;
    egress_alternate = 1'b0;
    egress_order_checks = 1'b0;
    map_spaced = 1'b0;
    map_next_answer = 0;
    program_ends = {};
    egress_words_total = 0;
    egress_descriptors_total = 0;
    worst_packets_ahead = 0;
    worst_words_ahead = 0;
    foreach (thread_ever_enabled[t]) thread_ever_enabled[t] = 1'b0;
    foreach (stack_quiet[t]) stack_quiet[t] = 1'b0;
    foreach (stack_edges_seen[t]) stack_edges_seen[t] = 0;
    bist_started = 1'b0;
    quiet_from_cycle = 0;
    cfg_ack_rise_time = 0.0;
    powered_up = 1'b0;
    overlap_reported = 1'b0;
    group_count = 0;
    matched_groups = 0;
    packet_count = 0;
    lookups_unanswered = 1'b0;
    steered = 1'b0;
    counts_known = 1'b0;
    expected_bundles = 0;
    expected_instrs = 0;

    test_name = "full_load";
    case_root = "tests/cases";
    threads = 4;
    void'($value$plusargs("threads=%d", threads));
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bad_input = "";
    void'($value$plusargs("bad=%s", bad_input));
    stall_percent = test_name == "random" ? 20 : 0;
    $display("[%6d] run %s, seed %0d, %0d threads, clock %0d ps (%0.3f + %0.3f ns)", 0, test_name, seed, threads,
             clk_period_ps, clk_high_ns, clk_low_ns);

    power_up();
    check_registers();
    if (!(test_name inside {"full_load", "one_thread", "idle", "hazards", "illegal", "loops", "steered", "random", "core_reset", "cfg_reset", "resets", "tap_mbist", "gating", "ingress_cut", "reset_access", "egress_order"})) fatal($sformatf("unknown test %s", test_name));
    -> test_start;
    @(test_end);
    finish_run();
  end

  // Run each test in a process of its own. One process holding every test
  // compiled into a single function, which took the simulator's C++ compiler
  // over half an hour.
  initial begin
    @(test_start);
    if (test_name == "full_load") begin
      test_full_load();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "one_thread") begin
      test_one_thread();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "idle") begin
      test_idle();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "hazards") begin
      test_hazards();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "illegal") begin
      test_compare("illegal");
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "loops") begin
      test_compare("loops");
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "steered") begin
      test_compare("illegal");
      test_compare("loops");
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "random") begin
      if ($test$plusargs("seed=")) test_compare($sformatf("random%0d", seed));
      else begin
        test_compare("random1");
        test_compare("random2");
      end
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets") begin
      test_resets();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "tap_mbist") begin
      test_tap_mbist();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "gating") begin
      test_gating();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ingress_cut") begin
      test_ingress_cut();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_access") begin
      test_reset_access();
      -> test_end;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "egress_order") begin
      test_egress_order();
      -> test_end;
    end
  end

endmodule
