// ---------------------------------------------------------------------------
// fpu_fma_merge.v
// Adds the aligned addend to the carry-save product
// ---------------------------------------------------------------------------

module fpu_fma_merge (
  input  wire [108:0] product_sum,
  input  wire [108:0] product_carry,
  input  wire [110:0] addend,
  output wire [110:0] sum,
  output wire [111:3] carry
);

  // The product rows add up to the product plus 2^108 (field bit 110). A row
  // of ones from field bit 110 upward takes that offset away again. Only one
  // of the two rows can hold bit 108, so it shares a column with the ones.
  wire [110:0] upper = {1'b1, product_sum[107:0], 2'b00};
  wire [110:0] lower = {product_sum[108] | product_carry[108], product_carry[107:0], 2'b00};

  // Row of 3:2 counters, the two lowest carries are zero
  assign sum   = upper ^ lower ^ addend;
  assign carry = (upper[110:2] & lower[110:2]) | (upper[110:2] & addend[110:2]) | (lower[110:2] & addend[110:2]);

endmodule
