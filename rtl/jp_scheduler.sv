// Thread scheduler

module jp_scheduler #(
  parameter int THREADS = 4
) (
  input  logic                      clk_core,
  input  logic                      rst,
  input  logic                      gate_open,
  input  logic                      test_en,
  input  logic                      core_enable,
  input  logic [8:0]                entry_pc,

  // thread events
  input  logic [THREADS-1:0]        load_begin,
  input  logic [THREADS-1:0]        program_start,
  input  logic [THREADS-1:0]        drain_done,
  input  logic [THREADS-1:0]        map_wake,
  input  logic [THREADS-1:0]        marks_clear,
  input  logic                      unit_free,
  input  logic [1:0]                bank_block,

  // D stage
  input  logic                      d_valid,
  input  logic [2:0]                d_thread,
  input  logic [8:0]                d_pc,
  input  logic                      d_control,
  input  logic                      hazard_hold,
  input  logic                      hazard_squash,
  input  logic                      wait_mark,
  input  logic                      wait_unit,
  output logic                      d_pass,
  output logic                      d_hold,

  // E stage
  input  logic                      e_valid,
  input  logic [2:0]                e_thread,
  input  logic [8:0]                e_pc,
  input  logic                      e_redirect,
  input  logic [8:0]                e_target,
  input  logic                      e_call,
  input  logic                      e_end,

  // fetch
  output logic [1:0]                fetch_ce,
  output logic [7:0]                fetch_addr,
  output logic                      f_valid,
  output logic [2:0]                f_thread,
  output logic [8:0]                f_pc,
  output logic                      f_pass,
  input  logic                      f_control,

  // status
  output logic [THREADS-1:0][2:0]   thread_state,
  output logic [THREADS-1:0]        parked_map,
  output logic                      runnable,
  output logic [1:0]                squashes
);

  localparam logic [2:0] StateIdle     = 3'd0;
  localparam logic [2:0] StateLoading  = 3'd1;
  localparam logic [2:0] StateReady    = 3'd2;
  localparam logic [2:0] StateParked   = 3'd3;
  localparam logic [2:0] StateDraining = 3'd4;

  logic [THREADS-1:0][8:0] pc;
  logic [THREADS-1:0]      wait_map_q;
  logic [THREADS-1:0]      wait_mark_q;
  logic [THREADS-1:0]      wait_unit_q;

  // Kill younger bundles of a thread
  logic e_kill;
  logic d_kill;
  logic d_squash;
  logic f_kill;
  logic t_kill;

  assign e_kill = e_valid & (e_redirect | e_call | e_end);
  assign d_kill = d_valid & e_kill & (d_thread == e_thread);
  assign d_squash = d_valid & ~d_kill & hazard_squash;
  assign d_hold = d_valid & ~d_kill & ~hazard_squash & hazard_hold;
  assign d_pass = d_valid & ~d_kill & ~hazard_squash & ~hazard_hold;
  assign f_kill = f_valid & ((e_kill & (f_thread == e_thread)) | (d_squash & (f_thread == d_thread)));
  assign f_pass = f_valid & ~f_kill;

  // Hold a thread back while its predecoded control bundle is in D or E
  logic [THREADS-1:0] blocked;
  logic [THREADS-1:0] blocked_next;
  logic               clk_blocked;

  for (genvar t = 0; t < THREADS; t++) begin : g_blocked
    assign blocked_next[t] = ((d_hold | d_pass) & d_control & (d_thread == 3'(t))) |
                             (~d_hold & f_pass & f_control & (f_thread == 3'(t)));
  end

  // Register the hold, because the predecode arrives too late for the pick
  jp_clock_gate u_gate_blocked (.clk(clk_core), .enable(f_valid | d_valid | (|blocked) | gate_open),
                                .test_en(test_en), .gclk(clk_blocked));

  always_ff @(posedge clk_blocked) begin
    if (rst) begin
      blocked <= '0;
    end else begin
      blocked <= blocked_next;
    end
  end

  // Rank the ready threads
  logic [THREADS-1:0] ready;
  logic [THREADS-1:0] in_fetch;
  logic [THREADS-1:0] preferred;
  logic [THREADS-1:0] eligible;
  logic [THREADS-1:0] candidates;
  logic [THREADS-1:0][THREADS-1:0] older;
  logic [THREADS-1:0] pick_onehot;
  logic [2:0]         pick;
  logic               issue;

  for (genvar t = 0; t < THREADS; t++) begin : g_rank
    assign ready[t] = thread_state[t] == StateReady;
    assign in_fetch[t] = f_valid & (f_thread == 3'(t));
    assign eligible[t] = ready[t] & ~blocked[t] & ~bank_block[pc[t][8]];
    assign preferred[t] = eligible[t] & ~in_fetch[t];
  end

  // Prefer a thread that is not in F
  assign candidates = (|preferred) ? preferred : eligible;

  // Pick the least recently issued candidate
  always_comb begin
    pick = 3'd0;
    for (int i = 0; i < THREADS; i++) begin
      pick_onehot[i] = candidates[i];
      for (int j = 0; j < THREADS; j++) begin
        if (j != i && candidates[j] && !older[i][j]) begin
          pick_onehot[i] = 1'b0;
        end
      end
      if (pick_onehot[i]) begin
        pick = 3'(i);
      end
    end
  end

  assign issue = (|candidates) & ~d_hold & core_enable;
  assign t_kill = (e_kill & (pick == e_thread)) | (d_squash & (pick == d_thread));

  // Address the bundle store, again for F while D holds
  logic [8:0] read_pc;
  logic       read;

  assign read_pc = d_hold ? f_pc : pc[pick];
  assign read = d_hold ? f_valid : issue;
  assign fetch_ce[0] = read & ~read_pc[8];
  assign fetch_ce[1] = read & read_pc[8];
  assign fetch_addr = read_pc[7:0];

  // Track issue order
  logic clk_order;

  jp_clock_gate u_gate_order (.clk(clk_core), .enable(issue | gate_open), .test_en(test_en), .gclk(clk_order));

  always_ff @(posedge clk_order) begin
    for (int i = 0; i < THREADS; i++) begin
      for (int j = 0; j < THREADS; j++) begin
        if (rst) begin
          older[i][j] <= i < j;
        end else if (issue && pick == 3'(i)) begin
          older[i][j] <= 1'b0;
        end else if (issue && pick == 3'(j)) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  // Advance the T/F valid bit
  logic clk_tf_valid;
  logic clk_tf;

  jp_clock_gate u_gate_tf_valid (.clk(clk_core), .enable(issue | f_valid | gate_open), .test_en(test_en),
                                 .gclk(clk_tf_valid));

  always_ff @(posedge clk_tf_valid) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else if (d_hold) begin
      f_valid <= f_pass;
    end else begin
      f_valid <= issue & ~t_kill;
    end
  end

  // Load the T/F register on issue only
  jp_clock_gate u_gate_tf (.clk(clk_core), .enable(issue | gate_open), .test_en(test_en), .gclk(clk_tf));

  always_ff @(posedge clk_tf) begin
    f_thread <= pick;
    f_pc <= pc[pick];
  end

  // Update each thread context
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic e_here;
    logic d_here;
    logic t_here;
    logic wake;
    logic change;
    logic clk_thread;
    logic [2:0] state;
    logic [8:0] next_pc;

    assign e_here = e_kill & (e_thread == 3'(t));
    assign d_here = d_squash & (d_thread == 3'(t));
    assign t_here = issue & (pick == 3'(t));
    assign wake = (thread_state[t] == StateParked) &
                  (wait_map_q[t] ? map_wake[t]
                                 : ((~wait_mark_q[t] | marks_clear[t]) & (~wait_unit_q[t] | unit_free)));
    assign change = load_begin[t] | program_start[t] | drain_done[t] | e_here | d_here | t_here | wake;

    jp_clock_gate u_gate (.clk(clk_core), .enable(change | gate_open), .test_en(test_en), .gclk(clk_thread));

    always_ff @(posedge clk_thread) begin
      if (rst) begin
        state <= StateIdle;
        wait_map_q[t] <= 1'b0;
        wait_mark_q[t] <= 1'b0;
        wait_unit_q[t] <= 1'b0;
      end else if (program_start[t]) begin
        state <= StateReady;
        wait_map_q[t] <= 1'b0;
        wait_mark_q[t] <= 1'b0;
        wait_unit_q[t] <= 1'b0;
      end else if (load_begin[t]) begin
        state <= StateLoading;
      end else if (drain_done[t]) begin
        state <= StateIdle;
      end else if (e_here) begin
        if (e_end) begin
          state <= StateDraining;
        end else if (e_call) begin
          state <= StateParked;
          wait_map_q[t] <= 1'b1;
          wait_mark_q[t] <= 1'b0;
          wait_unit_q[t] <= 1'b0;
        end
      end else if (d_here) begin
        state <= StateParked;
        wait_map_q[t] <= 1'b0;
        wait_mark_q[t] <= wait_mark;
        wait_unit_q[t] <= wait_unit;
      end else if (wake) begin
        state <= StateReady;
        wait_map_q[t] <= 1'b0;
      end
    end

    // Next fetch address
    always_ff @(posedge clk_thread) begin
      if (program_start[t]) begin
        next_pc <= entry_pc;
      end else if (e_here) begin
        next_pc <= e_call ? e_pc + 9'd1 : e_target;
      end else if (d_here) begin
        next_pc <= d_pc;
      end else if (t_here && !t_kill) begin
        next_pc <= next_pc + 9'd1;
      end
    end

    assign thread_state[t] = state;
    assign pc[t] = next_pc;
    assign parked_map[t] = (thread_state[t] == StateParked) & wait_map_q[t];
  end

  // Count parked threads that wait on the unit as runnable
  logic [THREADS-1:0] waiting;

  for (genvar t = 0; t < THREADS; t++) begin : g_waiting
    assign waiting[t] = (thread_state[t] == StateParked) & ~wait_map_q[t];
  end

  assign runnable = |(ready | waiting);

  // Count the squashed bundles
  assign squashes = 2'(issue & t_kill) + 2'(f_kill) + 2'(d_kill | d_squash);

endmodule
