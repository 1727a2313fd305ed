module dac_cdc_fifo #(
  parameter WIDTH = 32,
  parameter ADDRESS_BITS = 2
) (
  input  wire             test_enable,

  input  wire             write_clk,
  input  wire             write_hold,
  input  wire             write_clear,
  input  wire             write_valid,
  output wire             write_ready,
  input  wire [WIDTH-1:0] write_data,

  input  wire             read_clk,
  input  wire             read_hold,
  input  wire             read_clear,
  output wire             read_valid,
  input  wire             read_ready,
  output wire [WIDTH-1:0] read_data
);

  localparam DEPTH = 1 << ADDRESS_BITS;
  localparam [ADDRESS_BITS:0] ONE = 1;
  localparam [ADDRESS_BITS:0] WRAP = 3 << (ADDRESS_BITS - 1);

  reg  [ADDRESS_BITS:0]    write_binary;
  reg  [ADDRESS_BITS:0]    write_gray;
  reg                      write_not_full;
  wire [ADDRESS_BITS:0]    write_binary_next;
  wire [ADDRESS_BITS:0]    write_gray_next;
  wire [ADDRESS_BITS:0]    read_gray_synced;
  wire                     push;

  reg  [ADDRESS_BITS:0]    read_binary;
  reg  [ADDRESS_BITS:0]    read_gray;
  reg                      read_not_empty;
  wire [ADDRESS_BITS:0]    read_binary_next;
  wire [ADDRESS_BITS:0]    read_gray_next;
  wire [ADDRESS_BITS:0]    write_gray_synced;
  wire                     pop;

  wire [WIDTH*DEPTH-1:0]   storage;

  // write side
  assign write_ready = write_not_full & ~write_hold;
  assign push = write_valid & write_ready;
  assign write_binary_next = push ? write_binary + ONE : write_binary;
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  // a clear must come only while the other side holds, because the jump to
  // zero is not a Gray step
  always @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= {(ADDRESS_BITS + 1){1'b0}};
      write_gray <= {(ADDRESS_BITS + 1){1'b0}};
      write_not_full <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_not_full <= write_gray_next != (read_gray_synced ^ WRAP);
    end
  end

  dac_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  // storage, one clock gate per entry
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      localparam [ADDRESS_BITS-1:0] INDEX = entry;

      wire            entry_clk;
      reg [WIDTH-1:0] word;

      dac_clock_gate u_clock_gate (
        .clk         (write_clk),
        .enable      (push & (write_binary[ADDRESS_BITS-1:0] == INDEX)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= write_data;
      end

      assign storage[entry*WIDTH +: WIDTH] = word;
    end
  endgenerate

  // read side
  assign read_valid = read_not_empty & ~read_hold;
  assign pop = read_valid & read_ready;
  assign read_binary_next = pop ? read_binary + ONE : read_binary;
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]*WIDTH +: WIDTH];

  always @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= {(ADDRESS_BITS + 1){1'b0}};
      read_gray <= {(ADDRESS_BITS + 1){1'b0}};
      read_not_empty <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_not_empty <= read_gray_next != write_gray_synced;
    end
  end

  dac_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

endmodule
