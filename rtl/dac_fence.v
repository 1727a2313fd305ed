module dac_fence (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        cmd_valid,
  output wire        cmd_ready,
  input  wire [1:0]  cmd_op,
  input  wire [31:0] cmd_data,
  output wire        cmd_done,

  output wire        hold,
  input  wire        quiet0,
  input  wire        quiet1,
  output wire        sweep_done,

  input  wire        fill_request,
  output wire        fill_grant,
  output wire        fill_valid,
  output wire        fill_read,
  output wire [7:0]  fill_index,
  output wire [8:0]  fill_we,
  output wire [63:0] fill_data,

  output wire        inv_event,
  output wire        inv_all,
  output wire        inv_context,
  output wire        inv_granule,
  output wire [7:0]  inv_index,

  output wire        epoch,
  input  wire [1:0]  epoch_empty0,
  input  wire [1:0]  epoch_empty1
);

  localparam [1:0] OP_INV_DEVICE = 2'd0;
  localparam [1:0] OP_INV_GRANULE = 2'd1;
  localparam [1:0] OP_INV_ALL = 2'd2;
  localparam [1:0] OP_FENCE = 2'd3;

  localparam [2:0] BUS_SWEEP_HOLD = 3'd0;
  localparam [2:0] BUS_SWEEP = 3'd1;
  localparam [2:0] BUS_IDLE = 3'd2;
  localparam [2:0] BUS_HOLD = 3'd3;
  localparam [2:0] BUS_GRANT = 3'd4;
  localparam [2:0] BUS_INVALIDATE = 3'd5;
  localparam [2:0] BUS_RELEASE = 3'd6;

  reg  [2:0]  bus_state;
  reg         hold_q;
  reg  [1:0]  hold_age;
  reg         sweep_done_q;
  reg         grant_q;
  reg         owner_invalidate;
  reg  [7:0]  index_count;
  reg         release_count;

  reg         bus_valid;
  reg  [7:0]  bus_index;
  reg  [8:0]  bus_we;

  reg         command_ready;
  reg         command_done;
  reg         invalidate_wait;
  reg         command_all;
  reg         command_context;
  reg         command_granule;
  reg  [7:0]  command_index;
  reg         event_q;

  reg         epoch_q;
  reg         fence_wait;
  reg  [1:0]  fence_age;

  // quiet is trusted only from the third cycle of hold, so a quiet flag
  // left over from before a one-cycle release cannot grant the bus early
  wire        pipes_quiet = quiet0 & quiet1 & hold_age[1];

  // command completion
  wire        command_take = cmd_valid & command_ready;
  wire        invalidate_finish = (bus_state == BUS_RELEASE) & release_count & owner_invalidate;
  wire        old_empty0 = epoch_q ? epoch_empty0[0] : epoch_empty0[1];
  wire        old_empty1 = epoch_q ? epoch_empty1[0] : epoch_empty1[1];
  wire        fence_finish = fence_wait & fence_age[1] & fence_age[0] & old_empty0 & old_empty1;
  wire        last_beat = ~command_all | (index_count == 8'd255);
  wire [8:0]  invalidate_we = {command_all | command_granule, 2'b00, command_all | command_context, 4'b0000, command_all | command_context};

  // commands
  always @(posedge clk) begin
    if (!rst_n) begin
      command_ready <= 1'b0;
      command_done <= 1'b0;
      invalidate_wait <= 1'b0;
      epoch_q <= 1'b0;
      fence_wait <= 1'b0;
      fence_age <= 2'd0;
    end else begin
      command_done <= invalidate_finish | fence_finish;
      if (command_take) begin
        command_ready <= 1'b0;
      end else if (sweep_done_q & ~invalidate_wait & ~fence_wait) begin
        command_ready <= 1'b1;
      end

      if (command_take & (cmd_op != OP_FENCE)) begin
        invalidate_wait <= 1'b1;
      end else if (invalidate_finish) begin
        invalidate_wait <= 1'b0;
      end

      if (command_take & (cmd_op == OP_FENCE)) begin
        epoch_q <= ~epoch_q;
        fence_wait <= 1'b1;
        fence_age <= 2'd0;
      end else if (fence_finish) begin
        fence_wait <= 1'b0;
      end else if (fence_wait & ~(fence_age[1] & fence_age[0])) begin
        fence_age <= fence_age + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (command_take) begin
      command_all <= (cmd_op == OP_INV_ALL);
      command_context <= (cmd_op == OP_INV_DEVICE);
      command_granule <= (cmd_op == OP_INV_GRANULE);
      command_index <= (cmd_op == OP_INV_DEVICE) ? (cmd_data[15:8] ^ cmd_data[7:0]) : cmd_data[7:0];
    end
  end

  // bus owner and hold
  always @(posedge clk) begin
    if (!rst_n) begin
      bus_state <= BUS_SWEEP_HOLD;
      hold_q <= 1'b1;
      sweep_done_q <= 1'b0;
      grant_q <= 1'b0;
      owner_invalidate <= 1'b0;
      index_count <= 8'd0;
      release_count <= 1'b0;
      event_q <= 1'b0;
    end else begin
      event_q <= 1'b0;
      case (bus_state)
        BUS_SWEEP_HOLD: begin
          index_count <= 8'd0;
          if (pipes_quiet) begin
            bus_state <= BUS_SWEEP;
          end
        end

        BUS_SWEEP: begin
          index_count <= index_count + 8'd1;
          if (index_count == 8'd255) begin
            release_count <= 1'b0;
            bus_state <= BUS_RELEASE;
          end
        end

        BUS_IDLE: begin
          if (fill_request) begin
            hold_q <= 1'b1;
            owner_invalidate <= 1'b0;
            bus_state <= BUS_HOLD;
          end else if (invalidate_wait) begin
            hold_q <= 1'b1;
            owner_invalidate <= 1'b1;
            bus_state <= BUS_HOLD;
          end
        end

        BUS_HOLD: begin
          index_count <= 8'd0;
          if (pipes_quiet & owner_invalidate) begin
            event_q <= 1'b1;
            bus_state <= BUS_INVALIDATE;
          end else if (pipes_quiet) begin
            grant_q <= 1'b1;
            bus_state <= BUS_GRANT;
          end
        end

        BUS_GRANT: begin
          if (!fill_request) begin
            grant_q <= 1'b0;
            release_count <= 1'b0;
            bus_state <= BUS_RELEASE;
          end
        end

        BUS_INVALIDATE: begin
          index_count <= index_count + 8'd1;
          if (last_beat) begin
            release_count <= 1'b0;
            bus_state <= BUS_RELEASE;
          end
        end

        BUS_RELEASE: begin
          release_count <= 1'b1;
          if (release_count) begin
            hold_q <= 1'b0;
            sweep_done_q <= 1'b1;
            bus_state <= BUS_IDLE;
          end
        end

        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // hold age
  always @(posedge clk) begin
    if (!rst_n) begin
      hold_age <= 2'd0;
    end else if (!hold_q) begin
      hold_age <= 2'd0;
    end else if (!hold_age[1]) begin
      hold_age <= hold_age + 2'd1;
    end
  end

  // clear bus
  always @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_index <= 8'd0;
      bus_we <= 9'd0;
    end else if (bus_state == BUS_SWEEP) begin
      bus_valid <= 1'b1;
      bus_index <= index_count;
      bus_we <= 9'h1ff;
    end else if (bus_state == BUS_INVALIDATE) begin
      bus_valid <= 1'b1;
      bus_index <= command_all ? index_count : command_index;
      bus_we <= invalidate_we;
    end else begin
      bus_valid <= 1'b0;
      bus_index <= 8'd0;
      bus_we <= 9'd0;
    end
  end

  assign cmd_ready = command_ready;
  assign cmd_done = command_done;
  assign hold = hold_q;
  assign sweep_done = sweep_done_q;
  assign fill_grant = grant_q;
  assign fill_valid = bus_valid;
  assign fill_read = 1'b0;
  assign fill_index = bus_index;
  assign fill_we = bus_we;
  assign fill_data = 64'd0;
  assign inv_event = event_q;
  assign inv_all = command_all;
  assign inv_context = command_context;
  assign inv_granule = command_granule;
  assign inv_index = command_index;
  assign epoch = epoch_q;

endmodule
