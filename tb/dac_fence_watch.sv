`timescale 1ns/1ps

// The bench with an assertion on the fence unit inside the block. It reads
// signals of the design, which a netlist run cannot, so it wraps the bench
// instead of being part of it and is run by make model-watch.
module dac_fence_watch;

  dac_tb bench ();

  wire       clk = bench.clk;
  wire       core_rst_n = bench.dut.u_fence.rst_n;
  wire       flip = bench.dut.u_fence.command_take & (bench.dut.u_fence.cmd_op == 2'd3);
  wire       complete = bench.dut.u_fence.fence_finish;
  wire [1:0] accept = {bench.check1_req_valid & bench.check1_req_ready, bench.check0_req_valid & bench.check0_req_ready};
  wire [1:0] answer = {bench.check1_rsp_valid & bench.check1_rsp_ready, bench.check0_rsp_valid & bench.check0_rsp_ready};
  wire [7:0] accept_tag [2] = '{bench.check0_req_tag, bench.check1_req_tag};
  wire [7:0] answer_tag [2] = '{bench.check0_rsp_tag, bench.check1_rsp_tag};

  // checks by port and tag: unanswered, accepted at or before the flip edge
  // of the fence in progress, and accepted at that edge
  bit open [2][256];
  bit older [2][256];
  bit at_flip [2][256];
  bit nothing [2][256];
  longint flips = 0;
  longint completions = 0;
  longint flip_fences = 0;
  longint flip_checks = 0;
  longint flip_waits = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      open = nothing;
      older = nothing;
      at_flip = nothing;
    end else begin
      // an answer taken at the completing edge counts as answered
      for (int port = 0; port < 2; port++)
        if (answer[port]) begin
          if (at_flip[port][answer_tag[port]])
            flip_waits++;
          open[port][answer_tag[port]] = 1'b0;
          older[port][answer_tag[port]] = 1'b0;
          at_flip[port][answer_tag[port]] = 1'b0;
        end
      for (int port = 0; port < 2; port++)
        if (accept[port])
          open[port][accept_tag[port]] = 1'b1;

      // a check accepted at the flip edge belongs to the old epoch
      if (flip) begin
        flips++;
        older = open;
        at_flip = nothing;
        for (int port = 0; port < 2; port++)
          if (accept[port]) begin
            at_flip[port][accept_tag[port]] = 1'b1;
            flip_checks++;
          end
        flip_fences += accept != 2'b00;
      end

      if (complete) begin
        completions++;
        for (int port = 0; port < 2; port++)
          for (int tag = 0; tag < 256; tag++)
            if (older[port][tag])
              dac_tb_env::fail($sformatf("fence watch: the fence unit completes while port %0d tag %02x, accepted at or before its flip edge, is unanswered%s",
                                         port, tag, at_flip[port][tag] ? " (accepted at that edge)" : ""));
        older = nothing;
        at_flip = nothing;
      end
    end
  end

  // the fences run must meet an accept at the flip edge
  final begin
    $display("fence watch: %0d flips, %0d completions, %0d fences with %0d checks accepted at the flip edge, %0d of them answered before completion",
             flips, completions, flip_fences, flip_checks, flip_waits);
    if (bench.test_name == "fences" && flip_fences == 0)
      $display("ERROR fence watch: no check was accepted at a flip edge");
  end

endmodule
