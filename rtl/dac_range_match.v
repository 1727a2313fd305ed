module dac_range_match (
  input  wire         clk,
  input  wire         scan_en,

  input  wire         read_done,
  input  wire [251:0] descriptor_data,
  input  wire [31:0]  tag_data,

  input  wire [29:0]  check_region,
  input  wire         check_write,

  output reg          line_hit,
  output wire         range_cover,
  output wire         range_permit
);

  wire         tag_clk;
  reg  [31:0]  tag;
  wire [3:0]   below_start;
  wire         above_span;
  wire [3:0]   covered;
  wire [3:0]   permitted;

  genvar index;

  // one row of flip-flops beside each descriptor macro
  generate
    for (index = 0; index < 4; index = index + 1) begin : descriptor
      wire        row_clk;
      reg  [62:0] word;
      wire        above_end;
      reg         covers;
      reg         permits;

      dac_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        word <= descriptor_data[63*index +: 63];
      end

      // region against start and end
      dac_magnitude_compare #(.WIDTH(30)) u_start (
        .left    (word[32:3]),
        .right   (check_region),
        .greater (below_start[index])
      );

      dac_magnitude_compare #(.WIDTH(30)) u_end (
        .left    (check_region),
        .right   (word[62:33]),
        .greater (above_end)
      );

      always @(posedge clk) begin
        covers <= word[0] & ~below_start[index] & ~above_end;
        permits <= check_write ? word[2] : word[1];
      end

      assign covered[index] = covers;
      assign permitted[index] = permits;
    end
  endgenerate

  dac_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge tag_clk) begin
    tag <= tag_data;
  end

  // line span, whose first start is the start of descriptor 0
  dac_magnitude_compare #(.WIDTH(30)) u_span (
    .left    (check_region),
    .right   (tag[31:2]),
    .greater (above_span)
  );

  always @(posedge clk) begin
    line_hit <= tag[0] & (tag[1] | ~below_start[0]) & ~above_span;
  end

  // descriptor select, at most one covers
  assign range_cover = |covered;
  assign range_permit = |(covered & permitted);

endmodule
