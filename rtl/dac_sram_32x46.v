module dac_sram_32x46 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [4:0]  addr,
  input  wire [45:0] wdata,
  output wire [45:0] rdata
);

  fakeram_32x46 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
