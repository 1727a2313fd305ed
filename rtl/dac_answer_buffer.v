module dac_answer_buffer (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,

  input  wire       push_valid,
  input  wire [7:0] push_tag,
  input  wire       push_allow,
  input  wire [3:0] push_fault,
  input  wire       push_epoch,

  output reg        rsp_valid,
  input  wire       rsp_ready,
  output reg  [7:0] rsp_tag,
  output reg        rsp_allow,
  output reg  [3:0] rsp_fault,
  output reg        rsp_epoch
);

  // seven stored answers behind the answer register make eight entries
  localparam SLOTS = 7;
  localparam WIDTH = 14;

  wire [WIDTH-1:0]       push_word;
  wire [SLOTS*WIDTH-1:0] slot_words;
  reg  [WIDTH-1:0]       stored_word;
  reg  [SLOTS-1:0]       write_slot;
  reg  [SLOTS-1:0]       read_slot;
  reg  [2:0]             stored_count;
  reg  [2:0]             stored_count_next;
  reg                    stored;

  wire load;
  wire bypass;
  wire store;
  wire unload;

  integer slot;
  genvar index;

  assign push_word = {push_tag, push_allow, push_fault, push_epoch};

  // answer register loads when empty or taken
  assign load = ~rsp_valid | rsp_ready;
  assign bypass = load & ~stored;
  assign store = push_valid & ~bypass;
  assign unload = load & stored;

  // storage, written on every push; the pointer moves only when stored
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

  always @* begin
    stored_word = {WIDTH{1'b0}};
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      stored_word = stored_word | (slot_words[WIDTH*slot +: WIDTH] & {WIDTH{read_slot[slot]}});
    end
  end

  // pointers and occupancy
  always @* begin
    case ({store, unload})
      2'b10: stored_count_next = stored_count + 3'd1;
      2'b01: stored_count_next = stored_count - 3'd1;
      default: stored_count_next = stored_count;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
      read_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
      stored_count <= 3'd0;
      stored <= 1'b0;
    end else begin
      if (store) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (unload) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      stored_count <= stored_count_next;
      stored <= |stored_count_next;
    end
  end

  // answer register
  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_tag <= 8'd0;
      rsp_allow <= 1'b0;
      rsp_fault <= 4'd0;
      rsp_epoch <= 1'b0;
    end else if (load) begin
      rsp_valid <= stored | push_valid;
      if (stored) begin
        {rsp_tag, rsp_allow, rsp_fault, rsp_epoch} <= stored_word;
      end else begin
        {rsp_tag, rsp_allow, rsp_fault, rsp_epoch} <= push_word;
      end
    end
  end

endmodule
