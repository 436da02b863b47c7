// ---------------------------------------------------------------------------
// fpu_crossbar.v
// Operand crossbar between partner lanes
// ---------------------------------------------------------------------------

module fpu_crossbar #(
    parameter LANES = 4
) (
    input                   clk,

    input  [2*LANES-1:0]    sel_a,
    input  [2*LANES-1:0]    sel_c,

    input  [2*LANES*64-1:0] lane_a_out,
    input  [2*LANES*64-1:0] lane_c_out,
    output [2*LANES*64-1:0] lane_a_in,
    output [2*LANES*64-1:0] lane_c_in
);

    // ------------------------------------------------------------------------
    // Selects for RD and X1
    // ------------------------------------------------------------------------

    reg [2*LANES-1:0] read_sel_a;
    reg [2*LANES-1:0] read_sel_c;
    reg [2*LANES-1:0] cross_sel_a;
    reg [2*LANES-1:0] cross_sel_c;

    always @(posedge clk) begin
        read_sel_a  <= sel_a;
        read_sel_c  <= sel_c;
        cross_sel_a <= read_sel_a;
        cross_sel_c <= read_sel_c;
    end

    // ------------------------------------------------------------------------
    // Operand multiplexers
    // ------------------------------------------------------------------------

    genvar lane;
    generate
        for (lane = 0; lane < 2 * LANES; lane = lane + 1) begin : g_lane
            localparam PARTNER = (lane < LANES) ? lane + LANES : lane - LANES;

            assign lane_a_in[64*lane +: 64] = cross_sel_a[lane] ? lane_a_out[64*PARTNER +: 64]
                                                                : lane_a_out[64*lane +: 64];
            assign lane_c_in[64*lane +: 64] = cross_sel_c[lane] ? lane_c_out[64*PARTNER +: 64]
                                                                : lane_c_out[64*lane +: 64];
        end
    endgenerate

endmodule
