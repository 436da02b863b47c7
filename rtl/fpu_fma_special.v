// ---------------------------------------------------------------------------
// fpu_fma_special.v
// Operand classes, signs and special results
// ---------------------------------------------------------------------------

module fpu_fma_special (
  input  wire [63:0] operand_a,
  input  wire [63:0] operand_b,
  input  wire [63:0] operand_c,
  input  wire        negate_product,
  input  wire        negate_addend,
  output wire        product_sign,
  output wire        addend_sign,
  output wire        product_zero,
  output wire        addend_zero,
  output wire        special_nan,
  output wire        special_infinity,
  output wire        special_sign,
  output wire        invalid
);

  // Operand classes
  wire top_a  = &operand_a[62:52];
  wire top_b  = &operand_b[62:52];
  wire top_c  = &operand_c[62:52];
  wire low_a  = ~|operand_a[62:52];
  wire low_b  = ~|operand_b[62:52];
  wire low_c  = ~|operand_c[62:52];
  wire bare_a = ~|operand_a[51:0];
  wire bare_b = ~|operand_b[51:0];
  wire bare_c = ~|operand_c[51:0];

  wire nan_a       = top_a & ~bare_a;
  wire nan_b       = top_b & ~bare_b;
  wire nan_c       = top_c & ~bare_c;
  wire signaling_a = nan_a & ~operand_a[51];
  wire signaling_b = nan_b & ~operand_b[51];
  wire signaling_c = nan_c & ~operand_c[51];
  wire infinite_a  = top_a & bare_a;
  wire infinite_b  = top_b & bare_b;
  wire infinite_c  = top_c & bare_c;
  wire zero_a      = low_a & bare_a;
  wire zero_b      = low_b & bare_b;
  wire zero_c      = low_c & bare_c;

  // Signs after negation
  assign product_sign = operand_a[63] ^ operand_b[63] ^ negate_product;
  assign addend_sign  = operand_c[63] ^ negate_addend;

  assign product_zero = zero_a | zero_b;
  assign addend_zero  = zero_c;

  // Invalid operations
  wire infinite_product = infinite_a | infinite_b;
  wire invalid_product  = (infinite_a & zero_b) | (zero_a & infinite_b);
  wire invalid_sum      = infinite_product & ~nan_a & ~nan_b & infinite_c & (product_sign ^ addend_sign);

  assign invalid          = signaling_a | signaling_b | signaling_c | invalid_product | invalid_sum;
  assign special_nan      = nan_a | nan_b | nan_c | invalid;
  assign special_infinity = ~special_nan & (infinite_product | infinite_c);
  assign special_sign     = infinite_product ? product_sign : addend_sign;

endmodule
