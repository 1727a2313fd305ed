`timescale 1ns/1ps

module dac_ring_root (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic [3:0]  ring_id,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [2:0]  in_op,
  output logic [15:0] in_addr,
  output logic [31:0] in_data,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [2:0]  out_op,
  input  logic [15:0] out_addr,
  input  logic [31:0] out_data
);

  localparam realtime RESET_MARGIN = 50.0;

  typedef struct {
    dac_tb_env::ring_request_t request;
    realtime taken;
    bit error_required;
  } pending_t;

  pending_t pending [$];
  pending_t entry;
  dac_tb_env::ring_request_t forwarded [$];
  dac_tb_env::ring_request_t sending;
  bit have_sending = 1'b0;
  int gap = 0;
  bit armed = 1'b0;
  bit [1:0] low_history = 2'b00;
  bit in_reset = 1'b0;
  bit over_reported = 1'b0;
  bit after_reset = 1'b0;
  string held_text;
  bit fault_open = 1'b0;
  bit [15:0] fault_address = '0;
  bit [31:0] fault_data = '0;
  bit out_held = 1'b0;
  bit [2:0] held_op = '0;
  bit [15:0] held_addr = '0;
  bit [31:0] held_data = '0;

  // core reset history, for the ERROR reason 1 windows
  realtime core_low_since = 0.0;
  realtime core_last_rise = -1.0e9;

  always @(negedge rst_n)
    core_low_since = $realtime;

  always @(posedge rst_n)
    core_last_rise = $realtime;

  initial begin
    in_valid = 1'b0;
    in_op = '0;
    in_addr = '0;
    in_data = '0;
    out_ready = 1'b1;
  end

  function automatic bit is_register(bit [11:0] offset);
    case (offset)
      12'h000, 12'h004, 12'h008, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038, 12'h040:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  function automatic bit for_node(dac_tb_env::ring_request_t request);
    return request.op <= 3'd1 && request.address[15:12] == ring_id;
  endfunction

  function automatic string packet_text(bit [2:0] op, bit [15:0] address, bit [31:0] data);
    return $sformatf("op %0d addr %04x data %08x", op, address, data);
  endfunction

  function automatic void answer(bit [2:0] op, bit [15:0] address, bit [31:0] data);
    dac_tb_env::ring_request_t request;
    bit error_allowed;
    bit good = 1'b1;
    string expected;
    if (pending.size() == 0) begin
      dac_tb_env::fail($sformatf("ring answer %s with no request outstanding", packet_text(op, address, data)));
      return;
    end
    entry = pending.pop_front();
    request = entry.request;
    error_allowed = !rst_n || core_last_rise >= entry.taken - RESET_MARGIN;
    if (op == 3'd4 && data == 32'd1) begin
      dac_tb_env::reason1_answers++;
      if (!error_allowed)
        dac_tb_env::fail($sformatf("ERROR reason 1 for %s taken at %0.3f ns, far from a core reset",
                                   packet_text(request.op, request.address, request.data), entry.taken));
      if (address != request.address)
        dac_tb_env::fail($sformatf("ERROR answer addr %04x for request addr %04x", address, request.address));
      if (request.op == 3'd0 && request.address[11:0] == 12'h040)
        dac_tb_env::fence_dropped();
      dac_tb_env::ring_answer_op[request.id] = op;
      dac_tb_env::ring_answer_data[request.id] = data;
      dac_tb_env::ring_state[request.id] = dac_tb_env::RING_ANSWERED;
      return;
    end
    if (entry.error_required)
      dac_tb_env::fail($sformatf("%s taken while the core was in reset was answered %s",
                                 packet_text(request.op, request.address, request.data),
                                 packet_text(op, address, data)));
    if (!is_register(request.address[11:0])) begin
      expected = "ERROR reason 2";
      good = op == 3'd4 && data == 32'd2 && address == request.address;
    end else if (request.op == 3'd1) begin
      expected = "READ_DATA";
      good = op == 3'd3 && address == request.address;
    end else if (request.address[11:0] == 12'h040) begin
      expected = "FENCE_DONE";
      good = op == 3'd5 && address == request.address && data == request.data;
      if (op == 3'd5)
        dac_tb_env::fence_done(data);
    end else begin
      expected = "WRITE_ACK";
      good = op == 3'd2 && address == request.address && data == 32'd0;
    end
    if (!good)
      dac_tb_env::fail($sformatf("ring request %s answered %s, expected %s",
                                 packet_text(request.op, request.address, request.data),
                                 packet_text(op, address, data), expected));
    if (good && request.commit > 0)
      dac_tb_env::commit(request.commit);
    dac_tb_env::ring_answer_op[request.id] = op;
    dac_tb_env::ring_answer_data[request.id] = data;
    dac_tb_env::ring_state[request.id] = dac_tb_env::RING_ANSWERED;
  endfunction

  function automatic void fault_word(bit [15:0] address, bit [31:0] data);
    dac_tb_env::fault_packets++;
    if (!address[11]) begin
      if (fault_open)
        dac_tb_env::fail("FAULT word 0 follows a word 0");
      if (address[8:4] != 5'd0 || data[15:8] != 8'd0)
        dac_tb_env::fail($sformatf("FAULT word 0 with addr %04x data %08x", address, data));
      fault_open = 1'b1;
      fault_address = address;
      fault_data = data;
    end else begin
      if (!fault_open) begin
        dac_tb_env::fail("FAULT word 1 without its word 0");
        return;
      end
      if (address[10:2] != 9'd0)
        dac_tb_env::fail($sformatf("FAULT word 1 with addr %04x", address));
      fault_open = 1'b0;
      dac_tb_env::fault_record(int'(fault_address[10]), fault_data[31:16], fault_address[3:0], fault_address[9],
                               {address[1:0], data}, int'(fault_data[7:0]));
    end
  endfunction

  // every packet held by the node is lost with a ring reset
  function automatic void ring_reset();
    foreach (pending[i])
      dac_tb_env::ring_state[pending[i].request.id] = dac_tb_env::RING_LOST;
    pending.delete();
    forwarded.delete();
    fault_open = 1'b0;
    out_held = 1'b0;
    dac_tb_env::fences_lost();
    dac_tb_env::ledgers_lossy();
    after_reset = 1'b1;
  endfunction

  // The block sees ring_rst_n through two flip-flops, so it is in reset at
  // an edge exactly when the port was low two edges earlier. A reset of a
  // single ring cycle counts as well.
  always @(posedge ring_clk) begin
    if (!armed) begin
      // nothing is judged before the first reset has acted
      armed = low_history[1];
      in_reset = low_history[1];
    end else if (low_history[1]) begin
      if (in_ready)
        dac_tb_env::fail("ring_in_ready high while the ring is in reset");
      if (out_valid)
        dac_tb_env::fail("ring_out_valid high while the ring is in reset");
      if (!in_reset)
        ring_reset();
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
      // packets from the node
      if (out_held && !(out_valid && out_op == held_op && out_addr == held_addr && out_data == held_data))
        dac_tb_env::fail("ring_out packet withdrawn or changed before it was taken");
      out_held = out_valid && !out_ready;
      held_op = out_op;
      held_addr = out_addr;
      held_data = out_data;
      if (out_valid && out_ready) begin
        dac_tb_env::progress();
        if (dac_tb_env::trace)
          $display("%0.3f ring_out %s", $realtime, packet_text(out_op, out_addr, out_data));
        if (forwarded.size() > 0 && out_op == forwarded[0].op && out_addr == forwarded[0].address
            && out_data == forwarded[0].data)
          void'(forwarded.pop_front());
        else if (out_addr[15:12] != ring_id || out_op <= 3'd1 || out_op == 3'd7)
          dac_tb_env::fail($sformatf("ring_out %s is not the next forwarded packet (%0d waiting)",
                                     packet_text(out_op, out_addr, out_data), forwarded.size()));
        else if (out_op == 3'd6)
          fault_word(out_addr, out_data);
        else
          answer(out_op, out_addr, out_data);
      end

      // packets to the node, and the first cycle after a reset
      if (after_reset && in_ready) begin
        after_reset = 1'b0;
        dac_tb_env::ring_first_ready = $realtime;
        dac_tb_env::ring_first_offered = in_valid;
      end
      if (in_valid && in_ready) begin
        dac_tb_env::progress();
        if (dac_tb_env::trace)
          $display("%0.3f ring_in %s", $realtime, packet_text(sending.op, sending.address, sending.data));
        if (for_node(sending)) begin
          entry.request = sending;
          entry.taken = $realtime;
          entry.error_required = !rst_n && $realtime - core_low_since > RESET_MARGIN;
          pending.push_back(entry);
          dac_tb_env::node_requests++;
          if (sending.op == 3'd0 && sending.address[11:0] == 12'h040)
            dac_tb_env::fence_taken(sending.data);
        end else begin
          forwarded.push_back(sending);
          dac_tb_env::ring_state[sending.id] = dac_tb_env::RING_ANSWERED;
        end
        have_sending = 1'b0;
        gap = $urandom_range(dac_tb_env::ring_gap_max, 0);
      end
      if (pending.size() > 6 && !over_reported) begin
        held_text = "";
        foreach (pending[i])
          held_text = {held_text, $sformatf(" %04x/%08x", pending[i].request.address, pending[i].request.data)};
        dac_tb_env::fail($sformatf("the node took a seventh request before answering one, unanswered:%s", held_text));
        over_reported = 1'b1;
      end
      if (pending.size() <= 6)
        over_reported = 1'b0;
      if (pending.size() > dac_tb_env::ring_most_pending)
        dac_tb_env::ring_most_pending = pending.size();
    end

    // next packet to offer
    if (!have_sending && gap == 0 && dac_tb_env::ring_queue.size() > 0) begin
      sending = dac_tb_env::ring_queue.pop_front();
      have_sending = 1'b1;
    end else if (gap > 0) begin
      gap--;
    end
    in_valid <= armed && have_sending;
    in_op <= have_sending ? sending.op : 3'($urandom);
    in_addr <= have_sending ? sending.address : 16'($urandom);
    in_data <= have_sending ? sending.data : 32'($urandom);
    out_ready <= armed && (low_history != 2'b00 || $urandom_range(99, 0) < dac_tb_env::ring_out_ready_percent);

    low_history = {low_history[0], !ring_rst_n};
    dac_tb_env::ring_outstanding = pending.size();
    dac_tb_env::ring_forwarding = forwarded.size();
    dac_tb_env::ring_sending = have_sending;
    dac_tb_env::fault_pair_open = fault_open;
  end

endmodule
