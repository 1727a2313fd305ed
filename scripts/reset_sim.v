`timescale 1ns/1ps
module dac_reset_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real RING_CLK_HALF_NS = 2.5;
  localparam real RESET_NS = 30.3;
  localparam integer CLEAR_LIMIT_CYCLES = 2000;
  localparam integer AFTER_CLEAR_CYCLES = 200;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  wire check0_req_ready;
  wire check0_rsp_valid;
  wire check1_req_ready;
  wire check1_rsp_valid;
  wire axi_arvalid;
  wire axi_rready;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [15:0] scan_out;

  reg core_checked = 1'b0;
  reg ring_checked = 1'b0;
  integer errors = 0;
  integer cycles = 0;

  dac u_dac (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .check0_req_valid (1'b0),
    .check0_req_ready (check0_req_ready),
    .check0_req_rid   (16'd0),
    .check0_req_addr  (46'd0),
    .check0_req_len   (13'd0),
    .check0_req_write (1'b0),
    .check0_req_tag   (8'd0),
    .check0_rsp_valid (check0_rsp_valid),
    .check0_rsp_ready (1'b0),
    .check0_rsp_tag   (),
    .check0_rsp_allow (),
    .check0_rsp_fault (),
    .check1_req_valid (1'b0),
    .check1_req_ready (check1_req_ready),
    .check1_req_rid   (16'd0),
    .check1_req_addr  (46'd0),
    .check1_req_len   (13'd0),
    .check1_req_write (1'b0),
    .check1_req_tag   (8'd0),
    .check1_rsp_valid (check1_rsp_valid),
    .check1_rsp_ready (1'b0),
    .check1_rsp_tag   (),
    .check1_rsp_allow (),
    .check1_rsp_fault (),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b0),
    .axi_araddr       (),
    .axi_arid         (),
    .axi_arlen        (),
    .axi_arsize       (),
    .axi_arburst      (),
    .axi_arcache      (),
    .axi_arprot       (),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rid          (4'd0),
    .axi_rdata        (128'd0),
    .axi_rresp        (2'd0),
    .axi_rlast        (1'b0),
    .ring_in_valid    (1'b0),
    .ring_in_ready    (ring_in_ready),
    .ring_in_op       (3'd0),
    .ring_in_addr     (16'd0),
    .ring_in_data     (32'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (1'b0),
    .ring_out_op      (),
    .ring_out_addr    (),
    .ring_out_data    (),
    .ring_id          (4'd0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // clocks run through reset
  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_CLK_HALF_NS) ring_clk = ~ring_clk;

  // control outputs by domain
  wire [5:0] core_controls = {check0_req_ready, check0_rsp_valid, check1_req_ready, check1_rsp_valid,
                              axi_arvalid, axi_rready};
  wire [1:0] ring_controls = {ring_in_ready, ring_out_valid};

  always @(core_controls or scan_out or core_checked) begin
    if (core_checked && ^{core_controls, scan_out} === 1'bx) begin
      if (errors < 5)
        $display("%0t ps: core controls %b (req_ready0 rsp_valid0 req_ready1 rsp_valid1 arvalid rready), scan_out %b",
                 $time, core_controls, scan_out);
      errors = errors + 1;
    end
  end

  always @(ring_controls or ring_checked) begin
    if (ring_checked && ^ring_controls === 1'bx) begin
      if (errors < 5)
        $display("%0t ps: ring controls %b (in_ready out_valid)", $time, ring_controls);
      errors = errors + 1;
    end
  end

  // checks start once the two synchronizer stages have passed the reset
  initial begin
    repeat (2) @(posedge clk);
    #0.1 core_checked = 1'b1;
  end

  initial begin
    repeat (2) @(posedge ring_clk);
    #0.1 ring_checked = 1'b1;
  end

  // both resets released together, then the cache clear runs
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    while (!(check0_req_ready === 1'b1 && check1_req_ready === 1'b1) && cycles < CLEAR_LIMIT_CYCLES) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (cycles >= CLEAR_LIMIT_CYCLES) begin
      $display("RESET SIM FAIL: req_ready still low %0d cycles after release", cycles);
      $finish;
    end
    $display("cache clear ended %0d clk cycles after release", cycles);

    repeat (AFTER_CLEAR_CYCLES) @(posedge clk);
    if (errors == 0)
      $display("RESET SIM PASS: no control output unknown after reset, through the clear and %0d cycles on",
               AFTER_CLEAR_CYCLES);
    else
      $display("RESET SIM FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
