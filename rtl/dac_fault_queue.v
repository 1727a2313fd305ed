module dac_fault_queue #(
  parameter PIPE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        push_valid,
  input  wire [33:0] push_page,
  input  wire [15:0] push_rid,
  input  wire [3:0]  push_code,
  input  wire        push_write,
  output wire        push_open,

  output reg         fault_valid,
  input  wire        fault_ready,
  output wire [63:0] fault_record
);

  localparam SLOTS = 8;
  localparam KEY = 55;
  localparam WIDTH = 63;
  localparam [0:0] PORT = (PIPE != 0) ? 1'b1 : 1'b0;

  wire [KEY-1:0]         push_key;
  wire [7:0]             push_count;
  wire [WIDTH-1:0]       push_word;
  wire [SLOTS*WIDTH-1:0] slot_words;
  reg  [WIDTH-1:0]       head_word;
  reg  [SLOTS-1:0]       write_slot;
  reg  [SLOTS-1:0]       newest_slot;
  reg  [SLOTS-1:0]       read_slot;
  reg  [3:0]             count;
  reg  [3:0]             count_next;
  reg                    several;

  wire                   key_clk;
  reg  [KEY-1:0]         newest_key;
  reg  [7:0]             newest_count;
  wire                   merge;
  wire                   pop;

  integer slot;
  genvar index;

  assign push_key = {push_page, push_rid, push_code, push_write};
  assign pop = fault_valid & fault_ready;

  // merge into the newest record unless it is the head on offer, whose
  // payload must hold still while fault_valid is high
  assign merge = push_valid & several & (push_key == newest_key) & ~(&newest_count);
  assign push_open = push_valid & ~merge;
  assign push_count = merge ? newest_count + 8'd1 : 8'd1;
  assign push_word = {push_key, push_count};

  // storage, one clock gate per entry
  generate
    for (index = 0; index < SLOTS; index = index + 1) begin : entry
      wire             slot_clk;
      reg  [WIDTH-1:0] word;

      dac_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push_open & write_slot[index]) | (merge & newest_slot[index])),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= push_word;
      end

      assign slot_words[WIDTH*index +: WIDTH] = word;
    end
  endgenerate

  // copy of the newest key for the merge compare
  dac_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (push_open),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always @(posedge key_clk) begin
    newest_key <= push_key;
  end

  always @(posedge clk) begin
    if (push_valid) begin
      newest_count <= push_count;
    end
  end

  // head of the queue
  always @* begin
    head_word = {WIDTH{1'b0}};
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      head_word = head_word | (slot_words[WIDTH*slot +: WIDTH] & {WIDTH{read_slot[slot]}});
    end
  end

  assign fault_record = {head_word[WIDTH-1:8], PORT, head_word[7:0]};

  // pointers and occupancy
  always @* begin
    case ({push_open, pop})
      2'b10: count_next = count + 4'd1;
      2'b01: count_next = count - 4'd1;
      default: count_next = count;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
      newest_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
      read_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
      count <= 4'd0;
      several <= 1'b0;
      fault_valid <= 1'b0;
    end else begin
      if (push_open) begin
        newest_slot <= write_slot;
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      count <= count_next;
      several <= |count_next[3:1];
      fault_valid <= |count_next;
    end
  end

endmodule
