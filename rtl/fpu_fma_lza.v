// ---------------------------------------------------------------------------
// fpu_fma_lza.v
// Leading-zero anticipation with subnormal shift limit
// ---------------------------------------------------------------------------

module fpu_fma_lza (
  input  wire [163:0] in_a,
  input  wire [163:0] in_b,
  input  wire [11:0]  top_exponent,
  output wire [7:0]   count
);

  // Taken one place wider, the rows always differ at bit 164 (one holds the
  // addend's sign, the other its complement), so a propagate stands in for it.
  wire [165:0] extended_a = {1'b1, in_a, 1'b0};
  wire [165:0] extended_b = {1'b0, in_b, 1'b0};

  wire [165:2] propagate = extended_a[165:2] ^ extended_b[165:2];
  wire [164:0] both      = extended_a[164:0] & extended_b[164:0];
  wire [164:0] neither   = ~extended_a[164:0] & ~extended_b[164:0];

  // Indicator, exact or one place above the leading digit of the sum
  wire [163:0] indicator;

  genvar position;
  generate
    for (position = 0; position < 164; position = position + 1) begin : mark
      assign indicator[position] = (propagate[position+2] & ((both[position+1] & ~neither[position]) | (neither[position+1] & ~both[position])))
                                 | (~propagate[position+2] & ((neither[position+1] & ~neither[position]) | (both[position+1] & ~both[position])));
    end
  endgenerate

  // The shift stops where the exponent reaches 1
  wire [162:0] limit;

  generate
    for (position = 0; position < 163; position = position + 1) begin : bound
      assign limit[position] = (top_exponent == 12'd163 - position);
    end
  endgenerate

  // A mark at bit 163 can only mean a leading digit at bit 162
  wire [162:0] marked = {indicator[162] | indicator[163], indicator[161:0]} | limit;

  fpu_fma_lzc #(
    .WIDTH (163),
    .BITS  (8)
  ) u_lzc (
    .value (marked),
    .count (count)
  );

endmodule
