// ---------------------------------------------------------------------------
// fpu_fma_pparray.v
// Booth partial-product rows with sign-extension constants
// ---------------------------------------------------------------------------

module fpu_fma_pparray (
  input  wire [52:0]       multiplicand,
  input  wire [25:0]       negative,
  input  wire [26:0]       times_one,
  input  wire [26:0]       times_two,
  output wire [28*109-1:0] rows
);

  localparam WIDTH = 109;

  wire [54:0] padded = {1'b0, multiplicand, 1'b0};
  wire [26:0] sign   = {1'b0, negative};

  genvar row;
  genvar column;
  generate
    for (row = 0; row < 27; row = row + 1) begin : partial
      wire [53:0] selected;

      for (column = 0; column < 54; column = column + 1) begin : pick
        assign selected[column] = ((times_one[row] & padded[column+1]) | (times_two[row] & padded[column])) ^ sign[row];
      end

      // Sign extension folded into constants, so the rows add up to the
      // product plus exactly 2^108.
      if (row == 0) begin : first
        assign rows[0 +: WIDTH] = {52'b0, ~sign[0], sign[0], sign[0], selected};
      end else begin : other
        assign rows[row*WIDTH +: WIDTH] = {{(WIDTH-2*row-56){1'b0}}, 1'b1, ~sign[row], selected, {(2*row){1'b0}}};
      end
    end

    // two's complement increments of the negative rows
    for (row = 0; row < 26; row = row + 1) begin : increment
      assign rows[27*WIDTH+2*row]   = negative[row];
      assign rows[27*WIDTH+2*row+1] = 1'b0;
    end
  endgenerate

  assign rows[28*WIDTH-1:27*WIDTH+52] = {(WIDTH-52){1'b0}};

endmodule
