// Memory BIST controller

module jp_mbist #(
  parameter int MACROS = 10
) (
  input  logic              clk_core,
  input  logic              clk_steady,
  input  logic              rst,
  input  logic              gate_open,
  input  logic              test_en,

  input  logic              tap_request,
  input  logic              tap_inject,
  output logic              run_done,
  output logic              run_fail,
  output logic [3:0]        run_first_fail,
  output logic              bist_busy,

  output logic              bist_sel,
  output logic              bist_write,
  output logic              bist_read,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_inject,
  input  logic [MACROS-1:0] bist_error
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_RUN,
    BIST_DRAIN,
    BIST_DONE
  } bist_state_t;

  bist_state_t state;
  logic        request;
  logic        engine_enable;
  logic        engine_clk;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic        inject_armed;
  logic [1:0]  drain_count;
  logic        two_ops;
  logic        descending;
  logic        next_descending;
  logic        last_address;
  logic        op_write;
  logic        op_read;
  logic        op_data;
  logic [3:0]  error_index;

  // Synchronise the request level
  jp_sync u_request_sync (
    .clk (clk_steady),
    .rst (rst),
    .d   (tap_request),
    .q   (request)
  );

  // Wake the engine whenever it has a step to take
  assign bist_busy = request ? state != BIST_DONE : state != BIST_IDLE;
  assign engine_enable = bist_busy | gate_open;

  // Gate the engine clock
  jp_clock_gate u_engine_leaf (
    .clk     (clk_core),
    .enable  (engine_enable),
    .test_en (test_en),
    .gclk    (engine_clk)
  );

  // Decode the March C- step
  always_comb begin
    two_ops = element != 3'd0 && element != 3'd5;
    descending = element == 3'd3 || element == 3'd4;
    next_descending = element == 3'd2 || element == 3'd3;
    last_address = descending ? address == 8'd0 : address == 8'd255;
    op_write = element == 3'd0 || (two_ops && second_op);
    op_read = element == 3'd5 || (two_ops && !second_op);
    if (op_read)
      op_data = element == 3'd2 || element == 3'd4;
    else
      op_data = element == 3'd1 || element == 3'd3;
  end

  // Step through the elements
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      state <= BIST_IDLE;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      drain_count <= '0;
      bist_sel <= 1'b0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (request) begin
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
            bist_sel <= 1'b1;
            state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (!request) begin
            bist_sel <= 1'b0;
            state <= BIST_IDLE;
          end else if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              drain_count <= '0;
              state <= BIST_DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end
          end
        end
        // Wait three cycles after the last read, one for the bus register
        // and two for the error latency of the wrappers.
        BIST_DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            bist_sel <= 1'b0;
            state <= BIST_DONE;
          end
        end
        default: begin
          if (!request)
            state <= BIST_IDLE;
        end
      endcase
    end
  end

  // Register the bus a cycle behind the sequence. Clear it when a run stops
  // early, because the wrappers drop their copy of the select a cycle after
  // the engine does, and the engine gate may close behind it.
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_inject <= 1'b0;
    end else begin
      bist_write <= state == BIST_RUN && request && op_write;
      bist_read <= state == BIST_RUN && request && op_read;
      bist_addr <= address;
      bist_data <= op_data;
      bist_inject <= state == BIST_RUN && inject_armed && element == 3'd0 && address == 8'd0;
    end
  end

  // Find the lowest failing macro
  always_comb begin
    error_index = '0;
    for (int i = MACROS - 1; i >= 0; i--) begin
      if (bist_error[i])
        error_index = 4'(i);
    end
  end

  // Collect the result
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
      run_done <= 1'b0;
      run_fail <= 1'b0;
      run_first_fail <= '0;
    end else if (state == BIST_IDLE && request) begin
      inject_armed <= tap_inject;
      run_fail <= 1'b0;
      run_first_fail <= '0;
    end else if (state == BIST_RUN || state == BIST_DRAIN) begin
      if (bist_error != '0 && !run_fail) begin
        run_fail <= 1'b1;
        run_first_fail <= error_index;
      end
      if (state == BIST_DRAIN && drain_count == 2'd2)
        run_done <= 1'b1;
    end else if (state == BIST_DONE && !request) begin
      run_done <= 1'b0;
    end
  end

endmodule
