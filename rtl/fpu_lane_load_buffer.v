// ---------------------------------------------------------------------------
// fpu_lane_load_buffer.v
// Eight-entry lane load buffer
// ---------------------------------------------------------------------------

module fpu_lane_load_buffer (
    input         clk,
    input         scan_en,

    input         write,
    input  [2:0]  write_slot,
    input  [63:0] write_data,

    input  [2:0]  read_slot,
    output [63:0] read_data
);

    wire [511:0] entries;

    // ------------------------------------------------------------------------
    // Entries, each behind its own clock gate
    // ------------------------------------------------------------------------

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
            localparam [2:0] INDEX = slot;

            wire       enable = write && write_slot == INDEX;
            wire       entry_clk;
            reg [63:0] data;

            fpu_clock_gate u_gate (
                .clk       (clk),
                .enable    (enable),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= write_data;
            end

            assign entries[64*slot +: 64] = data;
        end
    endgenerate

    // Read
    assign read_data = entries[64*read_slot +: 64];

endmodule
