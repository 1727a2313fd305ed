module dac_miss_queue #(
  parameter MISS_QUEUE_DEPTH = 20
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        push_valid,
  input  wire [15:0] push_rid,
  input  wire [33:0] push_page,
  input  wire        push_write,
  input  wire [7:0]  push_tag,
  input  wire        push_epoch,

  output reg         miss_valid,
  input  wire        miss_ready,
  output wire [15:0] miss_rid,
  output wire [33:0] miss_page,
  output wire        miss_write,
  output wire [7:0]  miss_tag,
  output wire        miss_epoch
);

  localparam SLOTS = MISS_QUEUE_DEPTH;
  localparam WIDTH = 60;

  wire [WIDTH-1:0]       push_word;
  wire [SLOTS*WIDTH-1:0] slot_words;
  reg  [WIDTH-1:0]       head_word;
  reg  [SLOTS-1:0]       write_slot;
  reg  [SLOTS-1:0]       read_slot;
  reg  [4:0]             count;
  reg  [4:0]             count_next;
  wire                   pop;

  integer slot;
  genvar index;

  assign push_word = {push_rid, push_page, push_write, push_tag, push_epoch};
  assign pop = miss_valid & miss_ready;

  // storage, one clock gate per entry
  generate
    for (index = 0; index < SLOTS; index = index + 1) begin : entry
      wire             slot_clk;
      reg  [WIDTH-1:0] word;

      dac_clock_gate u_gate (
        .clk         (clk),
        .enable      (push_valid & write_slot[index]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        word <= push_word;
      end

      assign slot_words[WIDTH*index +: WIDTH] = word;
    end
  endgenerate

  // head of the queue
  always @* begin
    head_word = {WIDTH{1'b0}};
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      head_word = head_word | (slot_words[WIDTH*slot +: WIDTH] & {WIDTH{read_slot[slot]}});
    end
  end

  assign {miss_rid, miss_page, miss_write, miss_tag, miss_epoch} = head_word;

  // pointers and occupancy
  always @* begin
    case ({push_valid, pop})
      2'b10: count_next = count + 5'd1;
      2'b01: count_next = count - 5'd1;
      default: count_next = count;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
      read_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
      count <= 5'd0;
      miss_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      count <= count_next;
      miss_valid <= |count_next;
    end
  end

endmodule
