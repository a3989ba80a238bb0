// Memory BIST through the test access port

`timescale 1ns/1ps

module mbist_tap_tb;

  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;
  localparam int POLL_LIMIT_NS = 40000;

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         pkt_ready;
  logic         egr_valid;
  logic [63:0]  egr_data;
  logic         egr_first;
  logic         egr_last;
  logic [2:0]   egr_bytes;
  logic         map_req_valid;
  logic [127:0] map_req_data;
  logic         map_rsp_ready;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  jhansi_ppe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pkt_valid     (1'b0),
    .pkt_ready     (pkt_ready),
    .pkt_data      (64'h0),
    .pkt_first     (1'b0),
    .pkt_last      (1'b0),
    .pkt_bytes     (3'h0),
    .pkt_id        (8'h0),
    .egr_valid     (egr_valid),
    .egr_ready     (1'b1),
    .egr_data      (egr_data),
    .egr_first     (egr_first),
    .egr_last      (egr_last),
    .egr_bytes     (egr_bytes),
    .map_req_valid (map_req_valid),
    .map_req_ready (1'b1),
    .map_req_data  (map_req_data),
    .map_rsp_valid (1'b0),
    .map_rsp_ready (map_rsp_ready),
    .map_rsp_data  (64'h0),
    .map_rsp_tag   (5'h0),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (1'b0),
    .cfg_ack       (cfg_ack),
    .cfg_we        (1'b0),
    .cfg_addr      (32'h0),
    .cfg_wdata     (32'h0),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo)
  );

  // Drive the three clocks at their functional periods
  initial begin
    clk = 1'b0;
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  initial begin
    tap_tck = 1'b0;
    #3.71;
    forever #5.0 tap_tck = ~tap_tck;
  end

  // Change TMS and TDI on the falling edge and take TDO on the rising edge
  task automatic step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic move(input bit tms);
    bit ignored;
    step(tms, 1'b0, ignored);
  endtask

  // Shift a register from Run-Test/Idle and return there
  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit tdo;
    move(1'b1);
    if (instruction) move(1'b1);
    move(1'b0);
    move(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    move(1'b1);
    move(1'b0);
  endtask

  logic [31:0] captured;
  logic [31:0] status;
  bit inject;
  realtime started;

  initial begin
    inject = 1'b0;
    void'($value$plusargs("inject=%d", inject));
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;

    // Reset every domain, then leave Test-Logic-Reset
    #100.0;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (3) move(1'b1);
    move(1'b0);
    $display("MBIST out of reset at %0.3f ns", $realtime);

    // Start a run
    scan(1'b1, 4, {28'h0, MBIST_CTRL}, captured);
    if (captured[3:0] !== 4'b0001) $display("MBIST instruction register captured %b", captured[3:0]);
    scan(1'b0, 4, {30'h0, inject, 1'b1}, captured);
    started = $realtime;
    $display("MBIST started with inject %0d at %0.3f ns", inject, started);

    // Poll the status until done
    scan(1'b1, 4, {28'h0, MBIST_STAT}, captured);
    do begin
      scan(1'b0, 16, 32'h0, status);
      if ($realtime - started > POLL_LIMIT_NS) begin
        $display("MBIST timeout after %0.0f ns, status %04h", $realtime - started, status[15:0]);
        $finish;
      end
    end while (status[0] !== 1'b1);
    $display("MBIST status %04h done %b fail %b macro %0d after %0.0f ns", status[15:0], status[0], status[1],
             status[5:2], $realtime - started);
    $finish;
  end

endmodule
