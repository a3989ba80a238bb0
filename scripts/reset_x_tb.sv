// Four-state reset of the control outputs

`timescale 1ns/1ps

module reset_x_tb;

  localparam real RESET_NS = 200.0;
  localparam real FIRST_CHECK_NS = 100.0;

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         tap_tck;
  logic         tap_trst_n;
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
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo)
  );

  string names [8] = '{"pkt_ready", "egr_valid", "egr_first", "egr_last", "map_req_valid", "map_rsp_ready", "cfg_ack", "tap_tdo"};
  int unknown [8];
  longint first_unknown_ps [8];
  int cycles;
  int checks;

  function automatic logic [7:0] controls();
    return {tap_tdo, cfg_ack, map_rsp_ready, map_req_valid, egr_last, egr_first, egr_valid, pkt_ready};
  endfunction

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

  // Hold every reset from time 0, release them and watch the controls
  initial begin
    cycles = 400;
    void'($value$plusargs("cycles=%d", cycles));
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    checks = 0;
    foreach (names[i]) begin
      unknown[i] = 0;
      first_unknown_ps[i] = -1;
      $display("XRESET watch %s", names[i]);
    end
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
        #1.13 cfg_rst_n = 1'b1;
        #2.29 tap_trst_n = 1'b1;
        $display("XRESET released at %0.3f ns", $realtime);
      end
      begin
        #(FIRST_CHECK_NS);
        $display("XRESET checking from %0.3f ns", $realtime);
        repeat (cycles) begin
          @(negedge clk);
          checks++;
          foreach (names[i]) begin
            if ($isunknown(controls()[i])) begin
              unknown[i]++;
              if (first_unknown_ps[i] < 0) first_unknown_ps[i] = longint'($realtime * 1000.0);
            end
          end
        end
      end
    join

    // Report each control output
    foreach (names[i]) begin
      if (unknown[i] == 0)
        $display("XRESET %s known in %0d checks", names[i], checks);
      else
        $display("XRESET %s unknown in %0d of %0d checks, first at %0d ps", names[i], unknown[i], checks, first_unknown_ps[i]);
    end
    $display("XRESET done at %0.3f ns", $realtime);
    $finish;
  end

endmodule
