// ---------------------------------------------------------------------------
// fpu_hazard.v
// Register hazard check of one thread
// ---------------------------------------------------------------------------

module fpu_hazard #(
  parameter THREAD = 0
) (
  input  wire        clk,
  input  wire        rst,

  // Writes scheduled in the last eight slots, distance 1 in bit 0
  input  wire [7:0]  recent_primary,
  input  wire [7:0]  recent_secondary,
  input  wire [7:0]  recent_thread,
  input  wire [39:0] recent_register,

  // Oldest instruction of the thread, fields {T, A, B, C}
  input  wire [19:0] fields,
  output wire        blocked,
  output wire [5:0]  bypass_primary,
  output wire [5:0]  bypass_secondary,
  output wire        open_primary,
  output wire        open_secondary,
  output wire        busy,

  // Loads waiting for their write slot, entries {secondary, primary, T}
  input  wire        open_write,
  input  wire [6:0]  open_data,
  input  wire        open_push,
  input  wire        open_pop,
  output wire [6:0]  open_head,
  output wire        open_empty
);

  // ---------------------------------------------------------------------------
  // Open loads
  // ---------------------------------------------------------------------------

  reg [6:0] open_entry [0:3];
  reg [3:0] open_valid;
  reg [1:0] open_tail;
  reg [1:0] open_front;

  // The tail is written ahead of the push, which is decided late in DEC.
  always @(posedge clk) begin
    if (open_write) begin
      open_entry[open_tail] <= open_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      open_valid <= 4'd0;
      open_tail  <= 2'd0;
      open_front <= 2'd0;
    end else begin
      if (open_push) begin
        open_valid[open_tail] <= 1'b1;
        open_tail             <= open_tail + 2'd1;
      end
      if (open_pop) begin
        open_valid[open_front] <= 1'b0;
        open_front             <= open_front + 2'd1;
      end
    end
  end

  assign open_head  = open_entry[open_front];
  assign open_empty = ~|open_valid;

  // ---------------------------------------------------------------------------
  // Matches
  // ---------------------------------------------------------------------------

  // Field f is C, B, A and T for f = 0 to 3. Writes are kept in issue order
  // and an open load blocks every later write to its register, so the
  // youngest writer of a field is its nearest recent match, or an open load.
  wire [31:0] hit_primary;
  wire [31:0] hit_secondary;
  wire [15:0] open_hit_primary;
  wire [15:0] open_hit_secondary;

  genvar f;
  genvar k;
  generate
    for (f = 0; f < 4; f = f + 1) begin : gen_field
      wire [4:0] register = fields[5*f +: 5];

      for (k = 0; k < 8; k = k + 1) begin : gen_recent
        wire same = (recent_thread[k] == THREAD) && (recent_register[5*k +: 5] == register);

        assign hit_primary[8*f+k]   = recent_primary[k] & same;
        assign hit_secondary[8*f+k] = recent_secondary[k] & same;
      end

      for (k = 0; k < 4; k = k + 1) begin : gen_open
        wire same = open_valid[k] && (open_entry[k][4:0] == register);

        assign open_hit_primary[4*f+k]   = open_entry[k][5] & same;
        assign open_hit_secondary[4*f+k] = open_entry[k][6] & same;
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Operands A, B and C
  // ---------------------------------------------------------------------------

  // Bits 5 to 7 of a match are distances 6 to 8 (bypass codes 1 to 3). Any
  // nearer match stalls, so the code is taken from the nearest of the three.
  wire [2:0] near;

  generate
    for (f = 0; f < 3; f = f + 1) begin : gen_operand
      wire [7:0] primary   = hit_primary[8*f +: 8];
      wire [7:0] secondary = hit_secondary[8*f +: 8];

      assign near[f] = |primary[4:0] | |secondary[4:0] |
                       |open_hit_primary[4*f +: 4] | |open_hit_secondary[4*f +: 4];

      assign bypass_primary[2*f +: 2]   = primary[5]   ? 2'd1 :
                                          primary[6]   ? 2'd2 :
                                          primary[7]   ? 2'd3 : 2'd0;
      assign bypass_secondary[2*f +: 2] = secondary[5] ? 2'd1 :
                                          secondary[6] ? 2'd2 :
                                          secondary[7] ? 2'd3 : 2'd0;
    end
  endgenerate

  assign blocked = |near;

  // ---------------------------------------------------------------------------
  // Target or store source
  // ---------------------------------------------------------------------------

  assign open_primary   = |open_hit_primary[15:12];
  assign open_secondary = |open_hit_secondary[15:12];
  assign busy           = |hit_primary[31:24] | |hit_secondary[31:24] | open_primary | open_secondary;

endmodule
