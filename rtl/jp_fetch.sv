// Bundle store and fetch

module jp_fetch (
  input  logic          clk_core,
  input  logic          rst,
  input  logic          gate_open,
  input  logic          test_en,

  // T stage
  input  logic [1:0]    fetch_ce,
  input  logic [7:0]    fetch_addr,

  // F stage
  input  logic          f_pass,
  input  logic [2:0]    f_thread,
  input  logic [8:0]    f_pc,
  input  logic          f_valid,
  input  logic          d_hold,
  output logic          f_control,

  // F/D register
  output logic          d_valid,
  output logic [191:0]  d_bundle,
  output logic [2:0]    d_thread,
  output logic [8:0]    d_pc,
  output logic          d_control,
  output logic [1:0]    d_count,

  // bundle writes from the register port
  input  logic          write_pending,
  input  logic [8:0]    write_index,
  input  logic [191:0]  write_data,
  output logic          write_done,
  output logic [1:0]    bank_block,

  // memory BIST
  input  logic          bist_sel,
  input  logic          bist_write,
  input  logic          bist_read,
  input  logic [7:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_inject,
  output logic [3:0]    bist_error
);

  logic [1:0]          bank_write;
  logic [1:0]          bank_ce;
  logic [1:0][7:0]     bank_addr;
  logic [1:0][191:0]   bank_data;
  logic [191:0]        bundle;
  logic                control;
  logic [1:0]          count;

  // Write a bank unless F is being read again from it
  assign bank_block[0] = write_pending & ~write_index[8];
  assign bank_block[1] = write_pending & write_index[8];
  assign bank_write[0] = bank_block[0] & ~(d_hold & f_valid & ~f_pc[8]);
  assign bank_write[1] = bank_block[1] & ~(d_hold & f_valid & f_pc[8]);
  assign write_done = |bank_write;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b] = fetch_ce[b] | bank_write[b];
    assign bank_addr[b] = bank_write[b] ? write_index[7:0] : fetch_addr;
  end

  jp_bstore_wide u_bank0_wide (
    .clk(clk_core), .gate_open(gate_open), .test_en(test_en),
    .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr[0]), .wdata(write_data[127:0]),
    .rdata(bank_data[0][127:0]),
    .bist_sel(bist_sel), .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_inject(bist_inject), .bist_error(bist_error[0])
  );

  jp_bstore_narrow u_bank0_narrow (
    .clk(clk_core), .gate_open(gate_open), .test_en(test_en),
    .ce(bank_ce[0]), .we(bank_write[0]), .addr(bank_addr[0]), .wdata(write_data[191:128]),
    .rdata(bank_data[0][191:128]),
    .bist_sel(bist_sel), .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_inject(1'b0), .bist_error(bist_error[1])
  );

  jp_bstore_wide u_bank1_wide (
    .clk(clk_core), .gate_open(gate_open), .test_en(test_en),
    .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]), .wdata(write_data[127:0]),
    .rdata(bank_data[1][127:0]),
    .bist_sel(bist_sel), .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_inject(1'b0), .bist_error(bist_error[2])
  );

  jp_bstore_narrow u_bank1_narrow (
    .clk(clk_core), .gate_open(gate_open), .test_en(test_en),
    .ce(bank_ce[1]), .we(bank_write[1]), .addr(bank_addr[1]), .wdata(write_data[191:128]),
    .rdata(bank_data[1][191:128]),
    .bist_sel(bist_sel), .bist_write(bist_write), .bist_read(bist_read), .bist_addr(bist_addr),
    .bist_data(bist_data), .bist_inject(1'b0), .bist_error(bist_error[3])
  );

  // Predecode the arriving bundle
  assign bundle = f_pc[8] ? bank_data[1] : bank_data[0];

  jp_predecode u_predecode (.bundle(bundle), .control(control), .count(count));

  assign f_control = control;

  // Advance the F/D valid bit
  logic clk_fd_valid;
  logic clk_fd;

  jp_clock_gate u_gate_fd_valid (.clk(clk_core), .enable(((f_valid | d_valid) & ~d_hold) | gate_open),
                                 .test_en(test_en), .gclk(clk_fd_valid));

  always_ff @(posedge clk_fd_valid) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else if (!d_hold) begin
      d_valid <= f_pass;
    end
  end

  // Capture F into the F/D register when its bundle goes on to D
  jp_clock_gate u_gate_fd (.clk(clk_core), .enable((f_pass & ~d_hold) | gate_open), .test_en(test_en),
                           .gclk(clk_fd));

  always_ff @(posedge clk_fd) begin
    d_bundle <= bundle;
    d_thread <= f_thread;
    d_pc <= f_pc;
    d_control <= control;
    d_count <= count;
  end

endmodule
