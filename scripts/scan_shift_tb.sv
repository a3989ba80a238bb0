// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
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
  logic         tap_tdo;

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
    .egr_ready     (1'b0),
    .egr_data      (egr_data),
    .egr_first     (egr_first),
    .egr_last      (egr_last),
    .egr_bytes     (egr_bytes),
    .map_req_valid (map_req_valid),
    .map_req_ready (1'b0),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo)
  );

  int cycles;
  logic [31:0] pattern [CHAINS];

  // Pulse both scan clocks together at the shift rate
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    tap_tck = 1'b0;
    forever begin
      #5.0;
      clk = 1'b1;
      cfg_clk = 1'b1;
      #5.0;
      clk = 1'b0;
      cfg_clk = 1'b0;
    end
  end

  // Shift a different pseudo-random stream into each chain
  initial begin
    cycles = 1500;
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++) pattern[chain] = 32'hACE1_0000 + 32'(chain) * 32'h1F35 + 1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tap_trst_n = 1'b0;
    scan_in = '0;
    $display("SCAN shifting %0d cycles with test_mode and scan_en at 1", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
      end
      #4.0;
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
