// Test access port

module jp_tap (
  input  logic       tap_tck,
  input  logic       tap_trst_n,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,

  output logic       bist_request,
  output logic       bist_inject,
  input  logic       bist_done,
  input  logic       bist_fail,
  input  logic [3:0] bist_first_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h04A5_0001;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic        start_pending;
  logic        done_sync;
  logic        stat_done;
  logic        stat_fail;
  logic [3:0]  stat_first_fail;
  logic        ctrl_update;

  // Follow the TAP controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // Register the controller state
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // Capture, shift and update the instruction
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift <= IDCODE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Select the captured data register
  always_comb begin
    case (instruction)
      IDCODE:     dr_capture = IDCODE_VALUE;
      MBIST_CTRL: dr_capture = {30'b0, bist_inject, 1'b0};
      MBIST_STAT: dr_capture = {26'b0, stat_first_fail, stat_fail, stat_done};
      default:    dr_capture = '0;
    endcase
  end

  // Shift in at the selected register's length
  always_comb begin
    case (instruction)
      IDCODE:     dr_shifted = {tap_tdi, dr_shift[31:1]};
      MBIST_CTRL: dr_shifted = {28'b0, tap_tdi, dr_shift[3:1]};
      MBIST_STAT: dr_shifted = {16'b0, tap_tdi, dr_shift[15:1]};
      default:    dr_shifted = {31'b0, tap_tdi};
    endcase
  end

  // Capture and shift the data register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      dr_shift <= '0;
    else if (state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (state == SHIFT_DR)
      dr_shift <= dr_shifted;
  end

  // Drive the output on the falling edge. It has no reset of its own, since
  // the controller's reset drives it low at the next falling edge.
  always_ff @(negedge tap_tck) begin
    if (state == SHIFT_IR)
      tap_tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tap_tdo <= dr_shift[0];
    else
      tap_tdo <= 1'b0;
  end

  // Mark an update of MBIST_CTRL
  assign ctrl_update = state == UPDATE_DR && instruction == MBIST_CTRL;

  // Synchronise the BIST done level
  jp_sync_clear u_done_sync (
    .clk     (tap_tck),
    .clear_n (tap_trst_n),
    .d       (bist_done),
    .q       (done_sync)
  );

  // Run the BIST handshake
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      start_pending <= 1'b0;
      bist_request <= 1'b0;
      bist_inject <= 1'b0;
      stat_done <= 1'b0;
      stat_fail <= 1'b0;
      stat_first_fail <= '0;
    end else begin
      // Raise the request only after the last run's done has fallen
      if (start_pending && !bist_request && !done_sync) begin
        bist_request <= 1'b1;
        start_pending <= 1'b0;
      end

      // Take the result, unless a newer start is waiting
      if (bist_request && done_sync) begin
        bist_request <= 1'b0;
        if (!start_pending) begin
          stat_done <= 1'b1;
          stat_fail <= bist_fail;
          stat_first_fail <= bist_first_fail;
        end
      end

      // Update the control register
      if (ctrl_update) begin
        bist_inject <= dr_shift[1];
        if (dr_shift[0]) begin
          start_pending <= 1'b1;
          stat_done <= 1'b0;
          stat_fail <= 1'b0;
          stat_first_fail <= '0;
        end
      end
    end
  end

endmodule
