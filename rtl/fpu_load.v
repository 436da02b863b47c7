// ---------------------------------------------------------------------------
// fpu_load.v
// Load return, per-thread load FIFO and swap
// ---------------------------------------------------------------------------

module fpu_load #(
    parameter LANES = 4
) (
    input                   clk,
    input                   rst,

    // Load return port
    input                   ld_valid,
    input                   ld_thread,
    // verilator lint_off UNUSEDSIGNAL
    input  [511:0]          ld_data,
    // verilator lint_on UNUSEDSIGNAL

    // Loads entering the issue unit
    input                   push_valid,
    input                   push_thread,
    input  [1:0]            push_kind,

    // Matched returns and freed entries
    output                  ret_valid,
    output                  ret_thread,
    output [2:0]            ret_slot,
    input                   release_valid,
    input  [2:0]            release_slot,

    // Lane load buffers
    output [2*LANES-1:0]    lane_ld_valid,
    output [2:0]            lane_ld_slot,
    output [2*LANES*64-1:0] lane_ld_data,

    output [1:0]            drop
);

    localparam WIDTH = 128 * LANES;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg             return_valid;
    reg             return_thread;
    reg [WIDTH-1:0] return_data;

    always @(posedge clk) begin
        if (rst) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= ld_valid;
        end
    end

    always @(posedge clk) begin
        return_thread <= ld_thread;
        return_data   <= ld_data[WIDTH-1:0];
    end

    // ------------------------------------------------------------------------
    // Outstanding loads of each thread
    // ------------------------------------------------------------------------

    // Four entries are enough. A thread holds four credits, and a load keeps
    // its credit until its data is written, after it has left this FIFO.
    wire [1:0] outstanding;
    wire [3:0] head_kinds;
    wire       match = return_valid & outstanding[return_thread] & ~rst;

    genvar thread;
    generate
        for (thread = 0; thread < 2; thread = thread + 1) begin : g_thread
            reg [1:0] kinds [0:3];
            reg [1:0] write_pointer;
            reg [1:0] read_pointer;
            reg [2:0] count;

            wire push = push_valid & (push_thread == thread);
            wire pop  = match & (return_thread == thread);

            always @(posedge clk) begin
                if (rst) begin
                    write_pointer <= 2'd0;
                    read_pointer  <= 2'd0;
                    count         <= 3'd0;
                end else begin
                    if (push) begin
                        write_pointer <= write_pointer + 2'd1;
                    end
                    if (pop) begin
                        read_pointer <= read_pointer + 2'd1;
                    end
                    if (push & ~pop) begin
                        count <= count + 3'd1;
                    end else if (pop & ~push) begin
                        count <= count - 3'd1;
                    end
                end
            end

            always @(posedge clk) begin
                if (push) begin
                    kinds[write_pointer] <= push_kind;
                end
            end

            assign outstanding[thread]       = count != 3'd0;
            assign head_kinds[2*thread +: 2] = kinds[read_pointer];
        end
    endgenerate

    wire [1:0] kind = head_kinds[2*return_thread +: 2];

    assign drop[0] = return_valid & ~rst & ~outstanding[0] & ~return_thread;
    assign drop[1] = return_valid & ~rst & ~outstanding[1] & return_thread;

    // ------------------------------------------------------------------------
    // Load buffer entries
    // ------------------------------------------------------------------------

    reg [7:0] free;
    reg [2:0] free_slot;
    integer   entry;

    always @(*) begin
        free_slot = 3'd0;
        for (entry = 7; entry >= 0; entry = entry - 1) begin
            if (free[entry]) begin
                free_slot = entry[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            free <= 8'hff;
        end else begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (match && free_slot == entry[2:0]) begin
                    free[entry] <= 1'b0;
                end else if (release_valid && release_slot == entry[2:0]) begin
                    free[entry] <= 1'b1;
                end
            end
        end
    end

    assign ret_valid  = match;
    assign ret_thread = return_thread;
    assign ret_slot   = free_slot;

    // ------------------------------------------------------------------------
    // Swap into the lanes
    // ------------------------------------------------------------------------

    reg [2*LANES-1:0]    lane_valid;
    reg [2:0]            lane_slot;
    reg [2*LANES*64-1:0] lane_data;

    always @(posedge clk) begin
        if (rst) begin
            lane_valid <= {2*LANES{1'b0}};
        end else begin
            lane_valid <= {{LANES{match & (kind != 2'd2)}}, {LANES{match & (kind != 2'd3)}}};
        end
    end

    genvar pair;
    generate
        for (pair = 0; pair < LANES; pair = pair + 1) begin : g_pair
            wire [63:0] even = return_data[128*pair +: 64];
            wire [63:0] odd  = return_data[128*pair+64 +: 64];

            always @(posedge clk) begin
                lane_data[64*pair +: 64]         <= (kind == 2'd1) ? odd : even;
                lane_data[64*(LANES+pair) +: 64] <= (kind == 2'd0) ? odd : even;
            end
        end
    endgenerate

    always @(posedge clk) begin
        lane_slot <= free_slot;
    end

    assign lane_ld_valid = lane_valid;
    assign lane_ld_slot  = lane_slot;
    assign lane_ld_data  = lane_data;

endmodule
