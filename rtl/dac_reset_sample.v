module dac_reset_sample (
  input  wire clk,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset_n_out
);

  reg sample;

  // one flip-flop samples the port beside its synchronizer and gives the reset
  // an edge early, for a port whose partner shares the reset. its
  // metastability reaches only the gates that it drives. when the port falls
  // near an edge it may disagree with the synchronizer's first stage, so the
  // gate closes or the logic resets one edge later, and either keeps the
  // partner's rules.
  always @(posedge clk) begin
    sample <= reset_n_in;
  end

  // scan bypass, as in the synchronizer
  assign reset_n_out = test_mode ? reset_n_in : sample;

endmodule
