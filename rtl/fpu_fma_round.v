// ---------------------------------------------------------------------------
// fpu_fma_round.v
// Rounding, overflow, special results and flags
// ---------------------------------------------------------------------------

module fpu_fma_round (
  input  wire [11:0] field,
  input  wire [51:0] fraction,
  input  wire        round_bit,
  input  wire        sticky_bit,
  input  wire        subnormal,
  input  wire        wide_round,
  input  wire        sign,
  input  wire [1:0]  mode,
  input  wire        zero,
  input  wire        special_nan,
  input  wire        special_infinity,
  input  wire        special_sign,
  input  wire        invalid,
  output wire [63:0] result,
  output wire [4:0]  flags
);

  localparam [1:0] NEAREST     = 2'd0;
  localparam [1:0] TOWARD_ZERO = 2'd1;
  localparam [1:0] DOWNWARD    = 2'd2;
  localparam [1:0] UPWARD      = 2'd3;

  localparam [63:0] DEFAULT_NAN = 64'h7FF8_0000_0000_0000;
  localparam [62:0] INFINITY    = 63'h7FF0_0000_0000_0000;
  localparam [62:0] LARGEST     = 63'h7FEF_FFFF_FFFF_FFFF;

  wire [63:0] unrounded = {field, fraction};
  wire        inexact   = round_bit | sticky_bit;

  // Increment decision
  reg increment;

  always @(*) begin
    case (mode)
      NEAREST     : increment = round_bit & (sticky_bit | fraction[0]);
      TOWARD_ZERO : increment = 1'b0;
      DOWNWARD    : increment = sign & inexact;
      default     : increment = ~sign & inexact;
    endcase
  end

  wire [63:0] rounded  = increment ? unrounded + 64'd1 : unrounded;
  wire        overflow = rounded[63] | &rounded[62:52];

  // Tininess after rounding: a subnormal is tiny unless rounding it to 53
  // bits would reach 2^-1022. That window is the fraction and round bit.
  wire all_ones = &{fraction, round_bit};

  reg wide_increment;

  always @(*) begin
    case (mode)
      NEAREST     : wide_increment = wide_round;
      TOWARD_ZERO : wide_increment = 1'b0;
      DOWNWARD    : wide_increment = sign & sticky_bit;
      default     : wide_increment = ~sign & sticky_bit;
    endcase
  end

  wire tiny = subnormal & ~(all_ones & wide_increment);

  // Overflow result by mode
  wire to_infinity = (mode == NEAREST) | ((mode == DOWNWARD) & sign) | ((mode == UPWARD) & ~sign);

  wire [62:0] magnitude = overflow ? (to_infinity ? INFINITY : LARGEST) : rounded[62:0];

  assign result = special_nan      ? DEFAULT_NAN :
                  special_infinity ? {special_sign, INFINITY} :
                  zero             ? {sign, 63'b0} :
                                     {sign, magnitude};

  wire ordinary = ~special_nan & ~special_infinity & ~zero;

  assign flags = {invalid, 1'b0, ordinary & overflow, ordinary & tiny & inexact, ordinary & (inexact | overflow)};

endmodule
