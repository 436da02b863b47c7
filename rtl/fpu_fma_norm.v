// ---------------------------------------------------------------------------
// fpu_fma_norm.v
// Normalization shift and rounding window
// ---------------------------------------------------------------------------

module fpu_fma_norm (
  input  wire [162:0] magnitude,
  input  wire [7:0]   count,
  input  wire [11:0]  top_exponent,
  input  wire         sticky_in,
  output wire [11:0]  field,
  output wire [51:0]  fraction,
  output wire         round_bit,
  output wire         sticky_bit,
  output wire         subnormal,
  output wire         wide_round
);

  // Lowest bit each step must still produce, largest step first
  function integer floor_at;
    input integer level;
    begin
      floor_at = (level > 7) ? 0 : ((109 - (1 << level) > 0) ? 109 - (1 << level) : 0);
    end
  endfunction

  function integer base_at;
    input integer level;
    integer step;
    begin
      base_at = 0;
      for (step = 8; step > level; step = step - 1) begin
        base_at = base_at + 163 - floor_at(step);
      end
    end
  endfunction

  // Logarithmic left shift, only the bits that reach the top 55 are kept
  wire [base_at(-1)-1:0] stage;

  assign stage[0 +: 163] = magnitude;

  genvar order;
  genvar position;
  generate
    for (order = 0; order < 8; order = order + 1) begin : shifter
      localparam LEVEL  = 7 - order;
      localparam SOURCE = base_at(LEVEL + 1);
      localparam TARGET = base_at(LEVEL);
      localparam FROM   = floor_at(LEVEL + 1);
      localparam FLOOR  = floor_at(LEVEL);
      localparam STEP   = 1 << LEVEL;

      for (position = FLOOR; position < 163; position = position + 1) begin : bit_select
        if (position - STEP >= FROM) begin : move
          assign stage[TARGET+position-FLOOR] = count[LEVEL] ? stage[SOURCE+position-STEP-FROM] : stage[SOURCE+position-FROM];
        end else begin : fill
          assign stage[TARGET+position-FLOOR] = ~count[LEVEL] & stage[SOURCE+position-FROM];
        end
      end
    end
  endgenerate

  wire [162:108] upper = stage[base_at(0) +: 55];

  // Bits that land below position 108, taken before the shift
  wire [107:0] below;

  generate
    for (position = 0; position < 108; position = position + 1) begin : tail
      assign below[position] = magnitude[position] & (count < 8'd108 - position);
    end
  endgenerate

  wire sticky = |below | sticky_in;

  // Exponent of bit 162 after the shift
  wire [11:0] exponent      = top_exponent - {4'b0, count};
  wire [11:0] exponent_less = top_exponent + {4'hF, ~count};
  wire        limited       = (exponent == 12'd1);

  // The leading digit is at bit 162 or one place lower, a limited shift
  // keeps the subnormal window.
  wire high = upper[162] | limited;

  assign field      = upper[162] ? exponent : exponent_less;
  assign fraction   = high ? upper[161:110] : upper[160:109];
  assign round_bit  = high ? upper[109] : upper[108];
  assign sticky_bit = (high & upper[108]) | sticky;
  assign subnormal  = limited & ~upper[162];
  assign wide_round = upper[108];

endmodule
