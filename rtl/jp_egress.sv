// Packet egress

module jp_egress #(
  parameter int THREADS = 4
) (
  input  logic                      clk_core,
  input  logic                      rst,
  input  logic                      gate_open,
  input  logic                      test_en,
  input  logic                      core_enable,

  // program ends
  input  logic                      finish,
  input  logic [2:0]                finish_thread,
  input  logic [2:0]                finish_verdict,
  input  logic [3:0]                finish_cause,
  input  logic [THREADS-1:0][9:0]   length,
  input  logic [THREADS-1:0][7:0]   packet_id,
  output logic [THREADS-1:0]        drain_done,

  // window reads
  input  logic                      window_busy,
  output logic                      window_re,
  output logic [2:0]                window_thread,
  output logic [5:0]                window_word,
  input  logic [63:0]               window_data,

  // egress port
  output logic                      egr_valid,
  input  logic                      egr_ready,
  output logic [63:0]               egr_data,
  output logic                      egr_first,
  output logic                      egr_last,
  output logic [2:0]                egr_bytes,

  output logic                      busy
);

  // Keep each ended program's verdict
  logic [THREADS-1:0][2:0] verdict;
  logic [THREADS-1:0][3:0] cause;

  // Current packet
  logic       active;
  logic       words;
  logic [2:0] thread;
  logic [5:0] word;
  logic [5:0] final_word;
  logic [2:0] tail;
  logic       carries;

  // Word in flight from the window
  logic       flight;
  logic       flight_last;

  // Output queue
  logic [2:0][63:0] queue_data;
  logic [2:0]       queue_first;
  logic [2:0]       queue_last;
  logic [2:0][2:0]  queue_bytes;
  logic [2:0][2:0]  queue_thread;
  logic [1:0]       head;
  logic [1:0]       tail_slot;
  logic [1:0]       fill;
  logic             hold;

  // Serve ended threads in the order that their programs ended, from a list of
  // thread numbers, so that no thread waits behind more than THREADS - 1 packets
  localparam int CW = $clog2(THREADS + 1);

  logic [THREADS-1:0][2:0] order;
  logic [CW-1:0]           waiting;
  logic [2:0]              next_thread;
  logic                    start;

  assign next_thread = order[0];
  assign start = ~active & (waiting != '0);

  // Issue the descriptor, then the packet words
  logic room;
  logic send_descriptor;
  logic send_word;
  logic push;
  logic pop;
  logic [63:0] descriptor;
  logic [9:0]  current_length;
  logic [63:0] word_data;
  logic [63:0] tail_mask;

  assign room = ({1'b0, fill} + {2'b0, flight}) < 3'd3;
  assign send_descriptor = active & ~words & room & ~flight & core_enable;
  assign send_word = active & words & room & ~window_busy & core_enable;
  assign push = send_descriptor | flight;
  assign pop = egr_valid & egr_ready;

  // Look up the current thread's packet
  logic [7:0] current_id;
  logic [2:0] current_verdict;
  logic [3:0] current_cause;

  always_comb begin
    current_length = '0;
    current_id = '0;
    current_verdict = '0;
    current_cause = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (thread == 3'(t)) begin
        current_length = length[t];
        current_id = packet_id[t];
        current_verdict = verdict[t];
        current_cause = cause[t];
      end
    end
  end

  assign descriptor = {20'b0, current_cause, 5'b0, thread, 6'b0, current_length, current_id, 5'b0, current_verdict};

  assign window_re = send_word;
  assign window_thread = thread;
  assign window_word = word;

  // Clear the bytes past the packet's end
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tail_mask[8*i +: 8] = {8{(tail == 3'd0) | (3'(i) < tail)}};
    end
  end
  assign word_data = flight_last ? (window_data & tail_mask) : window_data;

  // Sequence the packet
  logic clk_control;
  logic control_enable;

  assign control_enable = start | send_descriptor | send_word | flight | finish | push | pop | (|fill);
  jp_clock_gate u_gate_control (.clk(clk_core), .enable(control_enable | gate_open), .test_en(test_en),
                                .gclk(clk_control));

  always_ff @(posedge clk_control) begin
    if (rst) begin
      active <= 1'b0;
      words <= 1'b0;
      flight <= 1'b0;
      waiting <= '0;
      head <= 2'd0;
      tail_slot <= 2'd0;
      fill <= 2'd0;
      hold <= 1'b0;
    end else begin
      waiting <= waiting + CW'(finish) - CW'(start);

      if (start) begin
        active <= 1'b1;
        words <= 1'b0;
      end else if (send_descriptor) begin
        active <= carries;
        words <= 1'b1;
      end else if (send_word && word == final_word) begin
        active <= 1'b0;
      end

      flight <= send_word;

      if (push) begin
        tail_slot <= (tail_slot == 2'd2) ? 2'd0 : tail_slot + 2'd1;
      end
      if (pop) begin
        head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
      end
      fill <= fill + 2'(push) - 2'(pop);
      hold <= egr_valid & ~egr_ready;
    end
  end

  // Shift the list at each start and append each ended thread
  always_ff @(posedge clk_control) begin
    for (int i = 0; i < THREADS; i++) begin
      if (finish && CW'(i) == waiting - CW'(start)) begin
        order[i] <= finish_thread;
      end else if (start && i < THREADS - 1) begin
        order[i] <= order[i + 1];
      end
    end
  end

  always_ff @(posedge clk_control) begin
    if (start) begin
      thread <= next_thread;
      word <= 6'd0;
      final_word <= 6'(({1'b0, length[next_thread]} + 11'd7) >> 3) - 6'd1;
      tail <= length[next_thread][2:0];
      carries <= (verdict[next_thread] >= 3'd2) & (verdict[next_thread] <= 3'd4);
    end else if (send_word) begin
      word <= word + 6'd1;
    end
    if (send_word) begin
      flight_last <= word == final_word;
    end
  end

`ifndef SYNTHESIS
  // Check the thread that each start reads. Every entry of the list is a
  // finish_thread, which the scheduler picks below THREADS.
  always @(posedge clk_control) begin
    if (!rst && start) begin
      assert (next_thread <= 3'(THREADS - 1))
        else $error("jp_egress: start reads thread %0d past the end of length and verdict", next_thread);
    end
  end
`endif

  // Note the verdict of an ended program
  for (genvar t = 0; t < THREADS; t++) begin : g_verdict
    logic here;
    logic clk_verdict;
    logic [2:0] code;
    logic [3:0] reason;

    assign here = finish & (finish_thread == 3'(t));

    jp_clock_gate u_gate (.clk(clk_core), .enable(here | gate_open), .test_en(test_en), .gclk(clk_verdict));

    always_ff @(posedge clk_verdict) begin
      if (here) begin
        code <= finish_verdict;
        reason <= finish_cause;
      end
    end

    assign verdict[t] = code;
    assign cause[t] = reason;
  end

  // Fill the queue
  logic clk_queue;

  jp_clock_gate u_gate_queue (.clk(clk_core), .enable(push | gate_open), .test_en(test_en), .gclk(clk_queue));

  // Reset the flags of every slot, because egr_first and egr_last show the head slot also while egr_valid is low
  always_ff @(posedge clk_queue) begin
    if (rst) begin
      queue_first <= '0;
      queue_last <= '0;
      queue_bytes <= '0;
    end else if (push) begin
      if (send_descriptor) begin
        queue_first[tail_slot] <= 1'b1;
        queue_last[tail_slot] <= ~carries;
        queue_bytes[tail_slot] <= 3'd0;
      end else begin
        queue_first[tail_slot] <= 1'b0;
        queue_last[tail_slot] <= flight_last;
        queue_bytes[tail_slot] <= flight_last ? tail : 3'd0;
      end
    end
  end

  always_ff @(posedge clk_queue) begin
    if (push) begin
      if (send_descriptor) begin
        queue_data[tail_slot] <= descriptor;
      end else begin
        queue_data[tail_slot] <= word_data;
      end
      queue_thread[tail_slot] <= thread;
    end
  end

  // Present the head
  logic [2:0] head_thread;

  assign egr_valid = (fill != 2'd0) & (core_enable | hold);

  always_comb begin
    egr_data = '0;
    egr_first = 1'b0;
    egr_last = 1'b0;
    egr_bytes = '0;
    head_thread = '0;
    for (int i = 0; i < 3; i++) begin
      if (head == 2'(i)) begin
        egr_data = queue_data[i];
        egr_first = queue_first[i];
        egr_last = queue_last[i];
        egr_bytes = queue_bytes[i];
        head_thread = queue_thread[i];
      end
    end
  end

  for (genvar t = 0; t < THREADS; t++) begin : g_done
    assign drain_done[t] = pop & egr_last & (head_thread == 3'(t));
  end

  assign busy = flight | egr_valid | (core_enable & (active | (waiting != '0)));

endmodule
