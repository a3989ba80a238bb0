// Lane results and register write ports

module jp_writeback #(
  parameter int THREADS = 4
) (
  input  logic                      clk_core,
  input  logic                      rst,
  input  logic                      gate_open,
  input  logic                      test_en,

  // E stage lanes
  input  logic                      e_valid,
  input  logic [2:0]                e_thread,
  input  logic [1:0]                e_lane_we,
  input  logic [1:0][3:0]           e_lane_dst,
  input  logic [1:0][63:0]          e_lane_result,

  // third port sources, loads first
  input  logic                      load_we,
  input  logic [2:0]                load_thread,
  input  logic [3:0]                load_dst,
  input  logic [63:0]               load_data,
  input  logic                      muldiv_ready,
  input  logic                      muldiv_we,
  input  logic [2:0]                muldiv_thread,
  input  logic [3:0]                muldiv_dst,
  input  logic [63:0]               muldiv_data,
  input  logic                      map_we,
  input  logic [2:0]                map_thread,
  input  logic [63:0]               map_data,
  output logic                      muldiv_grant,
  output logic                      map_grant,

  // E results in M
  output logic [1:0]                m_lane_we,
  output logic [2:0]                m_thread,
  output logic [1:0][3:0]           m_lane_dst,
  output logic [1:0][63:0]          m_lane_data,

  // write ports in W
  output logic [1:0]                w_lane_we,
  output logic [2:0]                w_thread,
  output logic [1:0][3:0]           w_lane_dst,
  output logic [1:0][63:0]          w_lane_data,
  output logic                      port3_we,
  output logic [2:0]                port3_thread,
  output logic [3:0]                port3_dst,
  output logic [63:0]               port3_data,
  output logic                      long_clear,
  output logic                      m_busy,

  // per thread write enables
  output logic [THREADS-1:0][1:0]   thread_lane_we,
  output logic [THREADS-1:0]        thread_port3_we
);

  // Register the E results
  logic lanes_write;
  logic clk_em_valid;
  logic clk_em;
  logic clk_mw_valid;
  logic clk_mw;

  assign lanes_write = e_valid & (|e_lane_we);

  jp_clock_gate u_gate_em_valid (.clk(clk_core), .enable(lanes_write | (|m_lane_we) | gate_open),
                                 .test_en(test_en), .gclk(clk_em_valid));

  always_ff @(posedge clk_em_valid) begin
    if (rst) begin
      m_lane_we <= 2'b0;
    end else begin
      m_lane_we <= e_lane_we & {2{e_valid}};
    end
  end

  // Load the results only for a bundle that writes a lane
  jp_clock_gate u_gate_em (.clk(clk_core), .enable(lanes_write | gate_open), .test_en(test_en), .gclk(clk_em));

  always_ff @(posedge clk_em) begin
    m_thread <= e_thread;
    m_lane_dst <= e_lane_dst;
    m_lane_data <= e_lane_result;
  end

  // Carry them to W
  jp_clock_gate u_gate_mw_valid (.clk(clk_core), .enable((|m_lane_we) | (|w_lane_we) | gate_open),
                                 .test_en(test_en), .gclk(clk_mw_valid));

  always_ff @(posedge clk_mw_valid) begin
    if (rst) begin
      w_lane_we <= 2'b0;
    end else begin
      w_lane_we <= m_lane_we;
    end
  end

  jp_clock_gate u_gate_mw (.clk(clk_core), .enable((|m_lane_we) | gate_open), .test_en(test_en), .gclk(clk_mw));

  always_ff @(posedge clk_mw) begin
    w_thread <= m_thread;
    w_lane_dst <= m_lane_dst;
    w_lane_data <= m_lane_data;
  end

  assign m_busy = (|m_lane_we) | (|w_lane_we);

  // Share the third port
  assign muldiv_grant = ~load_we;
  assign map_grant = ~load_we & ~muldiv_ready;

  always_comb begin
    if (load_we) begin
      port3_thread = load_thread;
      port3_dst = load_dst;
      port3_data = load_data;
    end else if (muldiv_we) begin
      port3_thread = muldiv_thread;
      port3_dst = muldiv_dst;
      port3_data = muldiv_data;
    end else begin
      port3_thread = map_thread;
      port3_dst = 4'd0;
      port3_data = map_data;
    end
  end

  assign port3_we = load_we | muldiv_we | map_we;
  assign long_clear = muldiv_we | map_we;

  // Steer the ports to the threads
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    assign thread_lane_we[t][0] = w_lane_we[0] & (w_thread == 3'(t));
    assign thread_lane_we[t][1] = w_lane_we[1] & (w_thread == 3'(t));
    assign thread_port3_we[t] = port3_we & (port3_thread == 3'(t));
  end

endmodule
