// ---------------------------------------------------------------------------
// fpu_fma_align.v
// Addend alignment shifter with sticky bit
// ---------------------------------------------------------------------------

module fpu_fma_align (
  input  wire [52:0]  significand,
  input  wire [7:0]   shift,
  input  wire         subtract,
  output wire [163:0] addend,
  output wire         sticky
);

  localparam WIDTH = 163;

  // Logarithmic right shift
  wire [9*WIDTH-1:0] stage;
  wire [52:0]        lost;

  assign stage[0 +: WIDTH] = {significand, 110'b0};

  genvar level;
  genvar position;
  generate
    for (level = 0; level < 8; level = level + 1) begin : shifter
      assign stage[(level+1)*WIDTH +: WIDTH] = shift[level] ? (stage[level*WIDTH +: WIDTH] >> (1 << level)) : stage[level*WIDTH +: WIDTH];
    end

    // Bits shifted below the field
    for (position = 0; position < 53; position = position + 1) begin : below
      assign lost[position] = significand[position] & (shift > 8'd110 + position);
    end

    assign sticky = |lost;
  endgenerate

  // Inverted for effective subtraction, the missing +1 is handled by the adder
  assign addend = {164{subtract}} ^ {1'b0, stage[8*WIDTH +: WIDTH]};

endmodule
