// ---------------------------------------------------------------------------
// fpu_fma.v
// Pipelined binary64 fused multiply-add unit
// ---------------------------------------------------------------------------

module fpu_fma (
  input  wire        clk,
  input  wire        rst,
  input  wire        x1_valid,
  input  wire [63:0] x1_a,
  input  wire [63:0] x1_b,
  input  wire [63:0] x1_c,
  input  wire        x1_neg_prod,
  input  wire        x1_neg_add,
  input  wire [1:0]  x1_rnd,
  output wire        rn_valid,
  output wire [63:0] rn_result,
  output wire [4:0]  rn_flags
);

  localparam [1:0] DOWNWARD = 2'd2;

  // ---------------------------------------------------------------------------
  // X1: Booth recoding
  // ---------------------------------------------------------------------------

  // The multiplier arrives late through the crossbar, only the recoding
  // follows it in this cycle.
  wire [25:0] x1_negative;
  wire [26:0] x1_times_one;
  wire [26:0] x1_times_two;

  fpu_fma_booth u_booth (
    .multiplier ({|x1_a[62:52], x1_a[51:0]}),
    .negative   (x1_negative),
    .times_one  (x1_times_one),
    .times_two  (x1_times_two)
  );

  reg         m1_valid;
  reg  [25:0] m1_negative;
  reg  [26:0] m1_times_one;
  reg  [26:0] m1_times_two;
  reg  [63:0] m1_a;
  reg  [63:0] m1_b;
  reg         m1_b_hidden;
  reg  [63:0] m1_c;
  reg         m1_neg_prod;
  reg         m1_neg_add;
  reg  [1:0]  m1_rnd;

  always @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= x1_valid;
    end
  end

  always @(posedge clk) begin
    m1_negative  <= x1_negative;
    m1_times_one <= x1_times_one;
    m1_times_two <= x1_times_two;
    m1_a         <= x1_a;
    m1_b         <= x1_b;
    m1_b_hidden  <= |x1_b[62:52];
    m1_c         <= x1_c;
    m1_neg_prod  <= x1_neg_prod;
    m1_neg_add   <= x1_neg_add;
    m1_rnd       <= x1_rnd;
  end

  // ---------------------------------------------------------------------------
  // M1: partial products, first tree levels, exponents, classes
  // ---------------------------------------------------------------------------

  // Partial products and the first five tree levels, the register into M2
  // and the last two levels sit inside the multiplier.
  wire [108:0] m2_product_sum;
  wire [108:0] m2_product_carry;

  fpu_fma_multiply u_multiply (
    .clk           (clk),
    .multiplicand  ({m1_b_hidden, m1_b[51:0]}),
    .negative      (m1_negative),
    .times_one     (m1_times_one),
    .times_two     (m1_times_two),
    .product_sum   (m2_product_sum),
    .product_carry (m2_product_carry)
  );

  wire m1_product_sign;
  wire m1_addend_sign;
  wire m1_product_zero;
  wire m1_addend_zero;
  wire m1_special_nan;
  wire m1_special_infinity;
  wire m1_special_sign;
  wire m1_invalid;

  fpu_fma_special u_special (
    .operand_a        (m1_a),
    .operand_b        (m1_b),
    .operand_c        (m1_c),
    .negate_product   (m1_neg_prod),
    .negate_addend    (m1_neg_add),
    .product_sign     (m1_product_sign),
    .addend_sign      (m1_addend_sign),
    .product_zero     (m1_product_zero),
    .addend_zero      (m1_addend_zero),
    .special_nan      (m1_special_nan),
    .special_infinity (m1_special_infinity),
    .special_sign     (m1_special_sign),
    .invalid          (m1_invalid)
  );

  wire [7:0]  m1_shift;
  wire [11:0] m1_top_exponent;

  fpu_fma_exp u_exp (
    .exponent_a   (m1_a[62:52]),
    .exponent_b   (m1_b[62:52]),
    .exponent_c   (m1_c[62:52]),
    .product_zero (m1_product_zero),
    .shift        (m1_shift),
    .top_exponent (m1_top_exponent)
  );

  reg         m2_valid;
  reg  [52:0] m2_addend;
  reg  [7:0]  m2_shift;
  reg  [11:0] m2_top_exponent;
  reg         m2_product_sign;
  reg         m2_addend_sign;
  reg         m2_both_zero;
  reg         m2_special_nan;
  reg         m2_special_infinity;
  reg         m2_special_sign;
  reg         m2_invalid;
  reg  [1:0]  m2_rnd;

  always @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always @(posedge clk) begin
    m2_addend           <= {|m1_c[62:52], m1_c[51:0]};
    m2_shift            <= m1_shift;
    m2_top_exponent     <= m1_top_exponent;
    m2_product_sign     <= m1_product_sign;
    m2_addend_sign      <= m1_addend_sign;
    m2_both_zero        <= m1_product_zero & m1_addend_zero;
    m2_special_nan      <= m1_special_nan;
    m2_special_infinity <= m1_special_infinity;
    m2_special_sign     <= m1_special_sign;
    m2_invalid          <= m1_invalid;
    m2_rnd              <= m1_rnd;
  end

  // ---------------------------------------------------------------------------
  // M2: last tree levels, addend alignment, merge
  // ---------------------------------------------------------------------------

  wire         m2_subtract = m2_product_sign ^ m2_addend_sign;
  wire [163:0] m2_aligned;
  wire         m2_sticky;

  fpu_fma_align u_align (
    .significand (m2_addend),
    .shift       (m2_shift),
    .subtract    (m2_subtract),
    .addend      (m2_aligned),
    .sticky      (m2_sticky)
  );

  wire [110:0] m2_sum;
  wire [111:3] m2_carry;

  fpu_fma_merge u_merge (
    .product_sum   (m2_product_sum),
    .product_carry (m2_product_carry),
    .addend        (m2_aligned[110:0]),
    .sum           (m2_sum),
    .carry         (m2_carry)
  );

  reg          ad_valid;
  reg  [110:0] ad_sum;
  reg  [111:3] ad_carry;
  reg  [163:111] ad_addend;
  reg          ad_sticky;
  reg  [11:0]  ad_top_exponent;
  reg          ad_product_sign;
  reg          ad_addend_sign;
  reg          ad_both_zero;
  reg          ad_special_nan;
  reg          ad_special_infinity;
  reg          ad_special_sign;
  reg          ad_invalid;
  reg  [1:0]   ad_rnd;

  always @(posedge clk) begin
    if (rst) begin
      ad_valid <= 1'b0;
    end else begin
      ad_valid <= m2_valid;
    end
  end

  always @(posedge clk) begin
    ad_sum              <= m2_sum;
    ad_carry            <= m2_carry;
    ad_addend           <= m2_aligned[163:111];
    ad_sticky           <= m2_sticky;
    ad_top_exponent     <= m2_top_exponent;
    ad_product_sign     <= m2_product_sign;
    ad_addend_sign      <= m2_addend_sign;
    ad_both_zero        <= m2_both_zero;
    ad_special_nan      <= m2_special_nan;
    ad_special_infinity <= m2_special_infinity;
    ad_special_sign     <= m2_special_sign;
    ad_invalid          <= m2_invalid;
    ad_rnd              <= m2_rnd;
  end

  // ---------------------------------------------------------------------------
  // AD: carry-propagate add, leading-zero anticipation
  // ---------------------------------------------------------------------------

  // Above bit 110 the merged rows are the addend's complement and the addend
  // one place up, so they are rebuilt from the addend alone.
  wire         ad_subtract  = ad_addend[163];
  wire [163:0] ad_row_sum   = {~ad_addend[163:111], ad_sum};
  wire [163:0] ad_row_carry = {ad_addend[162:111], ad_carry, 3'b000};

  wire [163:0] ad_total;
  wire [163:0] ad_total_plus;

  fpu_fma_add #(
    .WIDTH  (164),
    .LEVELS (8)
  ) u_add (
    .in_a     (ad_row_sum),
    .in_b     (ad_row_carry),
    .sum      (ad_total),
    .sum_plus (ad_total_plus)
  );

  wire [7:0] ad_count;

  fpu_fma_lza u_lza (
    .in_a         (ad_row_sum),
    .in_b         (ad_row_carry),
    .top_exponent (ad_top_exponent),
    .count        (ad_count)
  );

  // The inverted addend lacks its +1. Without sticky bits it comes from the
  // compound sum, with them the sticky fraction stands in for it.
  wire ad_exact_sub = ad_subtract & ~ad_sticky;
  wire ad_negative  = ad_subtract & (ad_sticky ? ad_total[163] : ad_total_plus[163]);

  wire [162:0] ad_magnitude = ad_negative  ? ~ad_total[162:0] :
                              ad_exact_sub ? ad_total_plus[162:0] :
                                             ad_total[162:0];

  // Exact zero: the rows add up to -1 only when product and addend cancel
  wire ad_zero = ad_subtract ? (ad_exact_sub & (&(ad_row_sum ^ ad_row_carry))) : ad_both_zero;

  wire ad_sign = ad_zero     ? (ad_subtract ? (ad_rnd == DOWNWARD) : ad_product_sign) :
                 ad_negative ? ad_addend_sign :
                               ad_product_sign;

  reg          nm_valid;
  reg  [162:0] nm_magnitude;
  reg  [7:0]   nm_count;
  reg  [11:0]  nm_top_exponent;
  reg          nm_sticky;
  reg          nm_sign;
  reg          nm_zero;
  reg          nm_special_nan;
  reg          nm_special_infinity;
  reg          nm_special_sign;
  reg          nm_invalid;
  reg  [1:0]   nm_rnd;

  always @(posedge clk) begin
    if (rst) begin
      nm_valid <= 1'b0;
    end else begin
      nm_valid <= ad_valid;
    end
  end

  always @(posedge clk) begin
    nm_magnitude        <= ad_magnitude;
    nm_count            <= ad_count;
    nm_top_exponent     <= ad_top_exponent;
    nm_sticky           <= ad_sticky;
    nm_sign             <= ad_sign;
    nm_zero             <= ad_zero;
    nm_special_nan      <= ad_special_nan;
    nm_special_infinity <= ad_special_infinity;
    nm_special_sign     <= ad_special_sign;
    nm_invalid          <= ad_invalid;
    nm_rnd              <= ad_rnd;
  end

  // ---------------------------------------------------------------------------
  // NM: normalization
  // ---------------------------------------------------------------------------

  wire [11:0] nm_field;
  wire [51:0] nm_fraction;
  wire        nm_round_bit;
  wire        nm_sticky_bit;
  wire        nm_subnormal;
  wire        nm_wide_round;

  fpu_fma_norm u_norm (
    .magnitude    (nm_magnitude),
    .count        (nm_count),
    .top_exponent (nm_top_exponent),
    .sticky_in    (nm_sticky),
    .field        (nm_field),
    .fraction     (nm_fraction),
    .round_bit    (nm_round_bit),
    .sticky_bit   (nm_sticky_bit),
    .subnormal    (nm_subnormal),
    .wide_round   (nm_wide_round)
  );

  reg         rn_valid_q;
  reg  [11:0] rn_field;
  reg  [51:0] rn_fraction;
  reg         rn_round_bit;
  reg         rn_sticky_bit;
  reg         rn_subnormal;
  reg         rn_wide_round;
  reg         rn_sign;
  reg         rn_zero;
  reg         rn_special_nan;
  reg         rn_special_infinity;
  reg         rn_special_sign;
  reg         rn_invalid;
  reg  [1:0]  rn_rnd;

  always @(posedge clk) begin
    if (rst) begin
      rn_valid_q <= 1'b0;
    end else begin
      rn_valid_q <= nm_valid;
    end
  end

  always @(posedge clk) begin
    rn_field            <= nm_field;
    rn_fraction         <= nm_fraction;
    rn_round_bit        <= nm_round_bit;
    rn_sticky_bit       <= nm_sticky_bit;
    rn_subnormal        <= nm_subnormal;
    rn_wide_round       <= nm_wide_round;
    rn_sign             <= nm_sign;
    rn_zero             <= nm_zero;
    rn_special_nan      <= nm_special_nan;
    rn_special_infinity <= nm_special_infinity;
    rn_special_sign     <= nm_special_sign;
    rn_invalid          <= nm_invalid;
    rn_rnd              <= nm_rnd;
  end

  // ---------------------------------------------------------------------------
  // RN: rounding and flags
  // ---------------------------------------------------------------------------

  fpu_fma_round u_round (
    .field            (rn_field),
    .fraction         (rn_fraction),
    .round_bit        (rn_round_bit),
    .sticky_bit       (rn_sticky_bit),
    .subnormal        (rn_subnormal),
    .wide_round       (rn_wide_round),
    .sign             (rn_sign),
    .mode             (rn_rnd),
    .zero             (rn_zero),
    .special_nan      (rn_special_nan),
    .special_infinity (rn_special_infinity),
    .special_sign     (rn_special_sign),
    .invalid          (rn_invalid),
    .result           (rn_result),
    .flags            (rn_flags)
  );

  assign rn_valid = rn_valid_q;

endmodule
