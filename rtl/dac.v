module dac #(
  parameter MISS_QUEUE_DEPTH = 20,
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

  wire         core_rst_n;
  wire         core_rst_n_early;
  wire         ring_reset_n;

  wire         cfg_enable;
  wire [45:12] dt_base;
  wire         dt_base_write;
  wire         l0_write_valid;
  wire         l0_write_ready;
  wire [4:0]   l0_write_index;
  wire [45:0]  l0_write_data;
  wire         cmd_valid;
  wire         cmd_ready;
  wire [1:0]   cmd_op;
  wire [31:0]  cmd_data;
  wire         cmd_done;
  wire         sweep_done;

  wire         hold;
  wire         quiet0;
  wire         quiet1;
  wire         epoch;
  wire [1:0]   epoch_empty0;
  wire [1:0]   epoch_empty1;

  wire         fill_request;
  wire         fill_grant;
  wire         walker_fill_valid;
  wire         walker_fill_read;
  wire [7:0]   walker_fill_index;
  wire [8:0]   walker_fill_we;
  wire [63:0]  walker_fill_data;
  wire         fence_fill_valid;
  wire         fence_fill_read;
  wire [7:0]   fence_fill_index;
  wire [8:0]   fence_fill_we;
  wire [63:0]  fence_fill_data;
  wire         fill_valid;
  wire         fill_read;
  wire [7:0]   fill_index;
  wire [8:0]   fill_we;
  wire [63:0]  fill_data;
  wire [46:0]  tag_readback;

  wire         inv_event;
  wire         inv_all;
  wire         inv_context;
  wire         inv_granule;
  wire [7:0]   inv_index;

  wire         miss0_valid;
  wire         miss0_ready;
  wire [15:0]  miss0_rid;
  wire [33:0]  miss0_page;
  wire         miss0_write;
  wire [7:0]   miss0_tag;
  wire         miss0_epoch;
  wire         miss1_valid;
  wire         miss1_ready;
  wire [15:0]  miss1_rid;
  wire [33:0]  miss1_page;
  wire         miss1_write;
  wire [7:0]   miss1_tag;
  wire         miss1_epoch;

  wire         walk0_valid;
  wire         walk0_ready;
  wire [7:0]   walk0_tag;
  wire         walk0_allow;
  wire [3:0]   walk0_fault;
  wire         walk0_epoch;
  wire [15:0]  walk0_rid;
  wire [33:0]  walk0_page;
  wire         walk0_write;
  wire         walk1_valid;
  wire         walk1_ready;
  wire [7:0]   walk1_tag;
  wire         walk1_allow;
  wire [3:0]   walk1_fault;
  wire         walk1_epoch;
  wire [15:0]  walk1_rid;
  wire [33:0]  walk1_page;
  wire         walk1_write;

  wire         fault0_valid;
  wire         fault0_ready;
  wire [63:0]  fault0_record;
  wire         fault1_valid;
  wire         fault1_ready;
  wire [63:0]  fault1_record;

  // resets
  dac_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n)
  );

  dac_reset_sample u_core_reset_sample (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_rst_n_early)
  );

  dac_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n)
  );

  // fill bus, each half all zero while its owner is idle
  assign fill_valid = walker_fill_valid | fence_fill_valid;
  assign fill_read = walker_fill_read | fence_fill_read;
  assign fill_index = walker_fill_index | fence_fill_index;
  assign fill_we = walker_fill_we | fence_fill_we;
  assign fill_data = walker_fill_data | fence_fill_data;

  // check pipes
  dac_pipe #(
    .PIPE             (0),
    .MISS_QUEUE_DEPTH (MISS_QUEUE_DEPTH)
  ) u_pipe0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (check0_req_valid),
    .req_ready    (check0_req_ready),
    .req_rid      (check0_req_rid),
    .req_addr     (check0_req_addr),
    .req_len      (check0_req_len),
    .req_write    (check0_req_write),
    .req_tag      (check0_req_tag),
    .rsp_valid    (check0_rsp_valid),
    .rsp_ready    (check0_rsp_ready),
    .rsp_tag      (check0_rsp_tag),
    .rsp_allow    (check0_rsp_allow),
    .rsp_fault    (check0_rsp_fault),
    .cfg_enable   (cfg_enable),
    .hold         (hold),
    .quiet        (quiet0),
    .fill_valid   (fill_valid),
    .fill_read    (fill_read),
    .fill_index   (fill_index),
    .fill_we      (fill_we),
    .fill_data    (fill_data),
    .tag_readback (tag_readback),
    .miss_valid   (miss0_valid),
    .miss_ready   (miss0_ready),
    .miss_rid     (miss0_rid),
    .miss_page    (miss0_page),
    .miss_write   (miss0_write),
    .miss_tag     (miss0_tag),
    .miss_epoch   (miss0_epoch),
    .walk_valid   (walk0_valid),
    .walk_ready   (walk0_ready),
    .walk_tag     (walk0_tag),
    .walk_allow   (walk0_allow),
    .walk_fault   (walk0_fault),
    .walk_epoch   (walk0_epoch),
    .walk_rid     (walk0_rid),
    .walk_page    (walk0_page),
    .walk_write   (walk0_write),
    .epoch        (epoch),
    .epoch_empty  (epoch_empty0),
    .fault_valid  (fault0_valid),
    .fault_ready  (fault0_ready),
    .fault_record (fault0_record)
  );

  // pipe 1 tag word is not read back, both copies being equal
  dac_pipe #(
    .PIPE             (1),
    .MISS_QUEUE_DEPTH (MISS_QUEUE_DEPTH)
  ) u_pipe1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (check1_req_valid),
    .req_ready    (check1_req_ready),
    .req_rid      (check1_req_rid),
    .req_addr     (check1_req_addr),
    .req_len      (check1_req_len),
    .req_write    (check1_req_write),
    .req_tag      (check1_req_tag),
    .rsp_valid    (check1_rsp_valid),
    .rsp_ready    (check1_rsp_ready),
    .rsp_tag      (check1_rsp_tag),
    .rsp_allow    (check1_rsp_allow),
    .rsp_fault    (check1_rsp_fault),
    .cfg_enable   (cfg_enable),
    .hold         (hold),
    .quiet        (quiet1),
    .fill_valid   (fill_valid),
    .fill_read    (fill_read),
    .fill_index   (fill_index),
    .fill_we      (fill_we),
    .fill_data    (fill_data),
    .tag_readback (),
    .miss_valid   (miss1_valid),
    .miss_ready   (miss1_ready),
    .miss_rid     (miss1_rid),
    .miss_page    (miss1_page),
    .miss_write   (miss1_write),
    .miss_tag     (miss1_tag),
    .miss_epoch   (miss1_epoch),
    .walk_valid   (walk1_valid),
    .walk_ready   (walk1_ready),
    .walk_tag     (walk1_tag),
    .walk_allow   (walk1_allow),
    .walk_fault   (walk1_fault),
    .walk_epoch   (walk1_epoch),
    .walk_rid     (walk1_rid),
    .walk_page    (walk1_page),
    .walk_write   (walk1_write),
    .epoch        (epoch),
    .epoch_empty  (epoch_empty1),
    .fault_valid  (fault1_valid),
    .fault_ready  (fault1_ready),
    .fault_record (fault1_record)
  );

  // walker
  dac_walker u_walker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_n_early    (core_rst_n_early),
    .dt_base        (dt_base),
    .dt_base_write  (dt_base_write),
    .l0_write_valid (l0_write_valid),
    .l0_write_ready (l0_write_ready),
    .l0_write_index (l0_write_index),
    .l0_write_data  (l0_write_data),
    .miss0_valid    (miss0_valid),
    .miss0_ready    (miss0_ready),
    .miss0_rid      (miss0_rid),
    .miss0_page     (miss0_page),
    .miss0_write    (miss0_write),
    .miss0_tag      (miss0_tag),
    .miss0_epoch    (miss0_epoch),
    .miss1_valid    (miss1_valid),
    .miss1_ready    (miss1_ready),
    .miss1_rid      (miss1_rid),
    .miss1_page     (miss1_page),
    .miss1_write    (miss1_write),
    .miss1_tag      (miss1_tag),
    .miss1_epoch    (miss1_epoch),
    .walk0_valid    (walk0_valid),
    .walk0_ready    (walk0_ready),
    .walk0_tag      (walk0_tag),
    .walk0_allow    (walk0_allow),
    .walk0_fault    (walk0_fault),
    .walk0_epoch    (walk0_epoch),
    .walk0_rid      (walk0_rid),
    .walk0_page     (walk0_page),
    .walk0_write    (walk0_write),
    .walk1_valid    (walk1_valid),
    .walk1_ready    (walk1_ready),
    .walk1_tag      (walk1_tag),
    .walk1_allow    (walk1_allow),
    .walk1_fault    (walk1_fault),
    .walk1_epoch    (walk1_epoch),
    .walk1_rid      (walk1_rid),
    .walk1_page     (walk1_page),
    .walk1_write    (walk1_write),
    .fill_request   (fill_request),
    .fill_grant     (fill_grant),
    .fill_valid     (walker_fill_valid),
    .fill_read      (walker_fill_read),
    .fill_index     (walker_fill_index),
    .fill_we        (walker_fill_we),
    .fill_data      (walker_fill_data),
    .tag_readback   (tag_readback),
    .inv_event      (inv_event),
    .inv_all        (inv_all),
    .inv_context    (inv_context),
    .inv_granule    (inv_granule),
    .inv_index      (inv_index),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  // fence and invalidate
  dac_fence u_fence (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_data     (cmd_data),
    .cmd_done     (cmd_done),
    .hold         (hold),
    .quiet0       (quiet0),
    .quiet1       (quiet1),
    .sweep_done   (sweep_done),
    .fill_request (fill_request),
    .fill_grant   (fill_grant),
    .fill_valid   (fence_fill_valid),
    .fill_read    (fence_fill_read),
    .fill_index   (fence_fill_index),
    .fill_we      (fence_fill_we),
    .fill_data    (fence_fill_data),
    .inv_event    (inv_event),
    .inv_all      (inv_all),
    .inv_context  (inv_context),
    .inv_granule  (inv_granule),
    .inv_index    (inv_index),
    .epoch        (epoch),
    .epoch_empty0 (epoch_empty0),
    .epoch_empty1 (epoch_empty1)
  );

  // ring node
  dac_ring_node u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_op     (ring_in_op),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_op    (ring_out_op),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_enable     (cfg_enable),
    .dt_base        (dt_base),
    .dt_base_write  (dt_base_write),
    .l0_write_valid (l0_write_valid),
    .l0_write_ready (l0_write_ready),
    .l0_write_index (l0_write_index),
    .l0_write_data  (l0_write_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_data       (cmd_data),
    .cmd_done       (cmd_done),
    .sweep_done     (sweep_done),
    .fault0_valid   (fault0_valid),
    .fault0_ready   (fault0_ready),
    .fault0_record  (fault0_record),
    .fault1_valid   (fault1_valid),
    .fault1_ready   (fault1_ready),
    .fault1_record  (fault1_record)
  );

  // chains are stitched after synthesis
  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
