// Register port

module jp_cfg_port #(
  parameter int THREADS = 4
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_we,
  input  logic [31:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        clk_port,
  input  logic        clk_steady,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        gate_open,
  input  logic        test_en,
  output logic        core_enable,
  output logic        reg_access,
  output logic        reg_valid,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h4A50, 4'h0, 4'(THREADS), 8'h01};

  typedef enum logic [1:0] {
    TARGET_BUS,
    TARGET_ID,
    TARGET_CTRL,
    TARGET_NONE
  } target_t;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK,
    PORT_DROP
  } port_state_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_OPEN,
    ACCESS_ISSUE,
    ACCESS_READ,
    ACCESS_DONE
  } access_state_t;

  port_state_t   port_state;
  logic          port_request;
  logic          port_done;
  logic          port_accept;
  target_t       port_target;
  target_t       held_target;
  logic          held_we;
  logic [11:0]   held_addr;
  logic [31:0]   held_wdata;

  access_state_t access_state;
  logic          access_request;
  logic          access_done;
  logic          issue;
  logic          capture;
  target_t       reg_target;
  logic          local_access;
  logic [31:0]   local_rdata;
  logic [31:0]   read_hold;
  logic          field_enable;
  logic          field_clk;

  // Decode the target
  always_comb begin
    if (cfg_addr[31:12] != '0 || cfg_addr[1:0] != '0)
      port_target = TARGET_NONE;
    else if (cfg_addr[11:0] == 12'h000)
      port_target = TARGET_ID;
    else if (cfg_addr[11:0] == 12'h004)
      port_target = TARGET_CTRL;
    else
      port_target = TARGET_BUS;
  end

  // Take a new request once the last one has been returned
  assign port_accept = port_state == PORT_IDLE && cfg_req && !port_done;

  // Run the request handshake. A request that falls before its access is
  // done was abandoned by a register-port reset: finish the access unanswered,
  // so that its acknowledge is not taken by the next request.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      port_state <= PORT_IDLE;
      port_request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_accept) begin
            port_request <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!cfg_req) begin
            port_state <= PORT_DROP;
          end else if (port_done) begin
            port_request <= 1'b0;
            cfg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        PORT_DROP: begin
          if (port_done) begin
            port_request <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        PORT_ACK: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access for the crossing
  always_ff @(posedge cfg_clk) begin
    if (port_accept) begin
      held_target <= port_target;
      held_we <= cfg_we;
      held_addr <= cfg_addr[11:0];
      held_wdata <= cfg_wdata;
    end
  end

  // Take the read data once the core side reports done
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      cfg_rdata <= '0;
    else if (port_state == PORT_WAIT && cfg_req && port_done)
      cfg_rdata <= read_hold;
  end

  // Synchronise the done level
  jp_sync u_done_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (access_done),
    .q   (port_done)
  );

  // Synchronise the request level
  jp_sync u_request_sync (
    .clk (clk_steady),
    .rst (port_rst),
    .d   (port_request),
    .q   (access_request)
  );

  // Run the access in the core domain. Only the register-port reset clears this
  // half, so that an access done before a core reset is answered and never done
  // again. A core reset holds off an access that has not been done yet.
  always_ff @(posedge clk_steady) begin
    if (port_rst) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
      issue <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_request)
            access_state <= ACCESS_OPEN;
        end
        ACCESS_OPEN: begin
          if (!access_request) begin
            access_state <= ACCESS_IDLE;
          end else if (rst) begin
            access_state <= ACCESS_OPEN;
          end else if (local_access) begin
            access_done <= 1'b1;
            access_state <= ACCESS_DONE;
          end else begin
            issue <= 1'b1;
            access_state <= ACCESS_ISSUE;
          end
        end
        ACCESS_ISSUE: begin
          issue <= 1'b0;
          access_state <= rst ? ACCESS_OPEN : ACCESS_READ;
        end
        ACCESS_READ: begin
          access_done <= 1'b1;
          access_state <= ACCESS_DONE;
        end
        default: begin
          if (!access_request) begin
            access_done <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Drop the bus pulse in a cycle of core reset, which then retries the access
  assign reg_valid = issue & ~rst;

  // Mark the capture and local accesses
  assign capture = access_state == ACCESS_IDLE && access_request;
  assign local_access = reg_target != TARGET_BUS;

  // Open the core gate a cycle ahead of the bus pulse
  assign reg_access = (access_state == ACCESS_OPEN && !local_access) || access_state == ACCESS_ISSUE;

  // Write CORE_CTRL
  always_ff @(posedge clk_steady) begin
    if (rst)
      core_enable <= 1'b0;
    else if (access_state == ACCESS_OPEN && access_request && reg_target == TARGET_CTRL && reg_we && !port_rst)
      core_enable <= reg_wdata[0];
  end

  // Read the local registers
  always_comb begin
    case (reg_target)
      TARGET_ID:   local_rdata = ID_VALUE;
      TARGET_CTRL: local_rdata = {31'b0, core_enable};
      default:     local_rdata = '0;
    endcase
  end

  // Gate the captured fields
  assign field_enable = capture || access_state == ACCESS_OPEN || access_state == ACCESS_READ || gate_open;

  jp_clock_gate u_field_leaf (
    .clk     (clk_port),
    .enable  (field_enable),
    .test_en (test_en),
    .gclk    (field_clk)
  );

  // Copy the held access once the request has crossed
  always_ff @(posedge field_clk) begin
    if (capture) begin
      reg_target <= held_target;
      reg_we <= held_we;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // Hold the read data for the return crossing. It has no reset, so that an
  // access finished just before a core reset still returns its data.
  always_ff @(posedge field_clk) begin
    if (access_state == ACCESS_OPEN && local_access && !rst)
      read_hold <= local_rdata;
    else if (access_state == ACCESS_READ)
      read_hold <= reg_rdata;
  end

endmodule
