// Load and store unit

module jp_lsu #(
  parameter int THREADS = 4
) (
  input  logic          clk_core,
  input  logic          rst,
  input  logic          gate_open,
  input  logic          test_en,

  // E stage
  input  logic          e_valid,
  input  logic          e_load,
  input  logic          e_store,
  input  logic [1:0]    e_size,
  input  logic          e_signed,
  input  logic [2:0]    e_thread,
  input  logic [3:0]    e_dst,
  input  logic [15:0]   e_offset,
  input  logic [63:0]   e_base,
  input  logic [63:0]   e_data,
  output logic          fault,
  output logic [3:0]    fault_cause,

  // M stage
  output logic          window_busy,
  output logic          m_load,
  output logic [2:0]    m_thread,
  output logic [3:0]    m_dst,
  output logic          busy,

  // W stage
  output logic          w_load,
  output logic [2:0]    w_thread,
  output logic [3:0]    w_dst,
  output logic [63:0]   w_data,

  // ingress writes
  input  logic          in_we,
  input  logic [2:0]    in_thread,
  input  logic [5:0]    in_word,
  input  logic [63:0]   in_data,

  // egress reads
  input  logic          out_re,
  input  logic [2:0]    out_thread,
  input  logic [5:0]    out_word,
  output logic [63:0]   out_data,

  // memory BIST
  input  logic          bist_sel,
  input  logic          bist_write,
  input  logic          bist_read,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data,
  output logic [5:0]    bist_error
);

  localparam int PAIRS = (THREADS + 3) / 4;

  // Compute and check the address
  logic [63:0]  address;
  logic [2:0]   size_mask;
  logic         access;
  logic         window_fit;
  logic         stack_range;
  logic         aligned;
  logic [9:0]   window_end;
  logic         span;
  logic [3:0]   offset_end;
  logic [127:0] store_shifted;
  logic [15:0]  mask_shifted;
  logic [7:0]   size_bytes;
  logic         go;

  assign address = e_base + {{48{e_offset[15]}}, e_offset};
  assign size_mask = {e_size == 2'd3, e_size[1], e_size != 2'd0};
  assign access = e_valid & (e_load | e_store);
  assign window_end = {1'b0, address[8:0]} + {7'b0, size_mask};
  assign window_fit = (address[63:9] == 55'd0) & ~window_end[9];
  assign stack_range = address[63:9] == 55'd8;
  assign aligned = (address[2:0] & size_mask) == 3'b0;
  assign fault = access & ~window_fit & ~(stack_range & aligned);
  assign fault_cause = stack_range ? 4'd2 : 4'd3;
  assign go = access & ~fault;

  // Place the store bytes
  assign offset_end = {1'b0, address[2:0]} + {1'b0, size_mask};
  assign span = offset_end[3];
  assign size_bytes = {{4{e_size == 2'd3}}, {2{e_size[1]}}, e_size != 2'd0, 1'b1};
  assign store_shifted = {64'b0, e_data} << {address[2:0], 3'b0};
  assign mask_shifted = {8'b0, size_bytes} << address[2:0];

  // Register the access for M
  logic         m_go;
  logic         m_load_q;
  logic         m_stack;
  logic [5:0]   m_word;
  logic [2:0]   m_offset;
  logic [1:0]   m_size;
  logic         m_signed;
  logic         m_span;
  logic [63:0]  m_lower;
  logic [63:0]  m_upper;
  logic [15:0]  m_mask;
  logic         clk_em_valid;
  logic         clk_em;

  jp_clock_gate u_gate_em_valid (.clk(clk_core), .enable(access | m_go | gate_open), .test_en(test_en),
                                 .gclk(clk_em_valid));

  always_ff @(posedge clk_em_valid) begin
    if (rst) begin
      m_go <= 1'b0;
    end else begin
      m_go <= go;
    end
  end

  jp_clock_gate u_gate_em (.clk(clk_core), .enable(access | gate_open), .test_en(test_en), .gclk(clk_em));

  always_ff @(posedge clk_em) begin
    m_load_q <= e_load;
    m_stack <= stack_range;
    m_thread <= e_thread;
    m_word <= address[8:3];
    m_offset <= address[2:0];
    m_size <= e_size;
    m_signed <= e_signed;
    m_dst <= e_dst;
    m_span <= span;
    m_lower <= store_shifted[63:0];
    m_upper <= store_shifted[127:64];
    m_mask <= mask_shifted;
  end

  assign m_load = m_go & m_load_q;
  assign window_busy = m_go & ~m_stack;

  function automatic logic [63:0] bit_mask(input logic [7:0] bytes);
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{bytes[i]}};
    end
  endfunction

  // Drive the packet windows
  logic [PAIRS-1:0][63:0] even_data;
  logic [PAIRS-1:0][63:0] odd_data;
  logic [PAIRS-1:0]       even_error;
  logic [PAIRS-1:0]       odd_error;
  logic                   m_window_load;
  logic                   m_window_store;
  logic [4:0]             even_word;

  assign m_window_load = m_go & m_load_q & ~m_stack;
  assign m_window_store = m_go & ~m_load_q & ~m_stack;
  assign even_word = m_word[5:1] + {4'b0, m_word[0]};

  for (genvar p = 0; p < PAIRS; p++) begin : g_window
    logic        m_here;
    logic        in_here;
    logic        out_here;
    logic        even_load;
    logic        even_store;
    logic        odd_load;
    logic        odd_store;
    logic        even_re;
    logic [6:0]  even_raddr;
    logic        even_we;
    logic [6:0]  even_waddr;
    logic [63:0] even_wdata;
    logic [63:0] even_wmask;
    logic        odd_re;
    logic [6:0]  odd_raddr;
    logic        odd_we;
    logic [6:0]  odd_waddr;
    logic [63:0] odd_wdata;
    logic [63:0] odd_wmask;

    assign m_here = m_thread[2] == 1'(p);
    assign in_here = in_we & (in_thread[2] == 1'(p));
    assign out_here = out_re & (out_thread[2] == 1'(p));
    assign even_load = m_window_load & m_here & (~m_word[0] | m_span);
    assign even_store = m_window_store & m_here & (~m_word[0] | m_span);
    assign odd_load = m_window_load & m_here & (m_word[0] | m_span);
    assign odd_store = m_window_store & m_here & (m_word[0] | m_span);

    // Loads before egress on the read ports
    assign even_re = even_load | (out_here & ~out_word[0]);
    assign even_raddr = even_load ? {m_thread[1:0], even_word} : {out_thread[1:0], out_word[5:1]};
    assign odd_re = odd_load | (out_here & out_word[0]);
    assign odd_raddr = odd_load ? {m_thread[1:0], m_word[5:1]} : {out_thread[1:0], out_word[5:1]};

    // Stores before ingress on the write ports
    assign even_we = even_store | (in_here & ~in_word[0]);
    assign even_waddr = even_store ? {m_thread[1:0], even_word} : {in_thread[1:0], in_word[5:1]};
    assign even_wdata = even_store ? (m_word[0] ? m_upper : m_lower) : in_data;
    assign even_wmask = even_store ? bit_mask(m_word[0] ? m_mask[15:8] : m_mask[7:0]) : {64{1'b1}};
    assign odd_we = odd_store | (in_here & in_word[0]);
    assign odd_waddr = odd_store ? {m_thread[1:0], m_word[5:1]} : {in_thread[1:0], in_word[5:1]};
    assign odd_wdata = odd_store ? (m_word[0] ? m_lower : m_upper) : in_data;
    assign odd_wmask = odd_store ? bit_mask(m_word[0] ? m_mask[7:0] : m_mask[15:8]) : {64{1'b1}};

    jp_window_ram u_window_even (
      .clk(clk_core), .gate_open(gate_open), .test_en(test_en),
      .re(even_re), .raddr(even_raddr), .rdata(even_data[p]),
      .we(even_we), .waddr(even_waddr), .wdata(even_wdata), .wmask(even_wmask),
      .bist_sel(bist_sel), .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr),
      .bist_data(bist_data), .bist_inject(1'b0), .bist_error(even_error[p])
    );

    jp_window_ram u_window_odd (
      .clk(clk_core), .gate_open(gate_open), .test_en(test_en),
      .re(odd_re), .raddr(odd_raddr), .rdata(odd_data[p]),
      .we(odd_we), .waddr(odd_waddr), .wdata(odd_wdata), .wmask(odd_wmask),
      .bist_sel(bist_sel), .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr),
      .bist_data(bist_data), .bist_inject(1'b0), .bist_error(odd_error[p])
    );
  end

  // Drive the stacks
  logic [THREADS-1:0][63:0] stack_data;
  logic [THREADS-1:0]       stack_error;

  for (genvar t = 0; t < THREADS; t++) begin : g_stack
    logic m_here;

    assign m_here = m_go & m_stack & (m_thread == 3'(t));

    jp_stack_ram u_stack (
      .clk(clk_core), .gate_open(gate_open), .test_en(test_en),
      .re(m_here & m_load_q), .raddr(m_word), .rdata(stack_data[t]),
      .we(m_here & ~m_load_q), .waddr(m_word), .wdata(m_lower), .wmask(bit_mask(m_mask[7:0])),
      .bist_sel(bist_sel), .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr),
      .bist_data(bist_data), .bist_inject(1'b0), .bist_error(stack_error[t])
    );
  end

  // Fold the BIST results onto the macro numbers
  always_comb begin
    bist_error = '0;
    for (int t = 0; t < THREADS; t++) begin
      bist_error[t % 4] = bist_error[t % 4] | stack_error[t];
    end
    for (int p = 0; p < PAIRS; p++) begin
      bist_error[4] = bist_error[4] | even_error[p];
      bist_error[5] = bist_error[5] | odd_error[p];
    end
  end

  // Register the load for W
  logic       w_stack;
  logic       w_odd;
  logic [2:0] w_offset;
  logic [1:0] w_size;
  logic       w_signed;
  logic       out_odd;
  logic       out_pair;
  logic       clk_mw_valid;
  logic       clk_mw;
  logic       clk_out;

  jp_clock_gate u_gate_mw_valid (.clk(clk_core), .enable(m_load | w_load | gate_open), .test_en(test_en),
                                 .gclk(clk_mw_valid));

  always_ff @(posedge clk_mw_valid) begin
    if (rst) begin
      w_load <= 1'b0;
    end else begin
      w_load <= m_load;
    end
  end

  jp_clock_gate u_gate_mw (.clk(clk_core), .enable(m_load | gate_open), .test_en(test_en), .gclk(clk_mw));

  always_ff @(posedge clk_mw) begin
    w_stack <= m_stack;
    w_odd <= m_word[0];
    w_thread <= m_thread;
    w_dst <= m_dst;
    w_offset <= m_offset;
    w_size <= m_size;
    w_signed <= m_signed;
  end

  jp_clock_gate u_gate_out (.clk(clk_core), .enable(out_re | gate_open), .test_en(test_en), .gclk(clk_out));

  always_ff @(posedge clk_out) begin
    out_odd <= out_word[0];
    out_pair <= out_thread[2];
  end

  assign busy = m_go | w_load;

  // Pad the read data to a power of two, so that no thread index reads past the end
  localparam int ThreadBits = $clog2(THREADS);
  localparam int ThreadSlots = 1 << ThreadBits;

  logic [ThreadSlots-1:0][63:0] slot_stack_data;
  logic [1:0][63:0]             slot_even_data;
  logic [1:0][63:0]             slot_odd_data;

  assign slot_stack_data = (ThreadSlots * 64)'(stack_data);
  assign slot_even_data = 128'(even_data);
  assign slot_odd_data = 128'(odd_data);

  // Align and extend the loaded data
  logic [63:0]  lower;
  logic [63:0]  upper;
  logic [127:0] joined;
  logic [63:0]  raw;
  logic         w_pair;

  assign w_pair = w_thread[2];
  assign lower = w_stack ? slot_stack_data[w_thread[ThreadBits-1:0]]
                         : (w_odd ? slot_odd_data[w_pair] : slot_even_data[w_pair]);
  assign upper = w_odd ? slot_even_data[w_pair] : slot_odd_data[w_pair];
  assign joined = {upper, lower} >> {w_offset, 3'b0};
  assign raw = joined[63:0];

  always_comb begin
    case (w_size)
      2'd0: w_data = {{56{w_signed & raw[7]}}, raw[7:0]};
      2'd1: w_data = {{48{w_signed & raw[15]}}, raw[15:0]};
      2'd2: w_data = {{32{w_signed & raw[31]}}, raw[31:0]};
      default: w_data = raw;
    endcase
  end

  assign out_data = out_odd ? slot_odd_data[out_pair] : slot_even_data[out_pair];

endmodule
