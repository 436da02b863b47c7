// ---------------------------------------------------------------------------
// fpu_lane_bypass.v
// X1 operand bypass multiplexer
// ---------------------------------------------------------------------------

module fpu_lane_bypass (
    input  [7:0]  select,
    input  [63:0] operand,
    input  [63:0] write_data,
    input  [63:0] delay1_data,
    input  [63:0] delay2_data,
    output [63:0] result
);

    // Each 16-bit group has its own two select bits
    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            wire [1:0]  code = select[2*group +: 2];
            wire [15:0] low  = code[0] ? write_data[16*group +: 16] : operand[16*group +: 16];
            wire [15:0] high = code[0] ? delay2_data[16*group +: 16] : delay1_data[16*group +: 16];

            assign result[16*group +: 16] = code[1] ? high : low;
        end
    endgenerate

endmodule
