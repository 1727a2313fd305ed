module dac_ring_node (
  // ring side
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  output wire        ring_in_ready,
  input  wire [2:0]  ring_in_op,
  input  wire [15:0] ring_in_addr,
  input  wire [31:0] ring_in_data,
  output wire        ring_out_valid,
  input  wire        ring_out_ready,
  output wire [2:0]  ring_out_op,
  output wire [15:0] ring_out_addr,
  output wire [31:0] ring_out_data,
  input  wire [3:0]  ring_id,

  // core side
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  output wire        cfg_enable,
  output wire [45:12] dt_base,
  output wire        dt_base_write,

  output wire        l0_write_valid,
  input  wire        l0_write_ready,
  output wire [4:0]  l0_write_index,
  output wire [45:0] l0_write_data,

  output wire        cmd_valid,
  input  wire        cmd_ready,
  output wire [1:0]  cmd_op,
  output wire [31:0] cmd_data,
  input  wire        cmd_done,
  input  wire        sweep_done,

  input  wire        fault0_valid,
  output wire        fault0_ready,
  input  wire [63:0] fault0_record,
  input  wire        fault1_valid,
  output wire        fault1_ready,
  input  wire [63:0] fault1_record
);

  localparam [2:0] OP_WRITE      = 3'd0;
  localparam [2:0] OP_READ       = 3'd1;
  localparam [2:0] OP_WRITE_ACK  = 3'd2;
  localparam [2:0] OP_READ_DATA  = 3'd3;
  localparam [2:0] OP_ERROR      = 3'd4;
  localparam [2:0] OP_FENCE_DONE = 3'd5;
  localparam [2:0] OP_FAULT      = 3'd6;

  localparam [31:0] ERROR_IN_RESET    = 32'd1;
  localparam [31:0] ERROR_NO_REGISTER = 32'd2;
  localparam [31:0] ID_VALUE          = 32'h0DAC0001;

  localparam [2:0] STATE_IDLE    = 3'd0;
  localparam [2:0] STATE_DECODE  = 3'd1;
  localparam [2:0] STATE_LEVEL0  = 3'd2;
  localparam [2:0] STATE_COMMAND = 3'd3;
  localparam [2:0] STATE_WAIT    = 3'd4;
  localparam [2:0] STATE_ANSWER  = 3'd5;

  localparam REQUEST_WIDTH = 45;
  localparam ANSWER_WIDTH  = 65;

  // reset handshake
  // a reset raises its domain's flag until the other domain has echoed it for
  // seven cycles. a side clears its crossing pointers only while the other
  // side is known to hold, so no side sees a pointer jump that it still uses.
  reg        core_reset_flag;
  reg  [2:0] core_flag_age;
  wire       core_reset_on_ring;
  wire       core_reset_echo;
  wire       core_side_hold;
  wire       core_side_clear;

  reg        ring_reset_flag;
  reg  [2:0] ring_flag_age;
  wire       ring_reset_on_core;
  wire       ring_reset_echo;
  wire       ring_side_hold;
  wire       ring_side_clear;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_flag_age == 3'd7) begin
      core_reset_flag <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !core_reset_flag || !core_reset_echo) begin
      core_flag_age <= 3'd0;
    end else if (core_flag_age != 3'd7) begin
      core_flag_age <= core_flag_age + 3'd1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_flag <= 1'b1;
    end else if (ring_flag_age == 3'd7) begin
      ring_reset_flag <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_reset_flag || !ring_reset_echo) begin
      ring_flag_age <= 3'd0;
    end else if (ring_flag_age != 3'd7) begin
      ring_flag_age <= ring_flag_age + 3'd1;
    end
  end

  dac_sync u_core_flag_sync (
    .clk      (ring_clk),
    .data_in  (core_reset_flag),
    .data_out (core_reset_on_ring)
  );

  dac_sync u_core_echo_sync (
    .clk      (clk),
    .data_in  (core_reset_on_ring),
    .data_out (core_reset_echo)
  );

  dac_sync u_ring_flag_sync (
    .clk      (clk),
    .data_in  (ring_reset_flag),
    .data_out (ring_reset_on_core)
  );

  dac_sync u_ring_echo_sync (
    .clk      (ring_clk),
    .data_in  (ring_reset_on_core),
    .data_out (ring_reset_echo)
  );

  assign core_side_hold = ~rst_n | core_reset_flag | core_reset_echo | ring_reset_on_core;
  assign core_side_clear = (core_reset_flag & core_reset_echo) | ring_reset_on_core;
  assign ring_side_hold = ~ring_rst_n | ring_reset_flag | ring_reset_echo | core_reset_on_ring;
  assign ring_side_clear = (ring_reset_flag & ring_reset_echo) | core_reset_on_ring;

  // crossings
  wire                     request_write_valid;
  wire                     request_write_ready;
  wire [REQUEST_WIDTH-1:0] request_write_data;
  wire                     request_read_valid;
  wire                     request_read_ready;
  wire [REQUEST_WIDTH-1:0] request_read_data;

  wire                     answer_write_valid;
  wire                     answer_write_ready;
  wire [ANSWER_WIDTH-1:0]  answer_write_data;
  wire                     answer_read_valid;
  wire                     answer_read_ready;
  wire [ANSWER_WIDTH-1:0]  answer_read_data;

  dac_cdc_fifo #(
    .WIDTH        (REQUEST_WIDTH),
    .ADDRESS_BITS (2)
  ) u_request_fifo (
    .test_enable (scan_en),
    .write_clk   (ring_clk),
    .write_hold  (ring_side_hold),
    .write_clear (ring_side_clear),
    .write_valid (request_write_valid),
    .write_ready (request_write_ready),
    .write_data  (request_write_data),
    .read_clk    (clk),
    .read_hold   (core_side_hold),
    .read_clear  (core_side_clear),
    .read_valid  (request_read_valid),
    .read_ready  (request_read_ready),
    .read_data   (request_read_data)
  );

  dac_cdc_fifo #(
    .WIDTH        (ANSWER_WIDTH),
    .ADDRESS_BITS (2)
  ) u_answer_fifo (
    .test_enable (scan_en),
    .write_clk   (clk),
    .write_hold  (core_side_hold),
    .write_clear (core_side_clear),
    .write_valid (answer_write_valid),
    .write_ready (answer_write_ready),
    .write_data  (answer_write_data),
    .read_clk    (ring_clk),
    .read_hold   (ring_side_hold),
    .read_clear  (ring_side_clear),
    .read_valid  (answer_read_valid),
    .read_ready  (answer_read_ready),
    .read_data   (answer_read_data)
  );

  // ring input buffer, two entries
  reg  [50:0] in_entry0;
  reg  [50:0] in_entry1;
  reg         in_refuse0;
  reg         in_refuse1;
  reg         in_head;
  reg         in_tail;
  reg  [1:0]  in_count;
  reg         in_ready;
  wire        in_push;
  wire        in_pop;
  wire [1:0]  in_count_next;
  wire [50:0] head_word;
  wire [2:0]  head_op;
  wire [15:0] head_addr;
  wire [31:0] head_data;
  wire        head_valid;
  wire        head_request;
  wire        head_refuse;
  wire        forward_valid;

  assign ring_in_ready = in_ready & ring_rst_n;
  assign in_push = ring_in_valid & ring_in_ready;
  assign in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_head <= 1'b0;
      in_tail <= 1'b0;
      in_count <= 2'd0;
      in_ready <= 1'b1;
    end else begin
      if (in_push) begin
        in_tail <= ~in_tail;
      end
      if (in_pop) begin
        in_head <= ~in_head;
      end
      in_count <= in_count_next;
      in_ready <= in_count_next != 2'd2;
    end
  end

  always @(posedge ring_clk) begin
    if (in_push && !in_tail) begin
      in_entry0 <= {ring_in_op, ring_in_addr, ring_in_data};
    end
    if (in_push && in_tail) begin
      in_entry1 <= {ring_in_op, ring_in_addr, ring_in_data};
    end
  end

  // an entry held while the ring side sees the core reset, or taken then, is
  // kept only to be refused, however late it reaches the list
  always @(posedge ring_clk) begin
    if (core_reset_on_ring) begin
      in_refuse0 <= 1'b1;
      in_refuse1 <= 1'b1;
    end else begin
      if (in_push && !in_tail) begin
        in_refuse0 <= 1'b0;
      end
      if (in_push && in_tail) begin
        in_refuse1 <= 1'b0;
      end
    end
  end

  assign head_word = in_head ? in_entry1 : in_entry0;
  assign head_refuse = in_head ? in_refuse1 : in_refuse0;
  assign head_op = head_word[50:48];
  assign head_addr = head_word[47:32];
  assign head_data = head_word[31:0];
  assign head_valid = in_count != 2'd0;
  assign head_request = head_valid & ((head_op == OP_WRITE) | (head_op == OP_READ)) & (head_addr[15:12] == ring_id);
  assign forward_valid = head_valid & ~head_request;

  // outstanding requests
  reg  [11:0] list_offset [0:3];
  reg  [3:0]  list_error;
  reg  [1:0]  list_head;
  reg  [1:0]  list_tail;
  reg  [2:0]  list_count;
  wire        list_full;
  wire        local_answer;
  wire        out_answer;
  wire        list_empty;
  wire        list_has_error;
  wire        list_waits;
  wire        list_pop;
  wire [11:0] list_head_offset;
  wire        take;

  // an answer still on its way to ring_out keeps its place in the list count
  assign list_full = (list_count + {2'b0, local_answer} + {2'b0, out_answer}) >= 3'd4;
  assign list_empty = list_count == 3'd0;
  assign list_head_offset = list_offset[list_head];
  assign list_has_error = ~list_empty & list_error[list_head];
  assign list_waits = ~list_empty & ~list_error[list_head];

  // while the core is in reset, requests are kept only to be refused
  assign take = head_request & ~list_full & (core_reset_on_ring | head_refuse | request_write_ready);
  assign request_write_valid = head_request & ~list_full & ~core_reset_on_ring & ~head_refuse;
  assign request_write_data = {head_op[0], head_addr[11:0], head_data};

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      list_head <= 2'd0;
      list_tail <= 2'd0;
      list_count <= 3'd0;
    end else begin
      if (take) begin
        list_tail <= list_tail + 2'd1;
      end
      if (list_pop) begin
        list_head <= list_head + 2'd1;
      end
      list_count <= list_count + {2'b0, take} - {2'b0, list_pop};
    end
  end

  always @(posedge ring_clk) begin
    if (take) begin
      list_offset[list_tail] <= head_addr[11:0];
    end
  end

  always @(posedge ring_clk) begin
    if (core_reset_on_ring) begin
      list_error <= 4'b1111;
    end else if (take) begin
      list_error[list_tail] <= head_refuse;
    end
  end

  // own packets: answers, refusals and fault words
  reg         local_valid;
  reg  [2:0]  local_op;
  reg  [15:0] local_addr;
  reg  [31:0] local_data;
  reg         second_valid;
  reg  [15:0] second_addr;
  reg  [31:0] second_data;
  reg         answer_head_valid;
  reg  [64:0] answer_head;
  reg         local_is_answer;
  reg         out_is_answer;
  wire        local_load;
  wire        local_fill;
  wire        answer_take;
  wire        answer_is_record;
  wire [63:0] record;

  reg         out_valid;
  reg  [2:0]  out_op;
  reg  [15:0] out_addr;
  reg  [31:0] out_data;
  reg         prefer_local;
  wire        out_load;
  wire        pick_local;
  wire        pick_forward;

  // crossing output register, so no crossing word reaches control logic. it
  // is emptied when the core reset is seen, as its list entry is refused then.
  assign answer_read_ready = ~answer_head_valid;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || core_reset_on_ring) begin
      answer_head_valid <= 1'b0;
    end else if (answer_read_valid && !answer_head_valid) begin
      answer_head_valid <= 1'b1;
    end else if (answer_take) begin
      answer_head_valid <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (answer_read_valid && !answer_head_valid) begin
      answer_head <= answer_read_data;
    end
  end

  assign answer_is_record = answer_head[64];
  assign record = answer_head[63:0];
  assign local_load = ~local_valid | (out_load & pick_local);
  assign answer_take = local_load & ~second_valid & ~list_has_error & answer_head_valid & (answer_is_record | list_waits);
  assign list_pop = (local_load & ~second_valid & list_has_error) | (answer_take & ~answer_is_record);
  assign local_fill = second_valid | list_has_error | answer_take;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      local_valid <= 1'b0;
      second_valid <= 1'b0;
      local_is_answer <= 1'b0;
    end else if (local_load) begin
      local_valid <= local_fill;
      second_valid <= answer_take & answer_is_record;
      local_is_answer <= ~second_valid & (list_has_error | (answer_take & ~answer_is_record));
    end
  end

  assign local_answer = local_valid & local_is_answer;
  assign out_answer = out_valid & out_is_answer;

  always @(posedge ring_clk) begin
    if (local_load && local_fill) begin
      if (second_valid) begin
        local_op <= OP_FAULT;
        local_addr <= second_addr;
        local_data <= second_data;
      end else if (list_has_error) begin
        local_op <= OP_ERROR;
        local_addr <= {ring_id, list_head_offset};
        local_data <= ERROR_IN_RESET;
      end else if (answer_is_record) begin
        local_op <= OP_FAULT;
        local_addr <= {ring_id, 1'b0, record[8], record[9], 5'b00000, record[13:10]};
        local_data <= {record[29:14], 8'h00, record[7:0]};
      end else begin
        local_op <= answer_head[34:32];
        local_addr <= {ring_id, list_head_offset};
        local_data <= answer_head[31:0];
      end
    end
  end

  // word 1 of a record leaves its crossing entry with word 0, so a clear of
  // the crossing can never split a pair
  always @(posedge ring_clk) begin
    if (answer_take && answer_is_record) begin
      second_addr <= {ring_id, 1'b1, 9'b000000000, record[63:62]};
      second_data <= record[61:30];
    end
  end

  // ring output, own packets alternating with forwarded ones
  assign out_load = ~out_valid | ring_out_ready;
  assign pick_local = local_valid & (~forward_valid | prefer_local);
  assign pick_forward = forward_valid & ~pick_local;
  assign in_pop = take | (out_load & pick_forward);

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_op <= 3'd0;
      out_addr <= 16'd0;
      out_data <= 32'd0;
      prefer_local <= 1'b0;
      out_is_answer <= 1'b0;
    end else if (out_load) begin
      out_valid <= pick_local | pick_forward;
      out_is_answer <= pick_local & local_is_answer;
      if (pick_local) begin
        out_op <= local_op;
        out_addr <= local_addr;
        out_data <= local_data;
      end else if (pick_forward) begin
        out_op <= head_op;
        out_addr <= head_addr;
        out_data <= head_data;
      end
      if (pick_local | pick_forward) begin
        prefer_local <= pick_forward;
      end
    end
  end

  assign ring_out_valid = out_valid & ring_rst_n;
  assign ring_out_op = out_op;
  assign ring_out_addr = out_addr;
  assign ring_out_data = out_data;

  // register block, one request at a time
  reg  [2:0]  state;
  reg         request_read;
  reg  [11:0] request_offset;
  reg  [31:0] request_data;
  reg         discard;
  reg  [2:0]  answer_op;
  reg  [31:0] answer_data;
  reg  [1:0]  command_op;
  reg  [31:0] command_data;

  reg         ctrl_enable;
  reg  [45:12] table_base;
  reg         table_base_write;
  reg  [4:0]  level0_index;
  reg  [45:0] level0_staged;

  wire        pop_request;
  wire        decode;
  wire        writing;
  wire        select_id;
  wire        select_ctrl;
  wire        select_status;
  wire        select_base_low;
  wire        select_base_high;
  wire        select_level0_index;
  wire        select_level0_low;
  wire        select_level0_high;
  wire        select_inv_device;
  wire        select_inv_granule;
  wire        select_inv_all;
  wire        select_fence;
  wire        select_command;
  wire        known;
  reg  [31:0] read_value;

  assign request_read_ready = state == STATE_IDLE;
  assign pop_request = request_read_valid & request_read_ready;
  assign decode = state == STATE_DECODE;
  assign writing = ~request_read;

  always @(posedge clk) begin
    if (pop_request) begin
      request_read <= request_read_data[44];
      request_offset <= request_read_data[43:32];
      request_data <= request_read_data[31:0];
    end
  end

  // offsets
  assign select_id = request_offset == 12'h000;
  assign select_ctrl = request_offset == 12'h004;
  assign select_status = request_offset == 12'h008;
  assign select_base_low = request_offset == 12'h010;
  assign select_base_high = request_offset == 12'h014;
  assign select_level0_index = request_offset == 12'h020;
  assign select_level0_low = request_offset == 12'h024;
  assign select_level0_high = request_offset == 12'h028;
  assign select_inv_device = request_offset == 12'h030;
  assign select_inv_granule = request_offset == 12'h034;
  assign select_inv_all = request_offset == 12'h038;
  assign select_fence = request_offset == 12'h040;
  assign select_command = select_inv_device | select_inv_granule | select_inv_all | select_fence;
  assign known = select_id | select_ctrl | select_status | select_base_low | select_base_high | select_level0_index
               | select_level0_low | select_level0_high | select_command;

  always @(*) begin
    read_value = 32'd0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value = {31'd0, ctrl_enable};
    end
    if (select_status) begin
      read_value = {31'd0, sweep_done};
    end
    if (select_base_low) begin
      read_value = {table_base[31:12], 12'd0};
    end
    if (select_base_high) begin
      read_value = {18'd0, table_base[45:32]};
    end
    if (select_level0_index) begin
      read_value = {27'd0, level0_index};
    end
    if (select_level0_low) begin
      read_value = level0_staged[31:0];
    end
    if (select_level0_high) begin
      read_value = {18'd0, level0_staged[45:32]};
    end
  end

  // request sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pop_request) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (writing && select_level0_high) begin
            state <= STATE_LEVEL0;
          end else if (writing && select_command) begin
            state <= STATE_COMMAND;
          end else begin
            state <= STATE_ANSWER;
          end
        end
        STATE_LEVEL0: begin
          if (l0_write_ready) begin
            state <= STATE_ANSWER;
          end
        end
        STATE_COMMAND: begin
          if (cmd_ready) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (cmd_done) begin
            state <= STATE_ANSWER;
          end
        end
        STATE_ANSWER: begin
          if (discard || ring_reset_on_core || answer_write_ready) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // a ring reset takes the answer of the request in progress with it
  always @(posedge clk) begin
    if (!rst_n || state == STATE_IDLE) begin
      discard <= 1'b0;
    end else if (ring_reset_on_core) begin
      discard <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (decode) begin
      if (!known) begin
        answer_op <= OP_ERROR;
        answer_data <= ERROR_NO_REGISTER;
      end else if (request_read) begin
        answer_op <= OP_READ_DATA;
        answer_data <= read_value;
      end else if (select_fence) begin
        answer_op <= OP_FENCE_DONE;
        answer_data <= request_data;
      end else begin
        answer_op <= OP_WRITE_ACK;
        answer_data <= 32'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (decode && writing && select_command) begin
      command_op <= {select_inv_all | select_fence, select_inv_granule | select_fence};
      if (select_inv_device) begin
        command_data <= {16'd0, request_data[15:0]};
      end else if (select_inv_granule) begin
        command_data <= {2'd0, request_data[29:0]};
      end else if (select_fence) begin
        command_data <= request_data;
      end else begin
        command_data <= 32'd0;
      end
    end
  end

  // registers
  always @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      table_base <= 34'd0;
      table_base_write <= 1'b0;
      level0_index <= 5'd0;
      level0_staged <= 46'd0;
    end else begin
      table_base_write <= decode & writing & (select_base_low | select_base_high);
      if (decode && writing) begin
        if (select_ctrl) begin
          ctrl_enable <= request_data[0];
        end
        if (select_base_low) begin
          table_base[31:12] <= request_data[31:12];
        end
        if (select_base_high) begin
          table_base[45:32] <= request_data[13:0];
        end
        if (select_level0_index) begin
          level0_index <= request_data[4:0];
        end
        if (select_level0_low) begin
          level0_staged[31:0] <= request_data;
        end
        if (select_level0_high) begin
          level0_staged[45:32] <= request_data[13:0];
        end
      end
    end
  end

  assign cfg_enable = ctrl_enable;
  assign dt_base = table_base;
  assign dt_base_write = table_base_write;
  assign l0_write_valid = state == STATE_LEVEL0;
  assign l0_write_index = level0_index;
  assign l0_write_data = level0_staged;
  assign cmd_valid = state == STATE_COMMAND;
  assign cmd_op = command_op;
  assign cmd_data = command_data;

  // answers first, then the two fault queues in turn
  reg  fault_turn;
  wire answer_offer;
  wire take_fault1;

  assign answer_offer = (state == STATE_ANSWER) & ~discard;
  assign fault0_ready = answer_write_ready & ~answer_offer & (~fault1_valid | ~fault_turn);
  assign fault1_ready = answer_write_ready & ~answer_offer & (~fault0_valid | fault_turn);
  assign take_fault1 = fault1_valid & (~fault0_valid | fault_turn);
  assign answer_write_valid = answer_offer | fault0_valid | fault1_valid;
  assign answer_write_data = answer_offer ? {30'd0, answer_op, answer_data}
                           : take_fault1 ? {1'b1, fault1_record}
                           : {1'b1, fault0_record};

  always @(posedge clk) begin
    if (!rst_n) begin
      fault_turn <= 1'b0;
    end else if (fault0_valid && fault0_ready) begin
      fault_turn <= 1'b1;
    end else if (fault1_valid && fault1_ready) begin
      fault_turn <= 1'b0;
    end
  end

endmodule
