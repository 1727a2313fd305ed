module dac_pipe #(
  parameter PIPE = 0,
  parameter MISS_QUEUE_DEPTH = 20
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // check port
  input  wire        req_valid,
  output wire        req_ready,
  input  wire [15:0] req_rid,
  input  wire [45:0] req_addr,
  input  wire [12:0] req_len,
  input  wire        req_write,
  input  wire [7:0]  req_tag,
  output wire        rsp_valid,
  input  wire        rsp_ready,
  output wire [7:0]  rsp_tag,
  output wire        rsp_allow,
  output wire [3:0]  rsp_fault,

  input  wire        cfg_enable,

  input  wire        hold,
  output reg         quiet,

  // fill bus
  input  wire        fill_valid,
  input  wire        fill_read,
  input  wire [7:0]  fill_index,
  input  wire [8:0]  fill_we,
  input  wire [63:0] fill_data,
  output wire [46:0] tag_readback,

  // missed checks to the walker
  output wire        miss_valid,
  input  wire        miss_ready,
  output wire [15:0] miss_rid,
  output wire [33:0] miss_page,
  output wire        miss_write,
  output wire [7:0]  miss_tag,
  output wire        miss_epoch,

  // walker answers
  input  wire        walk_valid,
  output reg         walk_ready,
  input  wire [7:0]  walk_tag,
  input  wire        walk_allow,
  input  wire [3:0]  walk_fault,
  input  wire        walk_epoch,
  input  wire [15:0] walk_rid,
  input  wire [33:0] walk_page,
  input  wire        walk_write,

  // outstanding checks
  input  wire        epoch,
  output wire [1:0]  epoch_empty,

  // fault records
  output wire        fault_valid,
  input  wire        fault_ready,
  output wire [63:0] fault_record
);

  localparam [3:0] FAULT_NONE = 4'd0;
  localparam [3:0] FAULT_MALFORMED = 4'd1;
  localparam [3:0] FAULT_DISABLED = 4'd2;
  localparam [3:0] FAULT_NO_DEVICE = 4'd3;
  localparam [3:0] FAULT_NO_RANGE = 4'd4;
  localparam [3:0] FAULT_PERMISSION = 4'd5;
  localparam [3:0] FAULT_WORLD = 4'd6;

  // answer buffer of eight, one kept for the walker
  localparam [3:0] ANSWER_ENTRIES = 4'd8;
  localparam [3:0] FAULT_ENTRIES = 4'd8;
  localparam [4:0] MISS_ENTRIES = MISS_QUEUE_DEPTH[4:0];

  reg         ready_reg;
  wire        accept;

  reg         s0_valid;
  reg  [15:0] s0_rid;
  reg  [45:0] s0_addr;
  reg  [12:0] s0_len;
  reg         s0_write;
  reg  [7:0]  s0_tag;
  reg         s0_epoch;
  reg         s0_enable;

  reg         s1_valid;
  reg  [15:0] s1_rid;
  reg  [45:0] s1_addr;
  reg  [12:0] s1_last_offset;
  reg         s1_length_zero;
  reg         s1_write;
  reg  [7:0]  s1_tag;
  reg         s1_epoch;
  reg         s1_enable;

  reg         s2_valid;
  reg  [15:0] s2_rid;
  reg  [33:0] s2_page;
  reg         s2_malformed;
  reg         s2_disabled;
  reg         s2_write;
  reg  [7:0]  s2_tag;
  reg         s2_epoch;

  reg         s3_valid;
  reg  [15:0] s3_rid;
  reg  [33:0] s3_page;
  reg         s3_malformed;
  reg         s3_disabled;
  reg         s3_write;
  reg  [7:0]  s3_tag;
  reg         s3_epoch;

  reg         s4_valid;
  reg         s4_miss;
  reg         s4_allow;
  reg  [3:0]  s4_fault;
  reg  [15:0] s4_rid;
  reg  [33:0] s4_page;
  reg         s4_write;
  reg  [7:0]  s4_tag;
  reg         s4_epoch;

  wire        crosses_page;

  reg         fill_write_beat;
  reg         fill_read_beat;
  reg  [7:0]  fill_index_reg;
  reg  [8:0]  fill_we_reg;
  reg  [63:0] fill_data_reg;
  wire        fill_beat;
  wire        macro_read;
  wire [8:0]  macro_write;
  wire [8:0]  macro_select;
  wire [7:0]  lookup_index;
  wire [7:0]  context_index;
  wire [7:0]  granule_set;
  reg         read_done;

  wire [63:0] context_data;
  wire [63:0] range_data0;
  wire [63:0] range_data1;
  wire [63:0] range_data2;
  wire [63:0] range_data3;
  wire [31:0] range_tag_data;
  wire [63:0] granule_data0;
  wire [63:0] granule_data1;
  wire [63:0] granule_tag_data;

  wire        device_hit;
  wire        device_valid;
  wire [3:0]  device_world;
  wire        line_hit;
  wire        range_cover;
  wire        range_permit;
  wire        granule_hit;
  wire        granule_match;

  reg         verdict_miss;
  reg  [3:0]  verdict_fault;

  wire        answered;
  wire        missed;
  wire        inserted;
  wire        answer_push;
  wire        fault_push;
  wire        fault_open;
  wire        answer_valid;
  wire        answer_epoch;
  wire        rsp_taken;
  wire        miss_taken;
  wire        fault_taken;

  reg  [3:0]  answer_margin;
  reg  [3:0]  answer_base;
  reg  [3:0]  answer_margin_next;
  reg  [4:0]  miss_margin;
  reg  [4:0]  miss_base;
  reg  [4:0]  miss_margin_next;
  wire        fault_release;
  wire        fault_charge;
  reg         fault_merged;
  reg  [3:0]  fault_margin;
  reg  [3:0]  fault_base;
  reg  [3:0]  fault_margin_next;
  reg         answer_room;
  reg         answer_walk_room;
  reg         miss_room;
  reg         fault_room;
  wire        ready_next;
  wire        walk_ready_next;

  genvar index;

  // check port, ready gated by reset after its flip-flop
  assign req_ready = ready_reg & rst_n;
  assign accept = req_valid & req_ready;

  // s0: request registered at the port
  always @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
    end
  end

  // loaded every cycle so that the late req_valid drives no enable
  always @(posedge clk) begin
    s0_rid <= req_rid;
    s0_addr <= req_addr;
    s0_len <= req_len;
    s0_write <= req_write;
    s0_tag <= req_tag;
    s0_epoch <= epoch;
    s0_enable <= cfg_enable;
  end

  // s1: macros read, last byte offset formed
  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always @(posedge clk) begin
    s1_rid <= s0_rid;
    s1_addr <= s0_addr;
    s1_last_offset <= s0_len - 13'd1;
    s1_length_zero <= ~|s0_len;
    s1_write <= s0_write;
    s1_tag <= s0_tag;
    s1_epoch <= s0_epoch;
    s1_enable <= s0_enable;
  end

  // s2: read data registered beside the macros, malformed test ends
  dac_magnitude_compare #(.WIDTH(12)) u_page_cross (
    .left    (s1_addr[11:0]),
    .right   (~s1_last_offset[11:0]),
    .greater (crosses_page)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always @(posedge clk) begin
    s2_rid <= s1_rid;
    s2_page <= s1_addr[45:12];
    s2_malformed <= s1_length_zero | s1_last_offset[12] | crosses_page;
    s2_disabled <= ~s1_enable;
    s2_write <= s1_write;
    s2_tag <= s1_tag;
    s2_epoch <= s1_epoch;
  end

  // s3: compares and tag matches inside the units
  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always @(posedge clk) begin
    s3_rid <= s2_rid;
    s3_page <= s2_page;
    s3_malformed <= s2_malformed;
    s3_disabled <= s2_disabled;
    s3_write <= s2_write;
    s3_tag <= s2_tag;
    s3_epoch <= s2_epoch;
  end

  // s4: verdict in the order of the interface, or miss
  always @* begin
    verdict_miss = 1'b0;
    verdict_fault = FAULT_NONE;
    if (s3_malformed) begin
      verdict_fault = FAULT_MALFORMED;
    end else if (s3_disabled) begin
      verdict_fault = FAULT_DISABLED;
    end else if (!device_hit) begin
      verdict_miss = 1'b1;
    end else if (!device_valid) begin
      verdict_fault = FAULT_NO_DEVICE;
    end else if (!line_hit) begin
      verdict_miss = 1'b1;
    end else if (!range_cover) begin
      verdict_fault = FAULT_NO_RANGE;
    end else if (!range_permit) begin
      verdict_fault = FAULT_PERMISSION;
    end else if (!granule_hit) begin
      verdict_miss = 1'b1;
    end else if (!granule_match) begin
      verdict_fault = FAULT_WORLD;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always @(posedge clk) begin
    s4_miss <= verdict_miss;
    s4_allow <= ~|verdict_fault;
    s4_fault <= verdict_fault;
    s4_rid <= s3_rid;
    s4_page <= s3_page;
    s4_write <= s3_write;
    s4_tag <= s3_tag;
    s4_epoch <= s3_epoch;
  end

  // fill bus register beside the macro row
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_write_beat <= 1'b0;
      fill_read_beat <= 1'b0;
    end else begin
      fill_write_beat <= fill_valid;
      fill_read_beat <= fill_read;
    end
  end

  always @(posedge clk) begin
    fill_index_reg <= fill_index;
    fill_we_reg <= fill_we;
    fill_data_reg <= fill_data;
  end

  // macro port: a fill beat takes the slot, else the check in s0 reads
  assign fill_beat = fill_write_beat | fill_read_beat;
  assign macro_read = s0_valid | fill_read_beat;
  assign macro_write = {9{fill_write_beat}} & fill_we_reg;
  assign macro_select = {9{macro_read}} | macro_write;
  assign context_index = fill_beat ? fill_index_reg : lookup_index;
  assign granule_set = fill_beat ? fill_index_reg : s0_addr[23:16];

  // read data is valid only after a read, so the s2 rows load on this
  always @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_read;
    end
  end

  dac_sram_256x64 u_context_ram (
    .clk   (clk),
    .ce    (macro_select[0]),
    .we    (macro_write[0]),
    .addr  (context_index),
    .wdata (fill_data_reg),
    .rdata (context_data)
  );

  dac_sram_256x64 u_range_ram0 (
    .clk   (clk),
    .ce    (macro_select[1]),
    .we    (macro_write[1]),
    .addr  (context_index),
    .wdata (fill_data_reg),
    .rdata (range_data0)
  );

  dac_sram_256x64 u_range_ram1 (
    .clk   (clk),
    .ce    (macro_select[2]),
    .we    (macro_write[2]),
    .addr  (context_index),
    .wdata (fill_data_reg),
    .rdata (range_data1)
  );

  dac_sram_256x64 u_range_ram2 (
    .clk   (clk),
    .ce    (macro_select[3]),
    .we    (macro_write[3]),
    .addr  (context_index),
    .wdata (fill_data_reg),
    .rdata (range_data2)
  );

  dac_sram_256x64 u_range_ram3 (
    .clk   (clk),
    .ce    (macro_select[4]),
    .we    (macro_write[4]),
    .addr  (context_index),
    .wdata (fill_data_reg),
    .rdata (range_data3)
  );

  dac_sram_256x32 u_range_tag_ram (
    .clk   (clk),
    .ce    (macro_select[5]),
    .we    (macro_write[5]),
    .addr  (context_index),
    .wdata (fill_data_reg[31:0]),
    .rdata (range_tag_data)
  );

  dac_sram_256x64 u_granule_ram0 (
    .clk   (clk),
    .ce    (macro_select[6]),
    .we    (macro_write[6]),
    .addr  (granule_set),
    .wdata (fill_data_reg),
    .rdata (granule_data0)
  );

  dac_sram_256x64 u_granule_ram1 (
    .clk   (clk),
    .ce    (macro_select[7]),
    .we    (macro_write[7]),
    .addr  (granule_set),
    .wdata (fill_data_reg),
    .rdata (granule_data1)
  );

  dac_sram_256x64 u_granule_tag_ram (
    .clk   (clk),
    .ce    (macro_select[8]),
    .we    (macro_write[8]),
    .addr  (granule_set),
    .wdata (fill_data_reg),
    .rdata (granule_tag_data)
  );

  // lookup units
  dac_context_lookup u_context_lookup (
    .clk               (clk),
    .scan_en           (scan_en),
    .lookup_rid        (s0_rid),
    .lookup_index      (lookup_index),
    .read_done         (read_done),
    .read_data         (context_data[13:0]),
    .check_context_tag (s2_rid[15:8]),
    .device_hit        (device_hit),
    .device_valid      (device_valid),
    .device_world      (device_world)
  );

  dac_range_match u_range_match (
    .clk             (clk),
    .scan_en         (scan_en),
    .read_done       (read_done),
    .descriptor_data ({range_data3[62:0], range_data2[62:0], range_data1[62:0], range_data0[62:0]}),
    .tag_data        (range_tag_data),
    .check_region    (s2_page[33:4]),
    .check_write     (s2_write),
    .line_hit        (line_hit),
    .range_cover     (range_cover),
    .range_permit    (range_permit)
  );

  dac_granule_check u_granule_check (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_done     (read_done),
    .way0_data     (granule_data0),
    .way1_data     (granule_data1),
    .tag_data      (granule_tag_data[46:0]),
    .check_tag     (s2_page[33:12]),
    .check_granule (s2_page[3:0]),
    .device_world  (device_world),
    .granule_hit   (granule_hit),
    .granule_match (granule_match),
    .tag_readback  (tag_readback)
  );

  // s5: answer, miss queue or walker answer
  assign answered = s4_valid & ~s4_miss;
  assign missed = s4_valid & s4_miss;
  assign inserted = walk_valid & walk_ready;
  assign answer_push = answered | inserted;
  assign fault_push = (answered & ~s4_allow) | (inserted & ~walk_allow);

  dac_answer_buffer u_answer_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (answer_push),
    .push_tag   (s4_valid ? s4_tag : walk_tag),
    .push_allow (s4_valid ? s4_allow : walk_allow),
    .push_fault (s4_valid ? s4_fault : walk_fault),
    .push_epoch (s4_valid ? s4_epoch : walk_epoch),
    .rsp_valid  (answer_valid),
    .rsp_ready  (rsp_ready),
    .rsp_tag    (rsp_tag),
    .rsp_allow  (rsp_allow),
    .rsp_fault  (rsp_fault),
    .rsp_epoch  (answer_epoch)
  );

  assign rsp_valid = answer_valid & rst_n;

  dac_miss_queue #(.MISS_QUEUE_DEPTH(MISS_QUEUE_DEPTH)) u_miss_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (missed),
    .push_rid   (s4_rid),
    .push_page  (s4_page),
    .push_write (s4_write),
    .push_tag   (s4_tag),
    .push_epoch (s4_epoch),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_rid   (miss_rid),
    .miss_page  (miss_page),
    .miss_write (miss_write),
    .miss_tag   (miss_tag),
    .miss_epoch (miss_epoch)
  );

  dac_fault_queue #(.PIPE(PIPE)) u_fault_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (fault_push),
    .push_page    (s4_valid ? s4_page : walk_page),
    .push_rid     (s4_valid ? s4_rid : walk_rid),
    .push_code    (s4_valid ? s4_fault : walk_fault),
    .push_write   (s4_valid ? s4_write : walk_write),
    .push_open    (fault_open),
    .fault_valid  (fault_valid),
    .fault_ready  (fault_ready),
    .fault_record (fault_record)
  );

  // credits: free entries less the checks in s0 to s4
  assign rsp_taken = rsp_valid & rsp_ready;
  assign miss_taken = miss_valid & miss_ready;
  assign fault_taken = fault_valid & fault_ready;

  // a check leaving s4 frees its fault entry unless it records a denial,
  // and a walker denial takes one more; a merge is charged as a new record
  // and its entry returned a cycle later, which keeps the merge compare
  // out of the ready path
  assign fault_release = s4_valid & ~fault_push;
  assign fault_charge = inserted & ~walk_allow;

  always @(posedge clk) begin
    if (!rst_n) begin
      fault_merged <= 1'b0;
    end else begin
      fault_merged <= fault_push & ~fault_open;
    end
  end

  // early parts of each count; the late port inputs only select below
  always @* begin
    case ({missed, inserted})
      2'b10: answer_base = answer_margin + 4'd1;
      2'b01: answer_base = answer_margin - 4'd1;
      default: answer_base = answer_margin;
    endcase
    miss_base = miss_margin + {4'd0, answered};
    case ({fault_release, fault_charge, fault_merged})
      3'b100: fault_base = fault_margin + 4'd1;
      3'b101: fault_base = fault_margin + 4'd2;
      3'b010: fault_base = fault_margin - 4'd1;
      3'b001: fault_base = fault_margin + 4'd1;
      default: fault_base = fault_margin;
    endcase
  end

  always @* begin
    case ({rsp_taken, accept})
      2'b10: begin
        answer_margin_next = answer_base + 4'd1;
        answer_room = |answer_base;
        answer_walk_room = 1'b1;
      end
      2'b01: begin
        answer_margin_next = answer_base - 4'd1;
        answer_room = answer_base > 4'd2;
        answer_walk_room = |answer_base[3:1];
      end
      default: begin
        answer_margin_next = answer_base;
        answer_room = |answer_base[3:1];
        answer_walk_room = |answer_base;
      end
    endcase
  end

  always @* begin
    case ({miss_taken, accept})
      2'b10: begin
        miss_margin_next = miss_base + 5'd1;
        miss_room = 1'b1;
      end
      2'b01: begin
        miss_margin_next = miss_base - 5'd1;
        miss_room = |miss_base[4:1];
      end
      default: begin
        miss_margin_next = miss_base;
        miss_room = |miss_base;
      end
    endcase
  end

  always @* begin
    case ({fault_taken, accept})
      2'b10: begin
        fault_margin_next = fault_base + 4'd1;
        fault_room = 1'b1;
      end
      2'b01: begin
        fault_margin_next = fault_base - 4'd1;
        fault_room = |fault_base[3:1];
      end
      default: begin
        fault_margin_next = fault_base;
        fault_room = |fault_base;
      end
    endcase
  end

  // accept again only with room for every check in flight and one more,
  // and in the answer buffer one more again for the walker
  assign ready_next = ~hold & ~walk_valid & answer_room & miss_room & fault_room;

  // walker answer enters when s4 will be empty and no check is accepted
  assign walk_ready_next = ~ready_next & ~s3_valid & answer_walk_room & fault_room;

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_margin <= ANSWER_ENTRIES;
      miss_margin <= MISS_ENTRIES;
      fault_margin <= FAULT_ENTRIES;
      ready_reg <= 1'b0;
      walk_ready <= 1'b0;
      quiet <= 1'b0;
    end else begin
      answer_margin <= answer_margin_next;
      miss_margin <= miss_margin_next;
      fault_margin <= fault_margin_next;
      ready_reg <= ready_next;
      walk_ready <= walk_ready_next;
      quiet <= hold & ~accept;
    end
  end

  // outstanding checks per epoch, accepts counted at their own edge
  generate
    for (index = 0; index < 2; index = index + 1) begin : outstanding
      localparam [0:0] EPOCH = index;

      wire       increment;
      wire       decrement;
      reg  [5:0] count;
      reg  [5:0] count_next;
      reg        empty;
      reg        empty_next;

      assign increment = accept & (epoch == EPOCH);
      assign decrement = rsp_taken & (answer_epoch == EPOCH);

      always @* begin
        case ({increment, decrement})
          2'b10: begin
            count_next = count + 6'd1;
            empty_next = 1'b0;
          end
          2'b01: begin
            count_next = count - 6'd1;
            empty_next = count == 6'd1;
          end
          default: begin
            count_next = count;
            empty_next = ~|count;
          end
        endcase
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          count <= 6'd0;
          empty <= 1'b1;
        end else begin
          count <= count_next;
          empty <= empty_next;
        end
      end

      assign epoch_empty[index] = empty;
    end
  endgenerate

endmodule
