// ---------------------------------------------------------------------------
// fpu_fma_csa.v
// Row of 3:2 counters
// ---------------------------------------------------------------------------

module fpu_fma_csa #(
  parameter WIDTH = 8
) (
  input  wire [WIDTH-1:0] in_a,
  input  wire [WIDTH-1:0] in_b,
  input  wire [WIDTH-1:0] in_c,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry
);

  wire [WIDTH-2:0] majority = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0]) | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0]) | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);

  assign sum   = in_a ^ in_b ^ in_c;
  assign carry = {majority, 1'b0};

endmodule
