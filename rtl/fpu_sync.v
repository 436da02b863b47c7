// ---------------------------------------------------------------------------
// fpu_sync.v
// Two-flop synchronizer for clock-domain crossings
// ---------------------------------------------------------------------------

module fpu_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] stable;

    always @(posedge clk) begin
        meta   <= d;
        stable <= meta;
    end

    assign q = stable;

endmodule
