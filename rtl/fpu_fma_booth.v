// ---------------------------------------------------------------------------
// fpu_fma_booth.v
// Radix-4 Booth recoder for the multiplier significand
// ---------------------------------------------------------------------------

module fpu_fma_booth (
  input  wire [52:0] multiplier,
  output wire [25:0] negative,
  output wire [26:0] times_one,
  output wire [26:0] times_two
);

  wire [54:0] padded = {1'b0, multiplier, 1'b0};

  genvar digit;
  generate
    for (digit = 0; digit < 27; digit = digit + 1) begin : recode
      wire high   = padded[2*digit+2];
      wire middle = padded[2*digit+1];
      wire low    = padded[2*digit];

      assign times_one[digit] = middle ^ low;
      assign times_two[digit] = (high & ~middle & ~low) | (~high & middle & low);

      // The top digit sees a zero above the hidden bit, so it is never negative.
      if (digit < 26) begin : sign
        assign negative[digit] = high & ~(middle & low);
      end
    end
  endgenerate

endmodule
