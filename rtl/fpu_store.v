// ---------------------------------------------------------------------------
// fpu_store.v
// Store row FIFOs, merge and output buffer
// ---------------------------------------------------------------------------

module fpu_store #(
    parameter LANES = 4
) (
    input                   clk,
    input                   rst,

    // Store in DST
    input                   issue_valid,
    input                   issue_thread,
    input  [1:0]            issue_kind,

    // Lane store registers, valid in X1
    input  [2*LANES*64-1:0] lane_st_data,

    // Store bus
    output                  st_valid,
    output                  st_thread,
    output [511:0]          st_data,
    output [63:0]           st_byte_en,
    input                   st_ready,

    output                  accepted
);

    localparam ROW   = 64 * LANES;
    localparam WIDTH = 2 * ROW;

    // ------------------------------------------------------------------------
    // Store controls to X1
    // ------------------------------------------------------------------------

    reg       read_valid;
    reg       read_thread;
    reg [1:0] read_kind;
    reg       data_valid;
    reg       data_thread;
    reg [1:0] data_kind;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
            data_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_thread <= issue_thread;
        read_kind   <= issue_kind;
        data_thread <= read_thread;
        data_kind   <= read_kind;
    end

    // ------------------------------------------------------------------------
    // Row pipeline register
    // ------------------------------------------------------------------------

    // The far lanes' store doublewords need more than a cycle to reach the
    // east channel, so every doubleword is registered once on its way. This
    // takes the spare cycle of the store latency (6 against the limit of 6).
    reg             landed_valid;
    reg             landed_thread;
    reg [1:0]       landed_kind;
    reg [WIDTH-1:0] landed_data;

    always @(posedge clk) begin
        if (rst) begin
            landed_valid <= 1'b0;
        end else begin
            landed_valid <= data_valid;
        end
    end

    always @(posedge clk) begin
        landed_thread <= data_thread;
        landed_kind   <= data_kind;
        landed_data   <= lane_st_data;
    end

    // ------------------------------------------------------------------------
    // Row FIFOs
    // ------------------------------------------------------------------------

    reg [ROW-1:0] primary_row   [0:3];
    reg [ROW-1:0] secondary_row [0:3];
    reg [2:0]     control_row   [0:3];
    reg [1:0]     write_pointer;
    reg [1:0]     read_pointer;
    reg [2:0]     count;

    reg           spare_valid;
    wire          fifo_empty   = count == 3'd0;

    // Next store for the output buffer, the FIFO head or else the landed one
    wire          source_valid = ~fifo_empty | landed_valid;
    wire          take         = source_valid & ~spare_valid;
    wire          pop          = take & ~fifo_empty;
    wire          push         = landed_valid & (~fifo_empty | spare_valid);

    wire [WIDTH-1:0] source_data    = fifo_empty ? landed_data
                                                 : {secondary_row[read_pointer], primary_row[read_pointer]};
    wire [2:0]       source_control = fifo_empty ? {landed_thread, landed_kind}
                                                 : control_row[read_pointer];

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
            primary_row[write_pointer]   <= landed_data[ROW-1:0];
            secondary_row[write_pointer] <= landed_data[WIDTH-1:ROW];
            control_row[write_pointer]   <= {landed_thread, landed_kind};
        end
    end

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    wire [1:0]       source_kind  = source_control[1:0];
    wire             source_pair  = ~source_kind[1];
    wire [WIDTH-1:0] merged;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_merge
            wire [63:0] primary   = source_data[64*lane +: 64];
            wire [63:0] secondary = source_data[ROW+64*lane +: 64];

            assign merged[128*lane +: 64]    = source_kind[0] ? secondary : primary;
            assign merged[128*lane+64 +: 64] = source_kind[1] ? 64'd0
                                             : source_kind[0] ? primary : secondary;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    // The head is the set of port registers. st_ready goes straight to its
    // load enables, and the spare entry takes a store that arrives while
    // the head is held.
    reg             head_valid;
    reg             head_thread;
    reg [WIDTH-1:0] head_data;
    reg [63:0]      head_byte_en;
    reg             spare_thread;
    reg             spare_pair;
    reg [WIDTH-1:0] spare_data;
    reg             bus_accepted;

    wire head_load  = (~head_valid | st_ready) & (spare_valid | source_valid);
    wire next_pair  = spare_valid ? spare_pair : source_pair;

    // Byte enables of the next head, one port register each
    reg [63:0] next_byte_en;

    integer doubleword;

    always @(*) begin
        next_byte_en = 64'd0;
        for (doubleword = 0; doubleword < 2 * LANES; doubleword = doubleword + 1) begin
            next_byte_en[8*doubleword +: 8] = (doubleword % 2 == 0 || next_pair) ? 8'hff : 8'h00;
        end
    end
    wire spare_load = head_valid & ~st_ready & take;

    always @(posedge clk) begin
        if (rst) begin
            head_valid   <= 1'b0;
            head_byte_en <= 64'd0;
            spare_valid  <= 1'b0;
            bus_accepted <= 1'b0;
        end else begin
            if (~head_valid | st_ready) begin
                head_valid   <= spare_valid | source_valid;
                head_byte_en <= (spare_valid | source_valid) ? next_byte_en : 64'd0;
            end
            spare_valid  <= head_valid & ~st_ready & (spare_valid | source_valid);
            bus_accepted <= head_valid & st_ready;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            head_thread <= spare_valid ? spare_thread : source_control[2];
            head_data   <= spare_valid ? spare_data : merged;
        end
        if (spare_load) begin
            spare_thread <= source_control[2];
            spare_pair   <= source_pair;
            spare_data   <= merged;
        end
    end

    // ------------------------------------------------------------------------
    // Store bus
    // ------------------------------------------------------------------------

    assign st_valid  = head_valid;
    assign st_thread = head_thread;
    assign accepted   = bus_accepted;
    assign st_byte_en = head_byte_en;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_bus
            if (lane < LANES) begin : g_driven
                assign st_data[128*lane +: 128]  = head_data[128*lane +: 128];
            end else begin : g_unused
                assign st_data[128*lane +: 128] = 128'd0;
            end
        end
    endgenerate

endmodule
