// ---------------------------------------------------------------------------
// fpu_fma_add.v
// Sklansky compound adder, sum and sum plus one
// ---------------------------------------------------------------------------

module fpu_fma_add #(
  parameter WIDTH  = 164,
  parameter LEVELS = 8
) (
  input  wire [WIDTH-1:0] in_a,
  input  wire [WIDTH-1:0] in_b,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] sum_plus
);

  // Prefixes cover bits 0 to WIDTH-2, the carries into bits 1 to WIDTH-1
  localparam SPAN = WIDTH - 1;

  wire [WIDTH-1:0] half = in_a ^ in_b;

  wire [(LEVELS+1)*SPAN-1:0] generate_bus;
  wire [(LEVELS+1)*SPAN-1:0] propagate_bus;

  assign generate_bus[0 +: SPAN]  = in_a[SPAN-1:0] & in_b[SPAN-1:0];
  assign propagate_bus[0 +: SPAN] = half[SPAN-1:0];

  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix
      // Upper half of each block takes the prefix of the lower half
      for (position = 0; position < SPAN; position = position + 1) begin : node
        if (((position >> level) % 2) == 1) begin : combine
          assign generate_bus[(level+1)*SPAN+position]  = generate_bus[level*SPAN+position] | (propagate_bus[level*SPAN+position] & generate_bus[level*SPAN+((position>>level)<<level)-1]);
          assign propagate_bus[(level+1)*SPAN+position] = propagate_bus[level*SPAN+position] & propagate_bus[level*SPAN+((position>>level)<<level)-1];
        end else begin : keep
          assign generate_bus[(level+1)*SPAN+position]  = generate_bus[level*SPAN+position];
          assign propagate_bus[(level+1)*SPAN+position] = propagate_bus[level*SPAN+position];
        end
      end
    end
  endgenerate

  wire [SPAN-1:0] group_generate  = generate_bus[LEVELS*SPAN +: SPAN];
  wire [SPAN-1:0] group_propagate = propagate_bus[LEVELS*SPAN +: SPAN];

  assign sum      = half ^ {group_generate, 1'b0};
  assign sum_plus = half ^ {group_generate | group_propagate, 1'b1};

endmodule
