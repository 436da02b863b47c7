// ---------------------------------------------------------------------------
// fpu_reset_sync.v
// Reset synchronizer with asynchronous assertion
// ---------------------------------------------------------------------------

module fpu_reset_sync (
    input  clk,
    input  reset_n_async,
    output reset
);

    reg [1:0] stage;

    // These two are the only registers with an asynchronous reset.
    always @(posedge clk or negedge reset_n_async) begin
        if (!reset_n_async) begin
            stage <= 2'b11;
        end else begin
            stage <= {stage[0], 1'b0};
        end
    end

    assign reset = stage[1];

endmodule
