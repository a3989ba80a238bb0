// Register port after its reset

`timescale 1ns/1ps

module jp_port_release_tb;

  localparam logic [31:0] ID_VALUE = 32'h4A50_0401;
  localparam real PHASES [5] = '{0.3, 1.0, 2.5, 4.0, 4.9};

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        tap_tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [31:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  real         period_ns = 1.111;
  int          errors = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #2.5 cfg_clk = ~cfg_clk;
  always #5.0 tap_tck = ~tap_tck;

  // Count the rising edges of cfg_clk up to a time, the first at 2.5 ns
  function automatic int edges_by(input real at);
    return int'($floor((at - 2.5) / 5.0)) + 1;
  endfunction

  jhansi_ppe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pkt_valid     (1'b0),
    .pkt_ready     (),
    .pkt_data      (64'b0),
    .pkt_first     (1'b0),
    .pkt_last      (1'b0),
    .pkt_bytes     (3'b0),
    .pkt_id        (8'b0),
    .egr_valid     (),
    .egr_ready     (1'b1),
    .egr_data      (),
    .egr_first     (),
    .egr_last      (),
    .egr_bytes     (),
    .map_req_valid (),
    .map_req_ready (1'b1),
    .map_req_data  (),
    .map_rsp_valid (1'b0),
    .map_rsp_ready (),
    .map_rsp_data  (64'b0),
    .map_rsp_tag   (5'b0),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_ack       (cfg_ack),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       ()
  );

  // Reset the port for three cycles, release it at a phase, and read ID a
  // number of falling edges later. The read must be taken at the third rising
  // edge after the release, or at its own first edge if later, and acknowledged
  // five or six edges from that one, both counted.
  task automatic read_after_release(input real phase, input int delay);
    int released;
    int first;
    int taken;
    int acked;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #(phase) cfg_rst_n = 1'b1;
    released = edges_by($realtime);
    repeat (delay) @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_req = 1'b1;
    first = edges_by($realtime) + 1 - released;
    do @(posedge cfg_clk); while (!cfg_ack);
    acked = edges_by($realtime) - released;
    taken = first > 3 ? first : 3;
    if (acked - taken + 1 < 5 || acked - taken + 1 > 6) begin
      $error("release %.1f ns after an edge, read raised %0d falling edges later: first seen at edge %0d, acknowledged at edge %0d",
             phase, delay, first, acked);
      errors++;
    end else begin
      $display("port release: %.1f ns after an edge, read raised %0d falling edges later: seen at edge %0d, taken at %0d, acknowledged at %0d",
               phase, delay, first, taken, acked);
    end
    if (cfg_rdata !== ID_VALUE) begin
      $error("ID reads 0x%08h", cfg_rdata);
      errors++;
    end

    // Finish the handshake
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    while (cfg_ack) @(posedge cfg_clk);
    repeat (4) @(posedge cfg_clk);
    if (cfg_ack) begin
      $error("cfg_ack rose with no request");
      errors++;
    end
  endtask

  initial begin
    repeat (40) @(posedge clk);
    #0.29 tap_trst_n = 1'b1;
    #1.13 cfg_rst_n = 1'b1;
    #0.71 rst_n = 1'b1;
    repeat (20) @(posedge cfg_clk);

    // Sweep the release phase and the request's delay
    foreach (PHASES[p]) begin
      for (int delay = 0; delay < 6; delay++) begin
        read_after_release(PHASES[p], delay);
      end
    end

    if (errors != 0) $fatal(1, "port release: FAIL, %0d errors", errors);
    $display("port release: PASS, %0d reads", 6 * $size(PHASES));
    $finish;
  end

endmodule
