module dac_walker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rst_n_early,

  input  wire [45:12] dt_base,
  input  wire         dt_base_write,

  input  wire         l0_write_valid,
  output wire         l0_write_ready,
  input  wire [4:0]   l0_write_index,
  input  wire [45:0]  l0_write_data,

  input  wire         miss0_valid,
  output wire         miss0_ready,
  input  wire [15:0]  miss0_rid,
  input  wire [33:0]  miss0_page,
  input  wire         miss0_write,
  input  wire [7:0]   miss0_tag,
  input  wire         miss0_epoch,

  input  wire         miss1_valid,
  output wire         miss1_ready,
  input  wire [15:0]  miss1_rid,
  input  wire [33:0]  miss1_page,
  input  wire         miss1_write,
  input  wire [7:0]   miss1_tag,
  input  wire         miss1_epoch,

  output wire         walk0_valid,
  input  wire         walk0_ready,
  output wire [7:0]   walk0_tag,
  output wire         walk0_allow,
  output wire [3:0]   walk0_fault,
  output wire         walk0_epoch,
  output wire [15:0]  walk0_rid,
  output wire [33:0]  walk0_page,
  output wire         walk0_write,

  output wire         walk1_valid,
  input  wire         walk1_ready,
  output wire [7:0]   walk1_tag,
  output wire         walk1_allow,
  output wire [3:0]   walk1_fault,
  output wire         walk1_epoch,
  output wire [15:0]  walk1_rid,
  output wire [33:0]  walk1_page,
  output wire         walk1_write,

  output wire         fill_request,
  input  wire         fill_grant,
  output wire         fill_valid,
  output wire         fill_read,
  output wire [7:0]   fill_index,
  output wire [8:0]   fill_we,
  output wire [63:0]  fill_data,
  input  wire [46:0]  tag_readback,

  input  wire         inv_event,
  input  wire         inv_all,
  input  wire         inv_context,
  input  wire         inv_granule,
  input  wire [7:0]   inv_index,

  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [45:0]  axi_araddr,
  output wire [3:0]   axi_arid,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  output wire [3:0]   axi_arcache,
  output wire [2:0]   axi_arprot,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [3:0]   axi_rid,
  input  wire [127:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast
);

  localparam [4:0] STATE_CLEAR = 5'd0;
  localparam [4:0] STATE_IDLE = 5'd1;
  localparam [4:0] STATE_TAKE = 5'd2;
  localparam [4:0] STATE_START = 5'd3;
  localparam [4:0] STATE_DEVICE = 5'd4;
  localparam [4:0] STATE_DEVICE_WAIT = 5'd5;
  localparam [4:0] STATE_DEVICE_CHECK = 5'd6;
  localparam [4:0] STATE_SEARCH = 5'd7;
  localparam [4:0] STATE_LINE = 5'd8;
  localparam [4:0] STATE_LINE_WAIT = 5'd9;
  localparam [4:0] STATE_LINE_TEST = 5'd10;
  localparam [4:0] STATE_LINE_VERDICT = 5'd11;
  localparam [4:0] STATE_LEVEL0 = 5'd12;
  localparam [4:0] STATE_LEVEL0_WAIT = 5'd13;
  localparam [4:0] STATE_LEVEL0_DATA = 5'd14;
  localparam [4:0] STATE_LEVEL0_CHECK = 5'd15;
  localparam [4:0] STATE_GRANULE_WAIT = 5'd16;
  localparam [4:0] STATE_WORLD = 5'd17;
  localparam [4:0] STATE_REQUEST = 5'd18;
  localparam [4:0] STATE_FILL = 5'd19;
  localparam [4:0] STATE_FILL_END = 5'd20;
  localparam [4:0] STATE_ANSWER = 5'd21;

  localparam [3:0] FAULT_NONE = 4'd0;
  localparam [3:0] FAULT_NO_DEVICE = 4'd3;
  localparam [3:0] FAULT_NO_RANGE = 4'd4;
  localparam [3:0] FAULT_PERMISSION = 4'd5;
  localparam [3:0] FAULT_WORLD = 4'd6;
  localparam [3:0] FAULT_NO_GRANULE = 4'd7;
  localparam [3:0] FAULT_BUS_ERROR = 4'd8;
  localparam [3:0] FAULT_TABLE_ERROR = 4'd9;

  localparam [3:0] STEP_TAG_READ = 4'd0;
  localparam [3:0] STEP_CONTEXT = 4'd1;
  localparam [3:0] STEP_DESCRIPTOR0 = 4'd2;
  localparam [3:0] STEP_DESCRIPTOR1 = 4'd3;
  localparam [3:0] STEP_DESCRIPTOR2 = 4'd4;
  localparam [3:0] STEP_DESCRIPTOR3 = 4'd5;
  localparam [3:0] STEP_RANGE_TAG = 4'd6;
  localparam [3:0] STEP_GRANULE_WORD = 4'd7;
  localparam [3:0] STEP_GRANULE_TAG = 4'd8;

  reg  [4:0]   state;
  reg  [4:0]   clear_index;
  reg          level0_ready;

  reg          miss0_take;
  reg          miss1_take;
  reg          last_pipe;

  reg          check_pipe;
  reg  [15:0]  check_rid;
  reg  [33:0]  check_page;
  reg          check_write;
  reg  [7:0]   check_tag;
  reg          check_epoch;

  reg  [7:0]   device_low;
  reg  [26:0]  device_base;
  reg          device_valid;
  reg  [40:0]  range_base;
  reg  [32:0]  range_base_next;
  reg  [3:0]   world;
  reg  [7:0]   line_count;

  reg  [7:0]   search_low;
  reg  [7:0]   search_high;
  reg  [7:0]   search_middle;
  reg          have_line;
  reg          final_read;
  reg          next_exists;
  reg  [29:0]  next_first;
  reg  [127:0] line_head;
  reg          head_not_above;
  reg  [255:0] line;

  reg  [3:0]   inverted;
  reg  [3:1]   overlapping;
  reg          reaches_next;
  reg  [3:0]   start_not_above;
  reg  [3:0]   end_not_below;
  reg  [29:0]  span_end;

  reg          level0_ce;
  reg          level0_we;
  reg  [4:0]   level0_address;
  reg  [45:0]  level0_wdata;
  wire [45:0]  level0_rdata;
  reg  [1:0]   level0_type;
  reg  [3:0]   level0_attribute;
  reg  [17:0]  level1_base;
  reg  [63:0]  granule_word;

  reg  [3:0]   fault;
  reg          fill_context;
  reg          fill_granule;
  reg          stale_walk;
  reg          stale_set;
  reg          request;
  reg  [3:0]   fill_step;
  reg  [3:0]   readback_delay;
  reg  [46:0]  granule_tag;
  reg          answer0_valid;
  reg          answer1_valid;

  reg          bus_valid;
  reg          bus_read;
  reg  [7:0]   bus_index;
  reg  [8:0]   bus_we;
  reg  [63:0]  bus_data;

  reg          ar_valid;
  reg  [45:0]  ar_address;
  reg          ar_line;
  reg          ar_word;
  reg          read_ready;
  reg          r_valid;
  reg  [127:0] r_data;
  reg          r_last;
  reg          r_error;
  reg  [3:0]   r_id;
  reg          beat_second;
  reg          read_error;

  // check fields
  wire [29:0]  region = check_page[33:4];
  wire [7:0]   context_index = check_rid[15:8] ^ check_rid[7:0];
  wire [7:0]   granule_set = check_page[11:4];
  wire [21:0]  granule_key = check_page[33:12];

  // read port
  wire         beat_error = r_error | (r_id != 4'd0);
  wire         read_done = r_valid & r_last;
  wire         read_failed = read_error | beat_error;
  wire [63:0]  read_word = ar_address[3] ? r_data[127:64] : r_data[63:0];

  // the upper half of the line address comes from a precomputed increment,
  // and the device address carries into its upper bits a cycle late, so
  // neither long add sits in front of the address register. both halves of
  // the device address take DT_BASE at the same edge, so a register write
  // between them cannot mix two bases
  wire [8:0]   line_low = {1'b0, range_base[7:0]} + {1'b0, search_middle};
  wire [40:0]  line_address = {line_low[8] ? range_base_next : range_base[40:8], line_low[7:0]};
  wire         read_issue = (state == STATE_DEVICE) | (state == STATE_LINE) | ((state == STATE_LEVEL0_CHECK) & (level0_type == 2'd2));
  wire         read_line = (state == STATE_LINE);
  wire [26:0]  device_high = device_base + {26'd0, device_low[7]};
  wire [45:0]  read_address = (state == STATE_DEVICE) ? {device_high, device_low[6:0], check_rid[8:0], 3'b000}
                            : (state == STATE_LINE) ? {line_address, 5'b00000}
                            : {level1_base, check_page[28:4], 3'b000};

  // level-0 port
  wire         level0_write = l0_write_valid & level0_ready;
  wire         level0_read = (state == STATE_LEVEL0) & ~l0_write_valid;

  // search step
  wire [8:0]   search_sum = {1'b0, search_low} + {1'b0, search_high} + 9'd1;

  // line fields
  wire [3:0]   descriptor_valid;
  wire [3:0]   descriptor_read;
  wire [3:0]   descriptor_write;
  wire [119:0] descriptor_start;
  wire [119:0] descriptor_end;
  wire [3:0]   inverted_now;
  wire [3:1]   overlapping_now;
  wire [3:0]   start_not_above_now;
  wire [3:0]   end_not_below_now;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : descriptor
      assign descriptor_valid[i] = line[64*i];
      assign descriptor_read[i] = line[64*i+1];
      assign descriptor_write[i] = line[64*i+2];
      assign descriptor_start[30*i+29:30*i] = line[64*i+32:64*i+3];
      assign descriptor_end[30*i+29:30*i] = line[64*i+62:64*i+33];
      assign inverted_now[i] = descriptor_start[30*i+29:30*i] > descriptor_end[30*i+29:30*i];
      assign start_not_above_now[i] = descriptor_start[30*i+29:30*i] <= region;
      assign end_not_below_now[i] = region <= descriptor_end[30*i+29:30*i];
    end
    for (i = 1; i < 4; i = i + 1) begin : neighbour
      assign overlapping_now[i] = descriptor_start[30*i+29:30*i] <= descriptor_end[30*i-1:30*i-30];
    end
  endgenerate

  wire [29:0]  last_end = descriptor_valid[3] ? descriptor_end[119:90]
                        : descriptor_valid[2] ? descriptor_end[89:60]
                        : descriptor_valid[1] ? descriptor_end[59:30]
                        : descriptor_end[29:0];

  // line verdict
  wire         valid_gap = (descriptor_valid[2] & ~descriptor_valid[1]) | (descriptor_valid[3] & ~descriptor_valid[2]);
  wire         malformed = ~descriptor_valid[0] | valid_gap | (|(descriptor_valid & inverted)) | (|(descriptor_valid[3:1] & overlapping)) | (next_exists & reaches_next);
  wire [3:0]   covering = descriptor_valid & start_not_above & end_not_below;
  wire         permitted = |(covering & (check_write ? descriptor_write : descriptor_read));

  // world match
  wire [3:0]   attribute = granule_word[{check_page[3:0], 2'b00} +: 4];
  wire         world_match = (attribute == world) | (attribute == 4'hf);

  // stale events
  wire         stale_everything = (inv_event & inv_all) | (inv_event & inv_context & (inv_index == context_index)) | dt_base_write | level0_write;
  wire         stale_granule = inv_event & inv_granule & (inv_index == granule_set);
  wire         stale = stale_walk | stale_everything | (fill_granule & (stale_set | stale_granule));

  // grant outcome
  wire         granted = (state == STATE_REQUEST) & fill_context & request & fill_grant;
  wire         answer_start = ((state == STATE_REQUEST) & ~fill_context) | (granted & ~stale);

  // fill beats
  wire         way0_match = granule_tag[0] & (granule_tag[22:1] == granule_key);
  wire         way1_match = granule_tag[23] & (granule_tag[45:24] == granule_key);
  wire         fill_way = ~way0_match & (way1_match | (granule_tag[0] & (~granule_tag[23] | granule_tag[46])));
  wire [63:0]  merged_tag = {17'd0, ~granule_tag[46],
                             fill_way ? granule_key : granule_tag[45:24], fill_way | granule_tag[23],
                             fill_way ? granule_tag[22:1] : granule_key, ~fill_way | granule_tag[0]};
  wire [63:0]  context_word = {1'b0, range_base, line_count, world, device_valid, check_rid[15:8], 1'b1};
  wire [63:0]  range_tag_word = device_valid ? {32'd0, span_end, search_low == 8'd0, 1'b1} : 64'd0;
  wire         last_step = (fill_step == STEP_GRANULE_TAG) | ((fill_step == STEP_RANGE_TAG) & ~fill_granule);

  reg  [3:0]   next_step;
  reg  [8:0]   step_enable;
  reg  [63:0]  step_data;

  always @* begin
    case (fill_step)
      STEP_TAG_READ: begin
        next_step = STEP_CONTEXT;
        step_enable = 9'h000;
        step_data = 64'd0;
      end
      STEP_CONTEXT: begin
        next_step = device_valid ? STEP_DESCRIPTOR0 : STEP_RANGE_TAG;
        step_enable = 9'h001;
        step_data = context_word;
      end
      STEP_DESCRIPTOR0: begin
        next_step = STEP_DESCRIPTOR1;
        step_enable = 9'h002;
        step_data = line[63:0];
      end
      STEP_DESCRIPTOR1: begin
        next_step = STEP_DESCRIPTOR2;
        step_enable = 9'h004;
        step_data = line[127:64];
      end
      STEP_DESCRIPTOR2: begin
        next_step = STEP_DESCRIPTOR3;
        step_enable = 9'h008;
        step_data = line[191:128];
      end
      STEP_DESCRIPTOR3: begin
        next_step = STEP_RANGE_TAG;
        step_enable = 9'h010;
        step_data = line[255:192];
      end
      STEP_RANGE_TAG: begin
        next_step = STEP_GRANULE_WORD;
        step_enable = 9'h020;
        step_data = range_tag_word;
      end
      STEP_GRANULE_WORD: begin
        next_step = STEP_GRANULE_TAG;
        step_enable = fill_way ? 9'h080 : 9'h040;
        step_data = granule_word;
      end
      default: begin
        next_step = STEP_GRANULE_TAG;
        step_enable = 9'h100;
        step_data = merged_tag;
      end
    endcase
  end

  // walk sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      clear_index <= 5'd0;
      level0_ready <= 1'b0;
      miss0_take <= 1'b0;
      miss1_take <= 1'b0;
      last_pipe <= 1'b1;
      fault <= FAULT_NONE;
      fill_context <= 1'b0;
      fill_granule <= 1'b0;
      request <= 1'b0;
      fill_step <= STEP_TAG_READ;
    end else begin
      case (state)
        STATE_CLEAR: begin
          clear_index <= clear_index + 5'd1;
          if (clear_index == 5'd31) begin
            level0_ready <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (miss0_valid | miss1_valid) begin
            miss0_take <= miss0_valid & (last_pipe | ~miss1_valid);
            miss1_take <= miss1_valid & (~last_pipe | ~miss0_valid);
            state <= STATE_TAKE;
          end
        end

        STATE_TAKE: begin
          miss0_take <= 1'b0;
          miss1_take <= 1'b0;
          last_pipe <= miss1_take;
          state <= STATE_START;
        end

        STATE_START: begin
          fault <= FAULT_NONE;
          fill_context <= 1'b0;
          fill_granule <= 1'b0;
          state <= STATE_DEVICE;
        end

        STATE_DEVICE: begin
          state <= STATE_DEVICE_WAIT;
        end

        STATE_DEVICE_WAIT: begin
          if (read_done) begin
            if (read_failed) begin
              fault <= FAULT_BUS_ERROR;
              state <= STATE_REQUEST;
            end else begin
              state <= STATE_DEVICE_CHECK;
            end
          end
        end

        STATE_DEVICE_CHECK: begin
          if (!device_valid) begin
            fault <= FAULT_NO_DEVICE;
            fill_context <= 1'b1;
            state <= STATE_REQUEST;
          end else if (line_count == 8'd0) begin
            fault <= FAULT_NO_RANGE;
            fill_context <= 1'b1;
            state <= STATE_REQUEST;
          end else begin
            state <= STATE_SEARCH;
          end
        end

        STATE_SEARCH: begin
          if ((search_low < search_high) | ~have_line) begin
            state <= STATE_LINE;
          end else begin
            state <= STATE_LINE_TEST;
          end
        end

        STATE_LINE: begin
          state <= STATE_LINE_WAIT;
        end

        STATE_LINE_WAIT: begin
          if (read_done) begin
            if (read_failed) begin
              fault <= FAULT_BUS_ERROR;
              state <= STATE_REQUEST;
            end else if (final_read) begin
              state <= STATE_LINE_TEST;
            end else begin
              state <= STATE_SEARCH;
            end
          end
        end

        STATE_LINE_TEST: begin
          state <= STATE_LINE_VERDICT;
        end

        STATE_LINE_VERDICT: begin
          if (malformed) begin
            fault <= FAULT_TABLE_ERROR;
            state <= STATE_REQUEST;
          end else if (covering == 4'd0) begin
            fault <= FAULT_NO_RANGE;
            fill_context <= 1'b1;
            state <= STATE_REQUEST;
          end else if (!permitted) begin
            fault <= FAULT_PERMISSION;
            fill_context <= 1'b1;
            state <= STATE_REQUEST;
          end else begin
            state <= STATE_LEVEL0;
          end
        end

        STATE_LEVEL0: begin
          if (level0_read) begin
            state <= STATE_LEVEL0_WAIT;
          end
        end

        STATE_LEVEL0_WAIT: begin
          state <= STATE_LEVEL0_DATA;
        end

        STATE_LEVEL0_DATA: begin
          state <= STATE_LEVEL0_CHECK;
        end

        STATE_LEVEL0_CHECK: begin
          if (level0_type == 2'd1) begin
            state <= STATE_WORLD;
          end else if (level0_type == 2'd2) begin
            state <= STATE_GRANULE_WAIT;
          end else begin
            fault <= FAULT_NO_GRANULE;
            fill_context <= 1'b1;
            state <= STATE_REQUEST;
          end
        end

        STATE_GRANULE_WAIT: begin
          if (read_done) begin
            if (read_failed) begin
              fault <= FAULT_BUS_ERROR;
              state <= STATE_REQUEST;
            end else begin
              state <= STATE_WORLD;
            end
          end
        end

        STATE_WORLD: begin
          fault <= world_match ? FAULT_NONE : FAULT_WORLD;
          fill_context <= 1'b1;
          fill_granule <= 1'b1;
          state <= STATE_REQUEST;
        end

        STATE_REQUEST: begin
          if (!fill_context) begin
            state <= STATE_ANSWER;
          end else if (granted & stale) begin
            request <= 1'b0;
            state <= STATE_START;
          end else if (granted) begin
            fill_step <= fill_granule ? STEP_TAG_READ : STEP_CONTEXT;
            state <= STATE_FILL;
          end else begin
            request <= 1'b1;
          end
        end

        STATE_FILL: begin
          fill_step <= next_step;
          if (last_step) begin
            state <= STATE_FILL_END;
          end
        end

        STATE_FILL_END: begin
          request <= 1'b0;
          state <= STATE_ANSWER;
        end

        STATE_ANSWER: begin
          if (!answer0_valid && !answer1_valid) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // miss capture
  always @(posedge clk) begin
    if (state == STATE_TAKE) begin
      check_pipe <= miss1_take;
      check_rid <= miss1_take ? miss1_rid : miss0_rid;
      check_page <= miss1_take ? miss1_page : miss0_page;
      check_write <= miss1_take ? miss1_write : miss0_write;
      check_tag <= miss1_take ? miss1_tag : miss0_tag;
      check_epoch <= miss1_take ? miss1_epoch : miss0_epoch;
    end
  end

  // device entry
  always @(posedge clk) begin
    if (state == STATE_START) begin
      device_low <= {1'b0, dt_base[18:12]} + {1'b0, check_rid[15:9]};
      device_base <= dt_base[45:19];
    end
  end

  always @(posedge clk) begin
    if (state == STATE_DEVICE_CHECK) begin
      range_base_next <= range_base[40:8] + 33'd1;
    end
  end

  always @(posedge clk) begin
    if ((state == STATE_DEVICE_WAIT) & read_done) begin
      device_valid <= read_word[0];
      range_base <= read_word[45:5];
      world <= read_word[55:52];
      line_count <= read_word[63:56];
    end
  end

  // range search
  always @(posedge clk) begin
    case (state)
      STATE_DEVICE_CHECK: begin
        search_low <= 8'd0;
        search_high <= line_count - 8'd1;
        have_line <= 1'b0;
        final_read <= 1'b0;
        next_exists <= 1'b0;
      end
      STATE_SEARCH: begin
        if (search_low < search_high) begin
          search_middle <= search_sum[8:1];
        end else begin
          search_middle <= search_low;
          final_read <= 1'b1;
        end
      end
      STATE_LINE_WAIT: begin
        if (read_done & ~final_read) begin
          if (head_not_above) begin
            search_low <= search_middle;
            have_line <= 1'b1;
          end else begin
            search_high <= search_middle - 8'd1;
            next_first <= line_head[32:3];
            next_exists <= 1'b1;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // line kept from the search
  always @(posedge clk) begin
    if ((state == STATE_DEVICE_CHECK) & (line_count == 8'd0)) begin
      line <= 256'd0;
    end else if ((state == STATE_LINE_WAIT) & read_done & (final_read | head_not_above)) begin
      line <= {r_data, line_head};
    end
  end

  // line compares
  always @(posedge clk) begin
    if (state == STATE_DEVICE_CHECK) begin
      span_end <= {30{1'b1}};
    end else if (state == STATE_LINE_TEST) begin
      inverted <= inverted_now;
      overlapping <= overlapping_now;
      reaches_next <= last_end >= next_first;
      start_not_above <= start_not_above_now;
      end_not_below <= end_not_below_now;
      if (next_exists) begin
        span_end <= next_first - 30'd1;
      end
    end
  end

  // level-0 macro
  always @(posedge clk) begin
    if (!rst_n) begin
      level0_ce <= 1'b0;
      level0_we <= 1'b0;
    end else begin
      level0_ce <= (state == STATE_CLEAR) | level0_write | level0_read;
      level0_we <= (state == STATE_CLEAR) | level0_write;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_CLEAR) begin
      level0_address <= clear_index;
      level0_wdata <= 46'd0;
    end else if (level0_write) begin
      level0_address <= l0_write_index;
      level0_wdata <= l0_write_data;
    end else if (level0_read) begin
      level0_address <= check_page[33:29];
    end
  end

  dac_sram_32x46 u_level0_ram (
    .clk   (clk),
    .ce    (level0_ce),
    .we    (level0_we),
    .addr  (level0_address),
    .wdata (level0_wdata),
    .rdata (level0_rdata)
  );

  always @(posedge clk) begin
    if (state == STATE_LEVEL0_DATA) begin
      level0_type <= level0_rdata[1:0];
      level0_attribute <= level0_rdata[5:2];
      level1_base <= level0_rdata[45:28];
    end
  end

  // granule word
  always @(posedge clk) begin
    if ((state == STATE_LEVEL0_CHECK) & (level0_type == 2'd1)) begin
      granule_word <= {16{level0_attribute}};
    end else if ((state == STATE_GRANULE_WAIT) & read_done) begin
      granule_word <= read_word;
    end
  end

  // stale tracking
  always @(posedge clk) begin
    if (state == STATE_START) begin
      stale_walk <= stale_everything;
      stale_set <= stale_granule;
    end else begin
      stale_walk <= stale_walk | stale_everything;
      stale_set <= stale_set | stale_granule;
    end
  end

  // answers
  always @(posedge clk) begin
    if (!rst_n) begin
      answer0_valid <= 1'b0;
    end else if (answer_start & ~check_pipe) begin
      answer0_valid <= 1'b1;
    end else if (walk0_ready) begin
      answer0_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      answer1_valid <= 1'b0;
    end else if (answer_start & check_pipe) begin
      answer1_valid <= 1'b1;
    end else if (walk1_ready) begin
      answer1_valid <= 1'b0;
    end
  end

  // fill bus
  always @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_read <= 1'b0;
      bus_index <= 8'd0;
      bus_we <= 9'd0;
      bus_data <= 64'd0;
    end else if (state == STATE_FILL) begin
      bus_valid <= (fill_step != STEP_TAG_READ);
      bus_read <= (fill_step == STEP_TAG_READ);
      bus_index <= ((fill_step == STEP_TAG_READ) | (fill_step == STEP_GRANULE_WORD) | (fill_step == STEP_GRANULE_TAG)) ? granule_set : context_index;
      bus_we <= step_enable;
      bus_data <= step_data;
    end else begin
      bus_valid <= 1'b0;
      bus_read <= 1'b0;
      bus_index <= 8'd0;
      bus_we <= 9'd0;
      bus_data <= 64'd0;
    end
  end

  // the tag word read at edge t sits in pipe 0's s2 flip-flops after t+3
  always @(posedge clk) begin
    if (!rst_n) begin
      readback_delay <= 4'd0;
    end else begin
      readback_delay <= {readback_delay[2:0], (state == STATE_FILL) & (fill_step == STEP_TAG_READ)};
    end
  end

  always @(posedge clk) begin
    if (readback_delay[3]) begin
      granule_tag <= tag_readback;
    end
  end

  // axi read address
  always @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_address <= 46'd0;
      ar_line <= 1'b0;
      ar_word <= 1'b1;
    end else if (read_issue) begin
      ar_valid <= 1'b1;
      ar_address <= read_address;
      ar_line <= read_line;
      ar_word <= ~read_line;
    end else if (axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  // axi read data
  always @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      read_ready <= read_issue | (read_ready & ~read_done);
      r_valid <= axi_rvalid & read_ready;
    end
  end

  always @(posedge clk) begin
    if (read_ready) begin
      r_data <= axi_rdata;
      r_last <= axi_rlast;
      r_error <= axi_rresp[1];
      r_id <= axi_rid;
    end
  end

  always @(posedge clk) begin
    if (read_issue) begin
      beat_second <= 1'b0;
      read_error <= 1'b0;
    end else if (r_valid) begin
      beat_second <= 1'b1;
      read_error <= read_failed;
    end
  end

  always @(posedge clk) begin
    if (r_valid & ~beat_second) begin
      line_head <= r_data;
      head_not_above <= r_data[32:3] <= region;
    end
  end

  assign l0_write_ready = level0_ready;
  assign miss0_ready = miss0_take;
  assign miss1_ready = miss1_take;

  assign walk0_valid = answer0_valid;
  assign walk0_tag = check_tag;
  assign walk0_allow = (fault == FAULT_NONE);
  assign walk0_fault = fault;
  assign walk0_epoch = check_epoch;
  assign walk0_rid = check_rid;
  assign walk0_page = check_page;
  assign walk0_write = check_write;

  assign walk1_valid = answer1_valid;
  assign walk1_tag = check_tag;
  assign walk1_allow = (fault == FAULT_NONE);
  assign walk1_fault = fault;
  assign walk1_epoch = check_epoch;
  assign walk1_rid = check_rid;
  assign walk1_page = check_page;
  assign walk1_write = check_write;

  assign fill_request = request;
  assign fill_valid = bus_valid;
  assign fill_read = bus_read;
  assign fill_index = bus_index;
  assign fill_we = bus_we;
  assign fill_data = bus_data;

  // the fabric shares rst_n and leaves reset at the first edge that samples it
  // high, so the early reset sample also closes the read address, an edge
  // before the walker's own reset, and a one-cycle pulse never withdraws an
  // offered read. that sample's metastability can reach only this port, which
  // the fabric samples at the next edge while rst_n holds it in reset.
  assign axi_arvalid = ar_valid & rst_n & rst_n_early;
  assign axi_araddr = ar_address;
  assign axi_arid = 4'd0;
  assign axi_arlen = {7'd0, ar_line};
  assign axi_arsize = {ar_line, ar_word, ar_word};
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b001;
  assign axi_rready = read_ready & rst_n;

endmodule
