module dac #(
  parameter MISS_QUEUE_DEPTH = 16,
  parameter SCAN_CHAINS = 16
) (
  input  wire                   clk,
  input  wire                   ring_clk,
  input  wire                   rst_n,
  input  wire                   ring_rst_n,

  // check port 0
  input  wire                   check0_req_valid,
  output wire                   check0_req_ready,
  input  wire [15:0]            check0_req_rid,
  input  wire [45:0]            check0_req_addr,
  input  wire [12:0]            check0_req_len,
  input  wire                   check0_req_write,
  input  wire [7:0]             check0_req_tag,
  output wire                   check0_rsp_valid,
  input  wire                   check0_rsp_ready,
  output wire [7:0]             check0_rsp_tag,
  output wire                   check0_rsp_allow,
  output wire [3:0]             check0_rsp_fault,

  // check port 1
  input  wire                   check1_req_valid,
  output wire                   check1_req_ready,
  input  wire [15:0]            check1_req_rid,
  input  wire [45:0]            check1_req_addr,
  input  wire [12:0]            check1_req_len,
  input  wire                   check1_req_write,
  input  wire [7:0]             check1_req_tag,
  output wire                   check1_rsp_valid,
  input  wire                   check1_rsp_ready,
  output wire [7:0]             check1_rsp_tag,
  output wire                   check1_rsp_allow,
  output wire [3:0]             check1_rsp_fault,

  // axi read master
  output wire                   axi_arvalid,
  input  wire                   axi_arready,
  output wire [45:0]            axi_araddr,
  output wire [3:0]             axi_arid,
  output wire [7:0]             axi_arlen,
  output wire [2:0]             axi_arsize,
  output wire [1:0]             axi_arburst,
  output wire [3:0]             axi_arcache,
  output wire [2:0]             axi_arprot,
  input  wire                   axi_rvalid,
  output wire                   axi_rready,
  input  wire [3:0]             axi_rid,
  input  wire [127:0]           axi_rdata,
  input  wire [1:0]             axi_rresp,
  input  wire                   axi_rlast,

  // register ring
  input  wire                   ring_in_valid,
  output wire                   ring_in_ready,
  input  wire [2:0]             ring_in_op,
  input  wire [15:0]            ring_in_addr,
  input  wire [31:0]            ring_in_data,
  output wire                   ring_out_valid,
  input  wire                   ring_out_ready,
  output wire [2:0]             ring_out_op,
  output wire [15:0]            ring_out_addr,
  output wire [31:0]            ring_out_data,
  input  wire [3:0]             ring_id,

  // test
  input  wire                   scan_en,
  input  wire                   test_mode,
  input  wire [SCAN_CHAINS-1:0] scan_in,
  output wire [SCAN_CHAINS-1:0] scan_out
);

endmodule
