// Packet ingress

module jp_ingress #(
  parameter int THREADS = 4
) (
  input  logic                      clk_core,
  input  logic                      clk_twin,
  input  logic                      rst,
  input  logic                      gate_open,
  input  logic                      test_en,
  input  logic                      core_enable,

  // packet input
  input  logic                      pkt_valid,
  output logic                      pkt_ready,
  input  logic [63:0]               pkt_data,
  input  logic                      pkt_first,
  input  logic                      pkt_last,
  input  logic [2:0]                pkt_bytes,
  input  logic [7:0]                pkt_id,

  // threads
  input  logic [THREADS-1:0][2:0]   thread_state,
  input  logic [THREADS-1:0]        thread_en,
  output logic [THREADS-1:0]        load_begin,
  output logic [THREADS-1:0]        program_start,
  output logic [THREADS-1:0][9:0]   length,
  output logic [THREADS-1:0][7:0]   packet_id,

  // window writes
  input  logic                      window_busy,
  output logic                      window_we,
  output logic [2:0]                window_thread,
  output logic [5:0]                window_word,
  output logic [63:0]               window_data,

  output logic                      busy
);

  // Watch pkt_valid on the twin clock
  logic valid_seen;
  logic clk_watch;

  jp_clock_gate u_gate_watch (.clk(clk_twin), .enable((pkt_valid ^ valid_seen) | gate_open), .test_en(test_en),
                              .gclk(clk_watch));

  always_ff @(posedge clk_watch) begin
    if (rst) begin
      valid_seen <= 1'b0;
    end else begin
      valid_seen <= pkt_valid;
    end
  end

  // Find the lowest idle enabled thread
  logic [THREADS-1:0] free;
  logic               free_any;
  logic [2:0]         free_thread;

  for (genvar t = 0; t < THREADS; t++) begin : g_free
    assign free[t] = (thread_state[t] == 3'd0) & thread_en[t];
  end

  always_comb begin
    free_thread = 3'd0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (free[t]) begin
        free_thread = 3'(t);
      end
    end
  end

  assign free_any = |free;

  // Accept a word whenever the queue has room
  logic [1:0] held;
  logic [1:0] held_next;
  logic       full;
  logic       write_slot;
  logic       read_slot;
  logic       push;
  logic       pop;
  logic       ready_held;
  logic       clk_ready;

  assign full = &held;
  assign push = pkt_valid & pkt_ready;

  // Drive pkt_ready from a register, so that it follows no input within the cycle.
  // It rises a cycle after pkt_valid, when the twin clock has also raised
  // valid_seen and so opened the core gate for the transfer.
  jp_clock_gate u_gate_ready (.clk(clk_twin), .enable(pkt_valid | ready_held | gate_open), .test_en(test_en),
                              .gclk(clk_ready));

  always_ff @(posedge clk_ready) begin
    if (rst) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= pkt_valid & core_enable & ~&held_next;
    end
  end

  assign pkt_ready = ready_held & core_enable & ~gate_open;

  // Hold the accepted words
  logic [1:0][63:0] entry_data;
  logic [1:0]       entry_first;
  logic [1:0]       entry_last;
  logic [1:0][2:0]  entry_bytes;
  logic [1:0][7:0]  entry_id;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        clk_entry;
    logic [63:0] data;
    logic        first;
    logic        last;
    logic [2:0]  bytes;
    logic [7:0]  identifier;

    jp_clock_gate u_gate (.clk(clk_core), .enable((push & (write_slot == 1'(e))) | gate_open),
                          .test_en(test_en), .gclk(clk_entry));

    always_ff @(posedge clk_entry) begin
      data <= pkt_data;
      first <= pkt_first;
      last <= pkt_last;
      bytes <= pkt_bytes;
      identifier <= pkt_id;
    end

    assign entry_data[e] = data;
    assign entry_first[e] = first;
    assign entry_last[e] = last;
    assign entry_bytes[e] = bytes;
    assign entry_id[e] = identifier;
  end

  // Move the queue pointers
  logic clk_queue;

  for (genvar e = 0; e < 2; e++) begin : g_held
    assign held_next[e] = (held[e] & ~(pop & (read_slot == 1'(e)))) | (push & (write_slot == 1'(e)));
  end

  jp_clock_gate u_gate_queue (.clk(clk_core), .enable(push | pop | gate_open), .test_en(test_en),
                              .gclk(clk_queue));

  always_ff @(posedge clk_queue) begin
    if (rst) begin
      held <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      held <= held_next;
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // Take the head word
  logic       head_valid;
  logic       head_first;
  logic       head_last;
  logic [2:0] head_bytes;
  logic [7:0] head_id;
  logic       loading;
  logic [2:0] current;
  logic [6:0] count;
  logic       begin_packet;
  logic       continue_packet;
  logic       drop_word;
  logic       cut_packet;
  logic       end_packet;
  logic [3:0] last_bytes;
  logic [9:0] cut_length;
  logic [9:0] end_length;

  assign head_valid = held[read_slot];
  assign head_first = entry_first[read_slot];
  assign head_last = entry_last[read_slot];
  assign head_bytes = entry_bytes[read_slot];
  assign head_id = entry_id[read_slot];

  // End a cut packet first, and claim a thread for a first word only when one
  // is idle. The head waits while a load or store takes the windows.
  assign cut_packet = head_valid & head_first & loading;
  assign begin_packet = head_valid & head_first & ~loading & free_any & ~window_busy;
  assign continue_packet = head_valid & ~head_first & loading & ~window_busy;
  assign drop_word = head_valid & ~head_first & ~loading & ~window_busy;
  assign pop = begin_packet | continue_packet | drop_word;
  assign end_packet = (begin_packet | continue_packet) & head_last;

  for (genvar t = 0; t < THREADS; t++) begin : g_begin
    assign load_begin[t] = begin_packet & (free_thread == 3'(t));
  end

  // Measure the packet
  assign last_bytes = (head_bytes == 3'd0) ? 4'd8 : {1'b0, head_bytes};
  assign cut_length = {count[6:0], 3'b0};

  always_comb begin
    if (begin_packet) begin
      end_length = {6'b0, last_bytes};
    end else if (count[6]) begin
      end_length = 10'd512;
    end else begin
      end_length = {count[5:0], 3'b0} + {6'b0, last_bytes};
    end
  end

  // Write the word into the window
  assign window_we = begin_packet | (continue_packet & ~count[6]);
  assign window_thread = begin_packet ? free_thread : current;
  assign window_word = begin_packet ? 6'd0 : count[5:0];
  assign window_data = entry_data[read_slot];

  // Follow the packet
  logic clk_state;

  jp_clock_gate u_gate_state (.clk(clk_core), .enable(pop | cut_packet | (|program_start) | gate_open),
                              .test_en(test_en), .gclk(clk_state));

  always_ff @(posedge clk_state) begin
    if (rst) begin
      loading <= 1'b0;
      count <= 7'd0;
      program_start <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        program_start[t] <= (cut_packet & (current == 3'(t))) |
                            (end_packet & (window_thread == 3'(t)));
      end
      if (cut_packet) begin
        loading <= 1'b0;
      end else if (begin_packet) begin
        loading <= ~head_last;
        count <= 7'd1;
      end else if (continue_packet) begin
        loading <= ~head_last;
        if (!count[6]) begin
          count <= count + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_state) begin
    if (begin_packet) begin
      current <= free_thread;
    end
  end

  // Keep each thread's length and identifier
  for (genvar t = 0; t < THREADS; t++) begin : g_packet
    logic cut_here;
    logic end_here;
    logic clk_length;
    logic clk_identifier;
    logic [9:0] bytes;
    logic [7:0] identifier;

    assign cut_here = cut_packet & (current == 3'(t));
    assign end_here = end_packet & (window_thread == 3'(t));

    jp_clock_gate u_gate_length (.clk(clk_core), .enable(cut_here | end_here | gate_open), .test_en(test_en),
                                 .gclk(clk_length));

    always_ff @(posedge clk_length) begin
      if (end_here) begin
        bytes <= end_length;
      end else if (cut_here) begin
        bytes <= cut_length;
      end
    end

    // Take the identifier from the queue head as the thread is claimed
    jp_clock_gate u_gate_identifier (.clk(clk_core), .enable(load_begin[t] | gate_open), .test_en(test_en),
                                     .gclk(clk_identifier));

    always_ff @(posedge clk_identifier) begin
      identifier <= head_id;
    end

    assign length[t] = bytes;
    assign packet_id[t] = identifier;
  end

  // Keep the core clock while a word is offered with room for it, or the head can move
  assign busy = (valid_seen & core_enable & ~full) |
                (head_valid & (~head_first | loading | free_any)) | (|program_start);

endmodule
