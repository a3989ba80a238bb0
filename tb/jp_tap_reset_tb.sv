// TAP reset against the memory BIST handshake
//
// The interface specification (Test access port, Resets) has a start during a
// run begin a new run, and has the TAP reset stop a BIST run at once. A TAP
// reset while a second start waits behind a run must therefore stop both: no
// run may end after it. The bench first shows that a run ends and reads done,
// then resets the TAP with a second start waiting, early and late in the first
// run, and expects MBIST_STAT to read 0 more than a run's length later. After
// each reset a new start must still give a run that ends clean.

`timescale 1ns/1ps

module jp_tap_reset_tb;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;

  // A clean run takes about 3,000 clk cycles (interface specification,
  // Test access port), so one that began at the reset would have ended
  localparam int QUIET_CYCLES = 4000;
  localparam int RUN_LIMIT_CYCLES = 12000;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        tap_tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  real         period_ns = 1.111;
  longint      cycle = 0;
  int          errors = 0;
  int          checks = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #2.5 cfg_clk = ~cfg_clk;

  initial begin
    #3.71;
    forever #5.0 tap_tck = ~tap_tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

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
    .cfg_req       (1'b0),
    .cfg_ack       (),
    .cfg_we        (1'b0),
    .cfg_addr      (32'b0),
    .cfg_wdata     (32'b0),
    .cfg_rdata     (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'b0),
    .scan_out      (),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo)
  );

  function automatic void fail(input string text);
    errors++;
    $display("[%0d] tap reset: ERROR %s", cycle, text);
  endfunction

  function automatic void note(input string text);
    $display("[%0d] tap reset: %s", cycle, text);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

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
  task automatic scan(input bit instruction, input int length, input logic [31:0] data_in,
                      output logic [31:0] data_out);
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

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] captured;
    scan(1'b1, 4, {28'h0, code}, captured);
    checks++;
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %4b, not 0001", captured[3:0]));
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] value;
    load_instruction(IR_MBIST_STAT);
    scan(1'b0, 16, 32'h0, value);
    status = value[15:0];
  endtask

  // Update-DR of MBIST_CTRL with bit 0 set
  task automatic start_run();
    logic [31:0] unused;
    load_instruction(IR_MBIST_CTRL);
    scan(1'b0, 4, 32'h1, unused);
  endtask

  // Leave Test-Logic-Reset for Run-Test/Idle
  task automatic leave_reset();
    move(1'b1);
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

  // Start a run and poll MBIST_STAT until done, which must read 0x0001
  task automatic clean_run(input string when);
    logic [15:0] status;
    longint started;
    start_run();
    started = cycle;
    do begin
      read_status(status);
      if (cycle - started > RUN_LIMIT_CYCLES) begin
        fail($sformatf("a run started %s never ended, MBIST_STAT 0x%04h", when, status));
        return;
      end
    end while (status[0] !== 1'b1);
    checks++;
    if (status !== 16'h0001) fail($sformatf("a run started %s ended with MBIST_STAT 0x%04h, not 0x0001", when, status));
    else note($sformatf("a run started %s ended clean in about %0d cycles", when, cycle - started));
  endtask

  // Start a run, start again after delay cycles, and reset the TAP
  // reset_after cycles later, with the second start waiting
  task automatic reset_with_start_waiting(input int delay, input int reset_after);
    logic [15:0] status;
    logic [31:0] unused;
    start_run();
    wait_cycles(delay);
    scan(1'b0, 4, 32'h1, unused);
    wait_cycles(reset_after);
    @(posedge tap_tck);
    #2.1 tap_trst_n = 1'b0;
    note($sformatf("TAP reset with a second start waiting, %0d cycles after the second start", reset_after));
    repeat (3) @(posedge tap_tck);
    #2.3 tap_trst_n = 1'b1;
    leave_reset();
    wait_cycles(QUIET_CYCLES);
    read_status(status);
    checks++;
    if (status !== 16'h0000)
      fail($sformatf("MBIST_STAT reads 0x%04h %0d cycles after a TAP reset with a second start waiting, not 0: a run began without a start",
                     status, QUIET_CYCLES));
    else note($sformatf("MBIST_STAT reads 0x0000 %0d cycles after the reset", QUIET_CYCLES));
  endtask

  // Watchdog
  initial begin
    #200us;
    $display("tap reset: FAIL, the watchdog fired at %0d cycles", cycle);
    $finish;
  end

  initial begin
    note($sformatf("clk period %0.3f ns", period_ns));

    // Assert the three resets together, then release the TAP's, the register
    // port's and the core's at unrelated phases
    #100.3 tap_trst_n = 1'b1;
    #7.1 cfg_rst_n = 1'b1;
    #3.3 rst_n = 1'b1;
    leave_reset();

    // A run ends and reads done, so that a run begun by a fault would show
    clean_run("after the resets");

    // Early and late in the first run
    reset_with_start_waiting(500, 100);
    clean_run("after the first TAP reset");
    reset_with_start_waiting(300, 1800);
    clean_run("after the second TAP reset");

    if (errors == 0) $display("tap reset: PASS, %0d checks", checks);
    else $display("tap reset: FAIL, %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
