module fakeram_32x46 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [45:0] rd_out;
  input [4:0] addr_in;
  input we_in;
  input [45:0] wd_in;
  input clk;
  input ce_in;

  reg [45:0] mem [0:31];
  integer i;

  // the macro has no reset, so it starts with arbitrary contents
  initial begin
    for (i = 0; i < 32; i = i + 1)
      mem[i] = {$random, $random};
    rd_out = {$random, $random};
  end

  // A write overwrites the word and the read returns the old word. Without
  // ce_in the output turns to noise, where the kit's model gives X.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {$random, $random};
    end
  end

endmodule
