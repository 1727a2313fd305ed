module off_list_cells (clk, a, b, c, sum, carry, y, q);
  input clk;
  input a;
  input b;
  input c;
  output sum;
  output carry;
  output y;
  output q;
  wire n1;
  wire n2;

  FAx1_ASAP7_75t_R adder (.A(a), .B(b), .CI(c), .CON(carry), .SN(sum));
  AO33x2_ASAP7_75t_L wide_and_or (.A1(a), .A2(b), .A3(c), .B1(a), .B2(b), .B3(c), .Y(n1));
  NAND2xp5_ASAP7_75t_SL nand_slvt (.A(n1), .B(c), .Y(n2));
  INVx2_ASAP7_75t_SL inv_slvt (.A(n2), .Y(y));
  DFFHQNx1_ASAP7_75t_R weak_flop (.CLK(clk), .D(n2), .QN(q));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
