// Operand read and bypass

module jp_operand #(
  parameter int THREADS = 4
) (
  input  logic                           clk_core,
  input  logic                           gate_open,
  input  logic                           test_en,

  // D stage reads
  input  logic [THREADS-1:0][9:0][63:0]  regs,
  input  logic                           d_pass,
  input  logic [2:0]                     d_thread,
  input  logic [5:0]                     port_read,
  input  logic [5:0][3:0]                port_index,
  input  logic [5:0]                     port_imm,
  input  logic [2:0][63:0]               slot_imm,

  // bundle in E, for the bypass selects
  input  logic                           e_valid,
  input  logic [2:0]                     e_thread,
  input  logic [1:0]                     e_lane_we,
  input  logic [1:0][3:0]                e_lane_dst,

  // E results, forwarded into D and bypassed in E
  input  logic [1:0]                     m_lane_we,
  input  logic [2:0]                     m_thread,
  input  logic [1:0][3:0]                m_lane_dst,
  input  logic [1:0][63:0]               m_lane_data,

  // W write ports, forwarded into D
  input  logic [1:0]                     w_lane_we,
  input  logic [2:0]                     w_thread,
  input  logic [1:0][3:0]                w_lane_dst,
  input  logic [1:0][63:0]               w_lane_data,
  input  logic                           port3_we,
  input  logic [2:0]                     port3_thread,
  input  logic [3:0]                     port3_dst,
  input  logic [63:0]                    port3_data,

  // E stage operands
  output logic [5:0][63:0]               operand
);

  localparam logic [63:0] FramePointer = 64'h1200;
  localparam int ThreadBits = $clog2(THREADS);
  localparam int ThreadSlots = 1 << ThreadBits;

  logic [ThreadSlots-1:0][9:0][63:0] slot_regs;
  logic [9:0][63:0]  thread_regs;
  logic [15:0][63:0] file_regs;
  logic [5:0][63:0] captured;
  logic [5:0]       bypass0;
  logic [5:0]       bypass1;
  logic [5:0][63:0] read_value;
  logic [5:0]       select0;
  logic [5:0]       select1;

  // Select the thread, padding both indices to a power of two so that no read passes the end
  assign slot_regs = (ThreadSlots * 640)'(regs);
  assign thread_regs = slot_regs[d_thread[ThreadBits-1:0]];
  assign file_regs = {320'b0, FramePointer, thread_regs};

  for (genvar p = 0; p < 6; p++) begin : g_port
    logic [3:0]  index;
    logic [63:0] file_value;
    logic        m1_hit;
    logic        m0_hit;
    logic        p3_hit;
    logic        w1_hit;
    logic        w0_hit;

    assign index = port_index[p];
    assign file_value = file_regs[index];

    // Forward the youngest write
    assign m1_hit = m_lane_we[1] & (m_thread == d_thread) & (m_lane_dst[1] == index);
    assign m0_hit = m_lane_we[0] & (m_thread == d_thread) & (m_lane_dst[0] == index);
    assign p3_hit = port3_we & (port3_thread == d_thread) & (port3_dst == index);
    assign w1_hit = w_lane_we[1] & (w_thread == d_thread) & (w_lane_dst[1] == index);
    assign w0_hit = w_lane_we[0] & (w_thread == d_thread) & (w_lane_dst[0] == index);

    always_comb begin
      if (port_imm[p]) begin
        read_value[p] = slot_imm[p/2];
      end else if (!port_read[p]) begin
        read_value[p] = 64'b0;
      end else if (m1_hit) begin
        read_value[p] = m_lane_data[1];
      end else if (m0_hit) begin
        read_value[p] = m_lane_data[0];
      end else if (p3_hit) begin
        read_value[p] = port3_data;
      end else if (w1_hit) begin
        read_value[p] = w_lane_data[1];
      end else if (w0_hit) begin
        read_value[p] = w_lane_data[0];
      end else begin
        read_value[p] = file_value;
      end
    end

    // Precompute the E bypass selects
    assign select1[p] = port_read[p] & e_valid & (e_thread == d_thread) & e_lane_we[1] &
                        (e_lane_dst[1] == index);
    assign select0[p] = port_read[p] & e_valid & (e_thread == d_thread) & e_lane_we[0] &
                        (e_lane_dst[0] == index) & ~select1[p];
  end

  // Capture the operands of a bundle that goes on to E
  logic clk_de;

  jp_clock_gate u_gate_de (.clk(clk_core), .enable(d_pass | gate_open), .test_en(test_en), .gclk(clk_de));

  always_ff @(posedge clk_de) begin
    captured <= read_value;
    bypass0 <= select0;
    bypass1 <= select1;
  end

  // Bypass the E results
  for (genvar p = 0; p < 6; p++) begin : g_bypass
    always_comb begin
      if (bypass1[p]) begin
        operand[p] = m_lane_data[1];
      end else if (bypass0[p]) begin
        operand[p] = m_lane_data[0];
      end else begin
        operand[p] = captured[p];
      end
    end
  end

endmodule
