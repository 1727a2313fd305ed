module dac_magnitude_compare #(
  parameter WIDTH = 30
) (
  input  wire [WIDTH-1:0] left,
  input  wire [WIDTH-1:0] right,
  output wire             greater
);

  // binary tree over 32 leaves, five levels whatever the width
  localparam LEAVES = 32;

  wire [2*LEAVES-1:1] node_greater;
  wire [2*LEAVES-1:1] node_equal;

  genvar index;

  // leaves, padded with equal bits
  generate
    for (index = 0; index < LEAVES; index = index + 1) begin : leaf
      if (index < WIDTH) begin : used
        assign node_greater[LEAVES + index] = left[index] & ~right[index];
        assign node_equal[LEAVES + index] = ~(left[index] ^ right[index]);
      end else begin : padding
        assign node_greater[LEAVES + index] = 1'b0;
        assign node_equal[LEAVES + index] = 1'b1;
      end
    end
  endgenerate

  // upper half decides unless equal
  generate
    for (index = 1; index < LEAVES; index = index + 1) begin : node
      assign node_greater[index] = node_greater[2*index + 1] | (node_equal[2*index + 1] & node_greater[2*index]);
      assign node_equal[index] = node_equal[2*index + 1] & node_equal[2*index];
    end
  endgenerate

  assign greater = node_greater[1];

endmodule
