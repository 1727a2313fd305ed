module dac_granule_check (
  input  wire        clk,
  input  wire        scan_en,

  input  wire        read_done,
  input  wire [63:0] way0_data,
  input  wire [63:0] way1_data,
  input  wire [46:0] tag_data,

  input  wire [21:0] check_tag,
  input  wire [3:0]  check_granule,
  input  wire [3:0]  device_world,

  output wire        granule_hit,
  output wire        granule_match,
  output wire [46:0] tag_readback
);

  wire [1:0]  way_clk;
  wire        tag_clk;
  reg  [63:0] way0_read;
  reg  [63:0] way1_read;
  reg  [46:0] tag_read;

  reg  [1:0]  way_hit;
  reg  [63:0] way0_word;
  reg  [63:0] way1_word;
  reg  [15:0] granule_select;

  wire [3:0]  way0_attribute;
  wire [3:0]  way1_attribute;
  wire [1:0]  way_match;

  genvar bit_index;
  genvar granule;

  // read data beside each macro
  dac_clock_gate u_way0_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (way_clk[0])
  );

  dac_clock_gate u_way1_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (way_clk[1])
  );

  dac_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always @(posedge way_clk[0]) begin
    way0_read <= way0_data;
  end

  always @(posedge way_clk[1]) begin
    way1_read <= way1_data;
  end

  always @(posedge tag_clk) begin
    tag_read <= tag_data;
  end

  assign tag_readback = tag_read;

  // two-way tag match
  always @(posedge clk) begin
    way_hit[0] <= tag_read[0] & (tag_read[22:1] == check_tag);
    way_hit[1] <= tag_read[23] & (tag_read[45:24] == check_tag);
    way0_word <= way0_read;
    way1_word <= way1_read;
    granule_select <= 16'd1 << check_granule;
  end

  // attribute select, one-hot over the sixteen granules
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : attribute_bit
      wire [15:0] way0_column;
      wire [15:0] way1_column;
      for (granule = 0; granule < 16; granule = granule + 1) begin : column
        assign way0_column[granule] = way0_word[4*granule + bit_index];
        assign way1_column[granule] = way1_word[4*granule + bit_index];
      end

      assign way0_attribute[bit_index] = |(way0_column & granule_select);
      assign way1_attribute[bit_index] = |(way1_column & granule_select);
    end
  endgenerate

  // world match, attribute 15 matches every world
  assign way_match[0] = (way0_attribute == device_world) | (&way0_attribute);
  assign way_match[1] = (way1_attribute == device_world) | (&way1_attribute);

  assign granule_hit = |way_hit;
  assign granule_match = |(way_hit & way_match);

endmodule
