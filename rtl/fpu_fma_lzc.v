// ---------------------------------------------------------------------------
// fpu_fma_lzc.v
// Leading-zero counter tree
// ---------------------------------------------------------------------------

module fpu_fma_lzc #(
  parameter WIDTH = 163,
  parameter BITS  = 8
) (
  input  wire [WIDTH-1:0] value,
  output wire [BITS-1:0]  count
);

  localparam SIZE = 1 << BITS;

  // Offsets of each level in the flattened buses
  function integer valid_base;
    input integer level;
    integer step;
    begin
      valid_base = 0;
      for (step = 0; step < level; step = step + 1) begin
        valid_base = valid_base + (SIZE >> step);
      end
    end
  endfunction

  function integer count_base;
    input integer level;
    integer step;
    begin
      count_base = 0;
      for (step = 0; step < level; step = step + 1) begin
        count_base = count_base + (SIZE >> step) * step;
      end
    end
  endfunction

  // A one below the value stops the count at WIDTH
  wire [SIZE-1:0] padded = {value, 1'b1, {(SIZE-WIDTH-1){1'b0}}};

  wire [valid_base(BITS)-1:0]   valid_bus;
  wire [count_base(BITS+1)-1:0] count_bus;

  assign valid_bus[0 +: SIZE] = padded;

  genvar level;
  genvar group;
  generate
    for (level = 0; level < BITS; level = level + 1) begin : merge
      localparam GROUPS = SIZE >> (level + 1);
      localparam VALID  = valid_base(level);
      localparam NEXT   = valid_base(level + 1);
      localparam COUNT  = count_base(level);
      localparam LATER  = count_base(level + 1);

      for (group = 0; group < GROUPS; group = group + 1) begin : node
        wire high = valid_bus[VALID+2*group+1];

        if (level < BITS - 1) begin : pair
          assign valid_bus[NEXT+group] = high | valid_bus[VALID+2*group];
        end

        if (level == 0) begin : leaf
          assign count_bus[LATER+group] = ~high;
        end else begin : inner
          assign count_bus[LATER+group*(level+1) +: level+1] = high ? {1'b0, count_bus[COUNT+(2*group+1)*level +: level]} : {1'b1, count_bus[COUNT+2*group*level +: level]};
        end
      end
    end
  endgenerate

  assign count = count_bus[count_base(BITS) +: BITS];

endmodule
