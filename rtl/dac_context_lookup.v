module dac_context_lookup (
  input  wire        clk,
  input  wire        scan_en,

  input  wire [15:0] lookup_rid,
  output wire [7:0]  lookup_index,

  input  wire        read_done,
  input  wire [13:0] read_data,

  input  wire [7:0]  check_context_tag,
  output reg         device_hit,
  output reg         device_valid,
  output reg  [3:0]  device_world
);

  wire       row_clk;
  reg        entry_cached;
  reg  [7:0] entry_tag;
  reg        entry_valid;
  reg  [3:0] entry_world;

  assign lookup_index = lookup_rid[15:8] ^ lookup_rid[7:0];

  // read data beside the macro
  dac_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always @(posedge row_clk) begin
    entry_cached <= read_data[0];
    entry_tag <= read_data[8:1];
    entry_valid <= read_data[9];
    entry_world <= read_data[13:10];
  end

  // tag match
  always @(posedge clk) begin
    device_hit <= entry_cached & (entry_tag == check_context_tag);
    device_valid <= entry_valid;
    device_world <= entry_world;
  end

endmodule
