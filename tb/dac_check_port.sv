`timescale 1ns/1ps

module dac_check_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  port,
  input  longint      cycle,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [15:0] req_rid,
  output logic [45:0] req_addr,
  output logic [12:0] req_len,
  output logic        req_write,
  output logic [7:0]  req_tag,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [7:0]  rsp_tag,
  input  logic        rsp_allow,
  input  logic [3:0]  rsp_fault
);

  dac_tb_env::check_request_t request;
  int index;
  int gap = 0;
  int ready_low = 0;
  bit held = 1'b0;
  bit [7:0] held_tag = '0;
  bit held_allow = 1'b0;
  bit [3:0] held_fault = '0;
  bit waiting = 1'b0;
  bit [2:0] reset_history = 3'b000;
  bit armed = 1'b0;

  initial begin
    req_valid = 1'b0;
    req_rid = '0;
    req_addr = '0;
    req_len = '0;
    req_write = 1'b0;
    req_tag = '0;
    rsp_ready = 1'b0;
  end

  function automatic bit [7:0] free_tag();
    bit [7:0] tag = 8'($urandom);
    for (int i = 0; i < 256; i++) begin
      if (!dac_tb_env::tag_busy(index, tag))
        return tag;
      tag = tag + 8'd1;
    end
    return tag;
  endfunction

  function automatic void take_answer();
    if (held && reset_history == 3'b000
        && !(rsp_valid && rsp_tag == held_tag && rsp_allow == held_allow && rsp_fault == held_fault))
      dac_tb_env::fail($sformatf("port %0d dropped or changed an answer before it was taken", index));
    held = rsp_valid && !rsp_ready;
    held_tag = rsp_tag;
    held_allow = rsp_allow;
    held_fault = rsp_fault;
    if (rsp_valid && rsp_ready)
      dac_tb_env::check_answered(index, rsp_tag, rsp_allow, rsp_fault, cycle);
  endfunction

  function automatic void drive_request();
    if (req_valid && req_ready) begin
      dac_tb_env::check_accepted(index, req_tag, req_rid, req_addr, req_len, req_write, request.hit, cycle);
      req_valid <= 1'b0;
      waiting = 1'b0;
    end
    if (req_valid && !req_ready)
      return;
    if (!waiting && dac_tb_env::pop_request(index, request)) begin
      waiting = 1'b1;
      gap = request.gap;
      if (dac_tb_env::valid_gap_max[index] > 0)
        gap += $urandom_range(dac_tb_env::valid_gap_max[index], 0);
    end
    if (waiting && gap == 0) begin
      req_valid <= 1'b1;
      req_rid <= request.rid;
      req_addr <= request.address;
      req_len <= request.length;
      req_write <= request.write;
      req_tag <= free_tag();
    end else begin
      if (gap > 0)
        gap--;
      req_valid <= 1'b0;
      req_rid <= 16'($urandom);
      req_addr <= {14'($urandom), 32'($urandom)};
      req_len <= 13'($urandom);
      req_write <= 1'($urandom);
      req_tag <= 8'($urandom);
    end
  endfunction

  function automatic void drive_ready();
    if (ready_low > 0) begin
      ready_low--;
      rsp_ready <= 1'b0;
    end else if ($urandom_range(99, 0) < dac_tb_env::rsp_ready_percent[index]) begin
      rsp_ready <= 1'b1;
    end else begin
      rsp_ready <= 1'b0;
      if (dac_tb_env::rsp_ready_burst[index] > 0)
        ready_low = $urandom_range(dac_tb_env::rsp_ready_burst[index], 1);
    end
  endfunction

  // Nothing is judged before the first reset has acted. A core reset may
  // drop an answer that is on the port.
  always @(posedge clk) begin
    index = int'(port);
    reset_history = {reset_history[1:0], !rst_n};
    if (!armed) begin
      armed = reset_history[1:0] == 2'b11;
      req_valid <= 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      take_answer();
      drive_request();
      drive_ready();
    end
    dac_tb_env::port_busy[index] = waiting || req_valid;
  end

endmodule
