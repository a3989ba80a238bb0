// Core registers

module jp_core_regs #(
  parameter int THREADS = 4
) (
  input  logic                      clk_core,
  input  logic                      rst,
  input  logic                      port_rst,
  input  logic                      gate_open,
  input  logic                      test_en,

  // register bus
  input  logic                      reg_valid,
  input  logic                      reg_we,
  input  logic [11:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic [31:0]               reg_rdata,

  // status
  input  logic [THREADS-1:0][2:0]   thread_state,
  input  logic [1:0]                epoch,
  input  logic [31:0]               map_dropped,
  input  logic [15:0][15:0]         bounds,

  // performance events
  input  logic                      bundle_issued,
  input  logic [1:0]                bundle_instructions,
  input  logic [1:0]                squashes,

  // control
  output logic [8:0]                entry_pc,
  output logic [THREADS-1:0]        thread_en,
  output logic                      bound_we,
  output logic [3:0]                bound_index,
  output logic [15:0]               bound_data,
  output logic                      bundle_pending,
  output logic [8:0]                bundle_index,
  output logic [191:0]              bundle_data,
  input  logic                      bundle_done
);

  localparam logic [11:0] AddrEntryPc     = 12'h008;
  localparam logic [11:0] AddrThreadEn    = 12'h00c;
  localparam logic [11:0] AddrThreadState = 12'h010;
  localparam logic [11:0] AddrEpoch       = 12'h014;
  localparam logic [11:0] AddrPerfCtrl    = 12'h020;
  localparam logic [11:0] AddrPerfCycles  = 12'h024;
  localparam logic [11:0] AddrPerfBundles = 12'h028;
  localparam logic [11:0] AddrPerfInstrs  = 12'h02c;
  localparam logic [11:0] AddrPerfSquash  = 12'h030;
  localparam logic [11:0] AddrMapDropped  = 12'h034;
  localparam logic [11:0] AddrBundleWrite = 12'h118;

  logic write;
  logic read;
  logic bound_hit;
  logic data_hit;
  logic [2:0] data_word;

  assign write = reg_valid & reg_we;
  assign read = reg_valid & ~reg_we;
  assign bound_hit = reg_addr[11:6] == 6'b000001;
  assign data_hit = (reg_addr[11:5] == 7'b0001000) & (reg_addr[4:2] <= 3'd5);
  assign data_word = reg_addr[4:2];

  // Loop bounds live in the branch unit
  assign bound_we = write & bound_hit;
  assign bound_index = reg_addr[5:2];
  assign bound_data = reg_wdata[15:0];

  // Write the control registers
  logic control_write;
  logic clk_control;

  assign control_write = write & ((reg_addr == AddrEntryPc) | (reg_addr == AddrThreadEn) |
                                  (reg_addr == AddrBundleWrite));

  jp_clock_gate u_gate_control (.clk(clk_core), .enable(control_write | bundle_done | gate_open | port_rst),
                                .test_en(test_en), .gclk(clk_control));

  always_ff @(posedge clk_control) begin
    if (rst) begin
      entry_pc <= 9'd0;
      thread_en <= '0;
    end else begin
      if (write && reg_addr == AddrEntryPc) begin
        entry_pc <= reg_wdata[8:0];
      end
      if (write && reg_addr == AddrThreadEn) begin
        thread_en <= reg_wdata[THREADS-1:0];
      end
    end
  end

  // Finish a bundle write across a core reset. It belongs to the register port,
  // whose reset alone abandons it, so that a write acknowledged before a core
  // reset is neither lost nor done again.
  always_ff @(posedge clk_control) begin
    if (port_rst) begin
      bundle_pending <= 1'b0;
      bundle_index <= 9'd0;
    end else if (write && reg_addr == AddrBundleWrite) begin
      bundle_pending <= 1'b1;
      bundle_index <= reg_wdata[8:0];
    end else if (bundle_done) begin
      bundle_pending <= 1'b0;
    end
  end

  // Stage the bundle, kept across a core reset for a pending bundle write
  for (genvar w = 0; w < 6; w++) begin : g_stage
    logic here;
    logic clk_stage;
    logic [31:0] value;

    assign here = write & data_hit & (data_word == 3'(w));

    jp_clock_gate u_gate (.clk(clk_core), .enable(here | port_rst), .test_en(test_en), .gclk(clk_stage));

    always_ff @(posedge clk_stage) begin
      if (port_rst) begin
        value <= 32'd0;
      end else if (here) begin
        value <= reg_wdata;
      end
    end

    assign bundle_data[32*w +: 32] = value;
  end

  // Count cycles and events
  logic [31:0] cycles;
  logic [31:0] bundles;
  logic [31:0] instructions;
  logic [31:0] squashed;
  logic        count_squashes;
  logic        clk_cycles;
  logic        clk_bundles;
  logic        clk_squashes;

  // Give the cycle counter a leaf gate with a constant enable, so that its clock has the
  // same depth as every other flop's.
  jp_clock_gate u_gate_cycles (.clk(clk_core), .enable(1'b1), .test_en(test_en), .gclk(clk_cycles));

  always_ff @(posedge clk_cycles) begin
    if (rst) begin
      cycles <= 32'd0;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  // Count issued bundles and their instructions
  jp_clock_gate u_gate_bundles (.clk(clk_core), .enable(bundle_issued | gate_open), .test_en(test_en),
                                .gclk(clk_bundles));

  always_ff @(posedge clk_bundles) begin
    if (rst) begin
      bundles <= 32'd0;
      instructions <= 32'd0;
    end else if (bundle_issued) begin
      bundles <= bundles + 32'd1;
      instructions <= instructions + {30'd0, bundle_instructions};
    end
  end

  // Count squashed bundles
  assign count_squashes = squashes != 2'd0;

  jp_clock_gate u_gate_squashes (.clk(clk_core), .enable(count_squashes | gate_open), .test_en(test_en),
                                 .gclk(clk_squashes));

  always_ff @(posedge clk_squashes) begin
    if (rst) begin
      squashed <= 32'd0;
    end else begin
      squashed <= squashed + {30'd0, squashes};
    end
  end

  // Snapshot the counters together
  logic [31:0] cycles_held;
  logic [31:0] bundles_held;
  logic [31:0] instructions_held;
  logic [31:0] squashed_held;
  logic        snapshot;
  logic        clk_snapshot;

  assign snapshot = write & (reg_addr == AddrPerfCtrl) & reg_wdata[0];

  jp_clock_gate u_gate_snapshot (.clk(clk_core), .enable(snapshot | gate_open), .test_en(test_en),
                                 .gclk(clk_snapshot));

  always_ff @(posedge clk_snapshot) begin
    if (rst) begin
      cycles_held <= 32'd0;
      bundles_held <= 32'd0;
      instructions_held <= 32'd0;
      squashed_held <= 32'd0;
    end else if (snapshot) begin
      cycles_held <= cycles;
      bundles_held <= bundles;
      instructions_held <= instructions;
      squashed_held <= squashed;
    end
  end

  // Read a register
  logic [31:0] read_value;
  logic [31:0] state_word;
  logic        clk_read;

  always_comb begin
    state_word = '0;
    for (int t = 0; t < THREADS; t++) begin
      state_word[3*t +: 3] = thread_state[t];
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (bound_hit) begin
      read_value = {16'd0, bounds[reg_addr[5:2]]};
    end else if (data_hit) begin
      for (int w = 0; w < 6; w++) begin
        if (data_word == 3'(w)) begin
          read_value = bundle_data[32*w +: 32];
        end
      end
    end else begin
      case (reg_addr)
        AddrEntryPc: read_value = {23'd0, entry_pc};
        AddrThreadEn: read_value = 32'(thread_en);
        AddrThreadState: read_value = state_word;
        AddrEpoch: read_value = {30'd0, epoch};
        AddrPerfCycles: read_value = cycles_held;
        AddrPerfBundles: read_value = bundles_held;
        AddrPerfInstrs: read_value = instructions_held;
        AddrPerfSquash: read_value = squashed_held;
        AddrMapDropped: read_value = map_dropped;
        default: read_value = 32'd0;
      endcase
    end
  end

  jp_clock_gate u_gate_read (.clk(clk_core), .enable(read | gate_open), .test_en(test_en), .gclk(clk_read));

  always_ff @(posedge clk_read) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if (read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
