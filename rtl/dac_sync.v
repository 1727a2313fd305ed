module dac_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] sync_meta;
  reg [WIDTH-1:0] sync_out;

  always @(posedge clk) begin
    sync_meta <= data_in;
    sync_out <= sync_meta;
  end

  assign data_out = sync_out;

endmodule
