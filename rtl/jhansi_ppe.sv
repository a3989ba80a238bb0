// Jhansi-PPE core top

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

  // placeholder until the units are connected
  assign pkt_ready = 1'b0;
  assign egr_valid = 1'b0;
  assign egr_data = '0;
  assign egr_first = 1'b0;
  assign egr_last = 1'b0;
  assign egr_bytes = '0;
  assign map_req_valid = 1'b0;
  assign map_req_data = '0;
  assign map_rsp_ready = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = '0;
  assign scan_out = '0;
  assign tap_tdo = 1'b0;

endmodule
