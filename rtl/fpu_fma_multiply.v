// ---------------------------------------------------------------------------
// fpu_fma_multiply.v
// Booth significand multiplier in carry-save form
// ---------------------------------------------------------------------------

module fpu_fma_multiply (
  input  wire         clk,
  input  wire [52:0]  multiplicand,
  input  wire [25:0]  negative,
  input  wire [26:0]  times_one,
  input  wire [26:0]  times_two,
  output wire [108:0] product_sum,
  output wire [108:0] product_carry
);

  localparam WIDTH = 109;
  localparam ROWS  = 28;

  // Constant bits of the partial-product rows, as built by fpu_fma_pparray
  function [2*ROWS*WIDTH-1:0] row_constants;
    input integer unused;
    reg     [ROWS*WIDTH-1:0] known;
    reg     [ROWS*WIDTH-1:0] value;
    integer                  row;
    integer                  column;
    begin
      known = {(ROWS*WIDTH){1'b1}};
      value = {(ROWS*WIDTH){1'b0}};
      for (column = 0; column < 57; column = column + 1) begin
        known[column] = 1'b0;
      end
      for (row = 1; row < 27; row = row + 1) begin
        for (column = 2 * row; column < 2 * row + 55; column = column + 1) begin
          known[row*WIDTH+column] = 1'b0;
        end
        value[row*WIDTH+2*row+55] = 1'b1;
      end
      known[26*WIDTH+106] = 1'b1;
      value[26*WIDTH+106] = 1'b1;
      for (row = 0; row < 26; row = row + 1) begin
        known[27*WIDTH+2*row] = 1'b0;
      end
      row_constants = {value, known};
    end
  endfunction

  localparam [2*ROWS*WIDTH-1:0] CONSTANTS = row_constants(0);

  wire [ROWS*WIDTH-1:0] rows;
  wire [2*WIDTH-1:0]    reduced;

  fpu_fma_pparray u_pparray (
    .multiplicand (multiplicand),
    .negative     (negative),
    .times_one    (times_one),
    .times_two    (times_two),
    .rows         (rows)
  );

  // Five levels in M1, two in M2
  fpu_fma_tree #(
    .WIDTH    (WIDTH),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (2),
    .SPLIT    (5),
    .KNOWN    (CONSTANTS[0 +: ROWS*WIDTH]),
    .VALUE    (CONSTANTS[ROWS*WIDTH +: ROWS*WIDTH])
  ) u_tree (
    .clk      (clk),
    .rows_in  (rows),
    .rows_out (reduced)
  );

  assign product_sum   = reduced[0 +: WIDTH];
  assign product_carry = reduced[WIDTH +: WIDTH];

endmodule
