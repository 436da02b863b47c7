// ---------------------------------------------------------------------------
// fpu_fma_tree.v
// Wallace reduction of carry-save rows over two stages
// ---------------------------------------------------------------------------

module fpu_fma_tree #(
  parameter                     WIDTH    = 109,
  parameter                     ROWS_IN  = 28,
  parameter                     ROWS_OUT = 2,
  parameter                     SPLIT    = 5,
  parameter [ROWS_IN*WIDTH-1:0] KNOWN    = {(ROWS_IN*WIDTH){1'b0}},
  parameter [ROWS_IN*WIDTH-1:0] VALUE    = {(ROWS_IN*WIDTH){1'b0}}
) (
  input  wire                      clk,
  input  wire [ROWS_IN*WIDTH-1:0]  rows_in,
  output wire [ROWS_OUT*WIDTH-1:0] rows_out
);

  // ---------------------------------------------------------------------------
  // Shape of the reduction
  // ---------------------------------------------------------------------------

  function integer reduced;
    input integer rows;
    begin
      reduced = 2 * (rows / 3) + rows % 3;
    end
  endfunction

  function integer rows_at;
    input integer level;
    integer step;
    begin
      rows_at = ROWS_IN;
      for (step = 0; step < level; step = step + 1) begin
        rows_at = reduced(rows_at);
      end
    end
  endfunction

  function integer level_count;
    input integer rows;
    begin
      level_count = 0;
      while (rows > ROWS_OUT) begin
        rows        = reduced(rows);
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam LEVELS = level_count(ROWS_IN);

  // Slots hold the rows of each level, with the registered copy of level
  // SPLIT as an extra slot behind it.
  function integer slot_rows;
    input integer slot;
    begin
      slot_rows = (slot <= SPLIT) ? rows_at(slot) : rows_at(slot - 1);
    end
  endfunction

  function integer slot_base;
    input integer slot;
    integer step;
    begin
      slot_base = 0;
      for (step = 0; step < slot; step = step + 1) begin
        slot_base = slot_base + slot_rows(step);
      end
    end
  endfunction

  localparam TOTAL = slot_base(LEVELS + 2);

  // ---------------------------------------------------------------------------
  // Constant bits at the register
  // ---------------------------------------------------------------------------

  // Bits known from the inputs are followed through the counters, so that
  // the register holds only bits that can change.
  function [2*ROWS_IN*WIDTH-1:0] known_at;
    input integer level;
    reg     [ROWS_IN*WIDTH-1:0] known;
    reg     [ROWS_IN*WIDTH-1:0] value;
    reg     [ROWS_IN*WIDTH-1:0] next_known;
    reg     [ROWS_IN*WIDTH-1:0] next_value;
    integer                     rows;
    integer                     step;
    integer                     group;
    integer                     column;
    integer                     row;
    integer                     first;
    integer                     target;
    reg                         known_a;
    reg                         known_b;
    reg                         known_c;
    reg                         value_a;
    reg                         value_b;
    reg                         value_c;
    begin
      known = KNOWN;
      value = VALUE;
      rows  = ROWS_IN;
      for (step = 0; step < level; step = step + 1) begin
        next_known = {(ROWS_IN*WIDTH){1'b1}};
        next_value = {(ROWS_IN*WIDTH){1'b0}};
        for (group = 0; group < rows / 3; group = group + 1) begin
          first  = 3 * group * WIDTH;
          target = 2 * group * WIDTH;
          for (column = 0; column < WIDTH; column = column + 1) begin
            known_a = known[first+column];
            known_b = known[first+WIDTH+column];
            known_c = known[first+2*WIDTH+column];
            value_a = value[first+column];
            value_b = value[first+WIDTH+column];
            value_c = value[first+2*WIDTH+column];
            next_known[target+column] = known_a & known_b & known_c;
            next_value[target+column] = value_a ^ value_b ^ value_c;
            if (column < WIDTH - 1) begin
              next_known[target+WIDTH+column+1] = (known_a & known_b & (value_a == value_b))
                                                | (known_a & known_c & (value_a == value_c))
                                                | (known_b & known_c & (value_b == value_c));
              next_value[target+WIDTH+column+1] = (value_a & value_b) | (value_a & value_c) | (value_b & value_c);
            end
          end
        end
        for (row = 0; row < rows % 3; row = row + 1) begin
          for (column = 0; column < WIDTH; column = column + 1) begin
            next_known[(2*(rows/3)+row)*WIDTH+column] = known[(3*(rows/3)+row)*WIDTH+column];
            next_value[(2*(rows/3)+row)*WIDTH+column] = value[(3*(rows/3)+row)*WIDTH+column];
          end
        end
        known = next_known;
        value = next_value & next_known;
        rows  = reduced(rows);
      end
      known_at = {value, known};
    end
  endfunction

  localparam HELD = rows_at(SPLIT) * WIDTH;

  localparam [2*ROWS_IN*WIDTH-1:0] SPLIT_STATE = known_at(SPLIT);

  // ---------------------------------------------------------------------------
  // Counters and register
  // ---------------------------------------------------------------------------

  wire [TOTAL*WIDTH-1:0] stack;

  assign stack[ROWS_IN*WIDTH-1:0] = rows_in;

  genvar level;
  genvar group;
  genvar spare;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam COUNT  = rows_at(level);
      localparam SOURCE = slot_base((level < SPLIT) ? level : level + 1);
      localparam TARGET = slot_base((level < SPLIT) ? level + 1 : level + 2);
      localparam GROUPS = COUNT / 3;

      for (group = 0; group < GROUPS; group = group + 1) begin : counter
        fpu_fma_csa #(
          .WIDTH (WIDTH)
        ) u_csa (
          .in_a  (stack[(SOURCE+3*group)*WIDTH +: WIDTH]),
          .in_b  (stack[(SOURCE+3*group+1)*WIDTH +: WIDTH]),
          .in_c  (stack[(SOURCE+3*group+2)*WIDTH +: WIDTH]),
          .sum   (stack[(TARGET+2*group)*WIDTH +: WIDTH]),
          .carry (stack[(TARGET+2*group+1)*WIDTH +: WIDTH])
        );
      end

      for (spare = 0; spare < COUNT % 3; spare = spare + 1) begin : pass
        assign stack[(TARGET+2*GROUPS+spare)*WIDTH +: WIDTH] = stack[(SOURCE+3*GROUPS+spare)*WIDTH +: WIDTH];
      end
    end

    // Pipeline register between the two stages, constant bits stay wires
    for (position = 0; position < HELD; position = position + 1) begin : hold
      localparam SOURCE = slot_base(SPLIT) * WIDTH + position;
      localparam TARGET = slot_base(SPLIT + 1) * WIDTH + position;

      if (SPLIT_STATE[position]) begin : fixed
        assign stack[TARGET] = SPLIT_STATE[ROWS_IN*WIDTH+position];
      end else begin : flop
        reg held;

        always @(posedge clk) begin
          held <= stack[SOURCE];
        end

        assign stack[TARGET] = held;
      end
    end
  endgenerate

  assign rows_out = stack[(TOTAL-ROWS_OUT)*WIDTH +: ROWS_OUT*WIDTH];

endmodule
