// Jhansi-PPE top

module jhansi_ppe #(
  parameter int THREADS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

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

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_we,
  input  logic [31:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo
);

  localparam int MACROS = 10;

  logic         clk_port;
  logic         clk_steady;
  logic         clk_core;
  logic         clk_twin;
  logic         core_rst;
  logic         core_rst_held;
  logic         cfg_rst_core_held;
  logic         cfg_rst_core;
  logic         cfg_rst;
  logic         cfg_rst_held;
  logic         cfg_rst_released;
  logic [3:0]   release_delay;
  logic         gate_open;
  logic         epoch_clear;
  logic         core_enable;
  logic         core_enable_delayed;
  logic         twin_enable;
  logic         core_busy;
  logic         core_clock_en;

  logic         reg_access;
  logic         reg_valid;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  logic         bist_request;
  logic         bist_inject_level;
  logic         bist_done;
  logic         bist_fail;
  logic [3:0]   bist_first_fail;
  logic         bist_busy;
  logic         bist_sel;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_inject;
  logic [MACROS-1:0] bist_error;

  // Gate the root clocks
  jp_clock_gate u_core_gate (
    .clk     (clk),
    .enable  (core_clock_en),
    .test_en (scan_en),
    .gclk    (clk_core)
  );

  jp_clock_gate u_twin_gate (
    .clk     (clk),
    .enable  (twin_enable),
    .test_en (scan_en),
    .gclk    (clk_twin)
  );

  // Tie the port gate open and keep the cell. The register port and CORE_CTRL
  // then sit two gates deep like every other clk flop, and a write can set
  // ENABLE again after it was cleared.
  jp_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (1'b1),
    .test_en (scan_en),
    .gclk    (clk_port)
  );

  // Clock the steady flops
  jp_clock_gate u_steady_leaf (
    .clk     (clk_port),
    .enable  (1'b1),
    .test_en (scan_en),
    .gclk    (clk_steady)
  );

  // Synchronise the resets
  jp_reset_sync u_core_reset (
    .clk         (clk_steady),
    .rst_n_async (rst_n),
    .rst_n_test  (rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst),
    .rst_held    (core_rst_held)
  );

  jp_reset_sync u_port_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_n_test  (cfg_rst_n),
    .test_mode   (test_mode),
    .rst         (cfg_rst),
    .rst_held    (cfg_rst_held)
  );

  // Take the core half's register-port reset from the cfg_clk half's
  // registered one, not from the input. Both halves then see the same pulses,
  // and the core half leaves reset only after the cfg_clk half has dropped the
  // abandoned request. In scan test both follow the input.
  assign cfg_rst_released = ~cfg_rst_held;

  jp_reset_sync u_port_reset_core (
    .clk         (clk_steady),
    .rst_n_async (cfg_rst_released),
    .rst_n_test  (cfg_rst_n),
    .test_mode   (test_mode),
    .rst         (cfg_rst_core),
    .rst_held    (cfg_rst_core_held)
  );

  // Hold every gate open for four cycles past the core reset
  always_ff @(posedge clk_steady) begin
    if (core_rst)
      release_delay <= '1;
    else
      release_delay <= {release_delay[2:0], 1'b0};
  end

  // Take the registered reset, so that the ready outputs follow no reset input in test mode
  assign gate_open = core_rst_held | release_delay[3];

  // Clear the epoch only when both resets are asserted
  assign epoch_clear = core_rst & cfg_rst_core;

  // Give the twin gate one more cycle after ENABLE clears
  always_ff @(posedge clk_steady) begin
    if (core_rst)
      core_enable_delayed <= 1'b0;
    else
      core_enable_delayed <= core_enable;
  end

  // Combine the root enables
  assign twin_enable = core_enable | core_enable_delayed | gate_open;
  assign core_clock_en = core_busy | reg_access | bist_busy | gate_open | cfg_rst_core_held;

  // Connect the register port
  jp_cfg_port #(
    .THREADS (THREADS)
  ) u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst     (cfg_rst),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .clk_port    (clk_port),
    .clk_steady  (clk_steady),
    .rst         (core_rst),
    .port_rst    (cfg_rst_core),
    .gate_open   (gate_open),
    .test_en     (scan_en),
    .core_enable (core_enable),
    .reg_access  (reg_access),
    .reg_valid   (reg_valid),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  // Connect the test access port
  jp_tap u_tap (
    .tap_tck         (tap_tck),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .bist_request    (bist_request),
    .bist_inject     (bist_inject_level),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_first_fail (bist_first_fail)
  );

  // Connect the BIST controller
  jp_mbist #(
    .MACROS (MACROS)
  ) u_mbist (
    .clk_core       (clk_core),
    .clk_steady     (clk_steady),
    .rst            (core_rst),
    .gate_open      (gate_open),
    .test_en        (scan_en),
    .tap_request    (bist_request),
    .tap_inject     (bist_inject_level),
    .run_done       (bist_done),
    .run_fail       (bist_fail),
    .run_first_fail (bist_first_fail),
    .bist_busy      (bist_busy),
    .bist_sel       (bist_sel),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_inject    (bist_inject),
    .bist_error     (bist_error)
  );

  // Connect the core
  jp_core #(
    .THREADS (THREADS)
  ) u_core (
    .clk_core      (clk_core),
    .clk_twin      (clk_twin),
    .rst           (core_rst),
    .port_rst      (cfg_rst_core),
    .gate_open     (gate_open),
    .test_en       (scan_en),
    .core_enable   (core_enable),
    .core_busy     (core_busy),
    .core_clock_en (core_clock_en),
    .epoch_clear   (epoch_clear),
    .pkt_valid     (pkt_valid),
    .pkt_ready     (pkt_ready),
    .pkt_data      (pkt_data),
    .pkt_first     (pkt_first),
    .pkt_last      (pkt_last),
    .pkt_bytes     (pkt_bytes),
    .pkt_id        (pkt_id),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_first     (egr_first),
    .egr_last      (egr_last),
    .egr_bytes     (egr_bytes),
    .map_req_valid (map_req_valid),
    .map_req_ready (map_req_ready),
    .map_req_data  (map_req_data),
    .map_rsp_valid (map_rsp_valid),
    .map_rsp_ready (map_rsp_ready),
    .map_rsp_data  (map_rsp_data),
    .map_rsp_tag   (map_rsp_tag),
    .reg_valid     (reg_valid),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .bist_sel      (bist_sel),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_inject   (bist_inject),
    .bist_error    (bist_error)
  );

  // Tie off the scan outputs until the flow stitches the chains
  assign scan_out = '0;

endmodule
