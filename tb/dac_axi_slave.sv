`timescale 1ns/1ps

module dac_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [45:0]  araddr,
  input  logic [3:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    bit [127:0] data;
    bit [1:0] response;
    bit [3:0] id;
    bit last;
  } beat_t;

  beat_t beats [$];
  beat_t beat;
  bit busy = 1'b0;
  bit rready_reported = 1'b0;
  int wait_cycles = 0;
  bit held = 1'b0;
  bit [45:0] held_address = '0;
  bit [7:0] held_length = '0;
  bit [2:0] held_size = '0;
  bit armed = 1'b0;
  int reset_edges = 0;
  dac_ref_model::dac_tables now;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  function automatic bit [63:0] noise();
    return {32'($urandom), 32'($urandom)};
  endfunction

  // one beat, with an error of a random kind when the read fails
  function automatic beat_t make_beat(bit [127:0] data, bit failed, bit last);
    beat_t made;
    made.data = data;
    made.response = 2'b00;
    made.id = 4'h0;
    made.last = last;
    if (failed) begin
      case ($urandom_range(2, 0))
        0: made.response = 2'b10;
        1: made.response = 2'b11;
        default: begin
          made.id = 4'($urandom_range(15, 1));
          made.response = 2'($urandom_range(1, 0));
        end
      endcase
    end else if ($urandom_range(99, 0) < dac_tb_env::axi_exokay_percent) begin
      made.response = 2'b01;
    end
    return made;
  endfunction

  function automatic void start_read(bit [45:0] address, bit [7:0] length, bit [2:0] size);
    bit [63:0] word;
    bit [45:0] line;
    now = dac_tb_env::tables();
    dac_tb_env::axi_reads++;
    if (dac_tb_env::axi_logging) begin
      dac_tb_env::axi_log_address.push_back(address);
      dac_tb_env::axi_log_length.push_back(length);
    end
    if (arid != 4'h0 || arburst != 2'b01 || arcache != 4'b0011 || arprot != 3'b001)
      dac_tb_env::fail($sformatf("AXI read %012x with arid %0d arburst %0d arcache %04b arprot %03b",
                                 address, arid, arburst, arcache, arprot));
    if (length == 8'd0 && size == 3'd3) begin
      if (address[2:0] != 3'b000)
        dac_tb_env::fail($sformatf("AXI 8-byte read at unaligned %012x", address));
      word = now.peek(address);
      if (now.failing(address))
        dac_tb_env::axi_error_reads++;
      beats.push_back(make_beat(address[3] ? {word, noise()} : {noise(), word}, now.failing(address), 1'b1));
    end else if (length == 8'd1 && size == 3'd4) begin
      if (address[4:0] != 5'b00000)
        dac_tb_env::fail($sformatf("AXI range-line read at unaligned %012x", address));
      line = {address[45:5], 5'b00000};
      if (now.line_failing(line))
        dac_tb_env::axi_error_reads++;
      beats.push_back(make_beat({now.peek(line + 46'd8), now.peek(line)},
                                now.failing(line) || now.failing(line + 46'd8), 1'b0));
      beats.push_back(make_beat({now.peek(line + 46'd24), now.peek(line + 46'd16)},
                                now.failing(line + 46'd16) || now.failing(line + 46'd24), 1'b1));
    end else begin
      dac_tb_env::fail($sformatf("AXI read %012x with arlen %0d arsize %0d", address, length, size));
      for (int i = 0; i <= int'(length); i++)
        beats.push_back(make_beat({noise(), noise()}, 1'b0, i == int'(length)));
    end
    wait_cycles = $urandom_range(dac_tb_env::axi_latency_max, dac_tb_env::axi_latency_min);
  endfunction

  // The fabric shares rst_n and leaves reset at the first edge that sees it
  // high. AXI wants arvalid low all through the reset. Only the first edge is
  // excused, because the block's outputs are flip-flops that can see the
  // reset one edge later at the earliest, and the power-up reset is not
  // judged, because the block starts from unknown values.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (armed && arvalid && reset_edges > 0)
        dac_tb_env::fail($sformatf("AXI read %012x offered at edge %0d of the fabric's reset", araddr,
                                   reset_edges + 1));
      reset_edges++;
      beats.delete();
      busy = 1'b0;
      held = 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      if (reset_edges > 0 && arvalid)
        dac_tb_env::fail($sformatf("AXI read %012x offered at the first edge after a %0d-edge reset of the fabric",
                                   araddr, reset_edges));
      armed = 1'b1;
      reset_edges = 0;

      // address channel
      if (held && !(arvalid && araddr == held_address && arlen == held_length && arsize == held_size))
        dac_tb_env::fail($sformatf("AXI read %012x withdrawn or changed before it was taken", held_address));
      held = arvalid && !arready;
      held_address = araddr;
      held_length = arlen;
      held_size = arsize;
      if (busy && arvalid)
        dac_tb_env::fail($sformatf("AXI read %012x issued before the last beat of the previous read", araddr));
      if (busy && !rready && !rready_reported) begin
        dac_tb_env::fail("axi_rready low while a read is outstanding");
        rready_reported = 1'b1;
      end

      // data channel
      if (rvalid && rready) begin
        void'(beats.pop_front());
        if (rlast)
          busy = 1'b0;
        wait_cycles = $urandom_range(dac_tb_env::axi_gap_max, 0);
      end
      if (arvalid && arready && !busy) begin
        busy = 1'b1;
        rready_reported = 1'b0;
        start_read(araddr, arlen, arsize);
      end

      if (rvalid && !rready) begin
        // hold the beat
      end else if (beats.size() > 0 && wait_cycles == 0) begin
        beat = beats[0];
        rvalid <= 1'b1;
        rdata <= beat.data;
        rresp <= beat.response;
        rid <= beat.id;
        rlast <= beat.last;
      end else begin
        if (wait_cycles > 0)
          wait_cycles--;
        rvalid <= 1'b0;
        rdata <= {noise(), noise()};
        rresp <= 2'($urandom);
        rid <= 4'($urandom);
        rlast <= 1'($urandom);
      end
      arready <= !busy && $urandom_range(99, 0) < dac_tb_env::axi_arready_percent;
    end
  end

endmodule
