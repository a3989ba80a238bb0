// Map interface

module jp_map_if #(
  parameter int THREADS = 4
) (
  input  logic                 clk_core,
  input  logic                 clk_twin,
  input  logic                 rst,
  input  logic                 gate_open,
  input  logic                 test_en,
  input  logic                 core_enable,
  input  logic                 core_clock_en,
  input  logic                 epoch_clear,

  // CALL in E
  input  logic                 call,
  input  logic [2:0]           call_thread,
  input  logic [63:0]          call_key,
  input  logic [31:0]          call_map,
  input  logic [7:0]           call_function,

  // map port
  output logic                 map_req_valid,
  input  logic                 map_req_ready,
  output logic [127:0]         map_req_data,
  input  logic                 map_rsp_valid,
  output logic                 map_rsp_ready,
  input  logic [63:0]          map_rsp_data,
  input  logic [4:0]           map_rsp_tag,

  // response write
  input  logic [THREADS-1:0]   parked_map,
  input  logic                 grant,
  output logic                 write,
  output logic [2:0]           write_thread,
  output logic [63:0]          write_data,
  output logic [THREADS-1:0]   wake,

  output logic [1:0]           epoch,
  output logic [31:0]          dropped,
  output logic                 busy
);

  localparam int DEPTH = THREADS;
  localparam int PW = $clog2(DEPTH);

  // Advance the epoch at each release of the core reset
  logic reset_seen;
  logic clk_epoch;

  jp_clock_gate u_gate_epoch (.clk(clk_core), .enable(gate_open | epoch_clear), .test_en(test_en),
                              .gclk(clk_epoch));

  always_ff @(posedge clk_epoch) begin
    reset_seen <= rst;
    if (epoch_clear) begin
      epoch <= 2'd0;
    end else if (reset_seen && !rst) begin
      epoch <= epoch + 2'd1;
    end
  end

  // Queue the requests in CALL order. The request at the head has a register
  // of its own, so that map_req_data leaves from flip-flops, and the others
  // wait in a ring of DEPTH - 1 entries. map_req_ready only selects between
  // next values that are worked out without it.
  localparam int RING = DEPTH - 1;
  localparam int RW = (RING > 1) ? $clog2(RING) : 1;

  logic [RING-1:0][108:0]  ring;
  logic [RW-1:0]           ring_head;
  logic [RW-1:0]           ring_tail;
  logic [RW-1:0]           ring_head_step;
  logic [RW-1:0]           ring_tail_step;
  logic [108:0]            call_word;
  logic [108:0]            head_entry;
  logic [108:0]            head_stay;
  logic [108:0]            head_next;
  logic [PW:0]             fill;
  logic [PW:0]             fill_stay;
  logic [PW:0]             fill_less;
  logic                    hold;
  logic                    pop;
  logic                    clk_queue;
  logic                    clk_head;
  logic                    clk_control;

  assign map_req_valid = (fill != '0) & (core_enable | hold);
  assign pop = map_req_valid & map_req_ready;
  assign map_req_data = {19'b0, head_entry};
  assign call_word = {epoch, call_thread, call_function, call_map, call_key};

  // Write every CALL into the ring's tail slot. A CALL that goes straight to
  // the head register leaves the tail pointer where it is, so that slot
  // stays free.
  jp_clock_gate u_gate_queue (.clk(clk_core), .enable(call | gate_open), .test_en(test_en), .gclk(clk_queue));

  always_ff @(posedge clk_queue) begin
    if (call) begin
      ring[ring_tail] <= call_word;
    end
  end

  // Load the head register from a CALL into an empty queue, and on a pop from
  // the ring's head, or from the CALL that meets the pop of the last request
  assign ring_head_step = (ring_head == RW'(RING - 1)) ? '0 : ring_head + 1'b1;
  assign ring_tail_step = (ring_tail == RW'(RING - 1)) ? '0 : ring_tail + 1'b1;
  assign head_stay = (call && fill == '0) ? call_word : head_entry;
  assign head_next = (fill == (PW+1)'(1)) ? call_word : ring[ring_head];

  jp_clock_gate u_gate_head (.clk(clk_core), .enable(call | map_req_valid | gate_open), .test_en(test_en),
                             .gclk(clk_head));

  always_ff @(posedge clk_head) begin
    head_entry <= pop ? head_next : head_stay;
  end

  // Capture a response
  logic        response;
  logic [4:0]  response_tag;
  logic [2:0]  response_thread;
  logic        match;
  logic        leave;
  logic        drop;
  logic        take;
  logic        clk_response;
  logic        clk_payload;

  assign response_thread = response_tag[2:0];

  always_comb begin
    match = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      if (response_thread == 3'(t) && parked_map[t]) begin
        match = response_tag[4:3] == epoch;
      end
    end
  end

  assign write = response & match & grant;
  assign drop = response & ~match;
  assign leave = write | drop;
  assign map_rsp_ready = core_clock_en & core_enable & ~gate_open & (~response | leave);
  assign write_thread = response_thread;

  for (genvar t = 0; t < THREADS; t++) begin : g_wake
    assign wake[t] = write & (response_thread == 3'(t));
  end

  assign take = map_rsp_valid & map_rsp_ready;

  // The response gates open on map_rsp_ready, which comes from registers, so
  // that map_rsp_valid ends at flip-flops and not at a gate's enable, which
  // is checked at the gate's own clock pin, ahead of the registers.
  jp_clock_gate u_gate_response (.clk(clk_core), .enable(map_rsp_ready | response | gate_open), .test_en(test_en),
                                 .gclk(clk_response));

  always_ff @(posedge clk_response) begin
    if (rst) begin
      response <= 1'b0;
    end else begin
      response <= (response & ~leave) | take;
    end
  end

  // Load the response only in the cycle that takes it
  jp_clock_gate u_gate_payload (.clk(clk_core), .enable(map_rsp_ready | gate_open), .test_en(test_en),
                                .gclk(clk_payload));

  always_ff @(posedge clk_payload) begin
    if (take || gate_open) begin
      response_tag <= map_rsp_tag;
      write_data <= map_rsp_data;
    end
  end

  // Advance the queue and count drops. A pop needs a filled queue, so the
  // gate opens on the fill count, and map_req_ready only selects between the
  // two next counts.
  assign fill_stay = fill + (PW+1)'(call);
  assign fill_less = fill_stay - 1'b1;

  jp_clock_gate u_gate_control (.clk(clk_core), .enable(call | drop | (fill != '0) | gate_open),
                                .test_en(test_en), .gclk(clk_control));

  always_ff @(posedge clk_control) begin
    if (rst) begin
      ring_head <= '0;
      ring_tail <= '0;
      fill <= '0;
      hold <= 1'b0;
      dropped <= 32'd0;
    end else begin
      if (call && fill != '0 && !(pop && fill == (PW+1)'(1))) begin
        ring_tail <= ring_tail_step;
      end
      if (pop && fill != (PW+1)'(1)) begin
        ring_head <= ring_head_step;
      end
      fill <= pop ? fill_less : fill_stay;
      hold <= map_req_valid & ~map_req_ready;
      if (drop && dropped != 32'hffff_ffff) begin
        dropped <= dropped + 32'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // Check the ring's head pointer out of reset. It starts at 0 and steps
  // through RING - 1 back to 0, so it never reaches an entry past the end.
  always @(posedge clk_control) begin
    if (!rst) begin
      assert (ring_head <= RW'(RING - 1))
        else $error("jp_map_if: ring_head %0d points past the end of the ring", ring_head);
    end
  end
`endif

  // Watch map_rsp_valid on the twin clock
  logic valid_seen;
  logic clk_watch;

  jp_clock_gate u_gate_watch (.clk(clk_twin), .enable((map_rsp_valid ^ valid_seen) | gate_open),
                              .test_en(test_en), .gclk(clk_watch));

  always_ff @(posedge clk_watch) begin
    if (rst) begin
      valid_seen <= 1'b0;
    end else begin
      valid_seen <= map_rsp_valid;
    end
  end

  assign busy = map_req_valid | response | (valid_seen & core_enable);

endmodule
