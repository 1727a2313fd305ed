module dac_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset_n_out
);

  reg sync_meta;
  reg sync_out;

  always @(posedge clk) begin
    sync_meta <= reset_n_in;
    sync_out <= sync_meta;
  end

  // scan bypass, so the port resets every flip-flop directly
  assign reset_n_out = test_mode ? reset_n_in : sync_out;

endmodule
