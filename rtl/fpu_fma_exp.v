// ---------------------------------------------------------------------------
// fpu_fma_exp.v
// Addend shift and exponent of the sum field
// ---------------------------------------------------------------------------

module fpu_fma_exp (
  input  wire [10:0] exponent_a,
  input  wire [10:0] exponent_b,
  input  wire [10:0] exponent_c,
  input  wire        product_zero,
  output wire [7:0]  shift,
  output wire [11:0] top_exponent
);

  // Subnormals count as exponent 1
  wire [12:0] biased_a = {2'b00, exponent_a[10:1], exponent_a[0] | ~|exponent_a};
  wire [12:0] biased_b = {2'b00, exponent_b[10:1], exponent_b[0] | ~|exponent_b};
  wire [12:0] biased_c = {2'b00, exponent_c[10:1], exponent_c[0] | ~|exponent_c};

  // Exponent of field bit 162, which lies 56 places above the product's unit
  // bit (exponent a + b - 1023) and holds the unshifted addend's leading bit
  wire [12:0] product_exponent = biased_a + biased_b - 13'd967;
  wire [12:0] distance         = product_exponent - biased_c;

  // A zero product leaves the addend unshifted
  wire product_above = ~product_zero & ~distance[12] & |distance[11:0];
  wire saturated     = |distance[11:8];

  assign shift        = product_above ? (saturated ? 8'hFF : distance[7:0]) : 8'h00;
  assign top_exponent = product_above ? product_exponent[11:0] : biased_c[11:0];

endmodule
