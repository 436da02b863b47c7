// ---------------------------------------------------------------------------
// fpu_lane.v
// Hardened binary64 multiply-add lane
// ---------------------------------------------------------------------------

module fpu_lane (
    input         clk,
    input         rst,

    // Register file reads
    input  [5:0]  ctl_rd_addr_a,
    input  [5:0]  ctl_rd_addr_b,
    input  [5:0]  ctl_rd_addr_c,
    input  [5:0]  ctl_rd_addr_s,
    input         ctl_rd_en_a,
    input         ctl_rd_en_b,
    input         ctl_rd_en_c,
    input         ctl_rd_en_s,

    // Slot controls
    input         ctl_valid,
    input         ctl_load,
    input  [2:0]  ctl_ld_slot,
    input  [5:0]  ctl_wr_addr,
    input         ctl_neg_prod,
    input         ctl_neg_add,
    input  [1:0]  ctl_rnd,
    input  [1:0]  ctl_byp_a,
    input  [1:0]  ctl_byp_b,
    input  [1:0]  ctl_byp_c,
    input         ctl_store,

    // Crossbar
    output [63:0] xop_a_out,
    output [63:0] xop_c_out,
    input  [63:0] xop_a_in,
    input  [63:0] xop_c_in,

    // Load return
    input         ld_valid,
    input  [2:0]  ld_slot,
    input  [63:0] ld_data,

    // Store and flags
    output [63:0] st_data,
    output [4:0]  flg_raised,

    // Scan
    input         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  [1:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [1:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    wire [63:0] rf_data_a;
    wire [63:0] rf_data_b;
    wire [63:0] rf_data_c;
    wire [63:0] rf_data_s;

    reg         wd_en;
    reg  [5:0]  wd_addr;
    reg  [63:0] wd_data;

    // Read addresses and enables go to the macros unregistered. The macros
    // latch them at the edge that ends DST.
    fpu_regfile u_regfile (
        .clk         (clk),
        .read_addr_a (ctl_rd_addr_a),
        .read_addr_b (ctl_rd_addr_b),
        .read_addr_c (ctl_rd_addr_c),
        .read_addr_s (ctl_rd_addr_s),
        .read_en_a   (ctl_rd_en_a),
        .read_en_b   (ctl_rd_en_b),
        .read_en_c   (ctl_rd_en_c),
        .read_en_s   (ctl_rd_en_s),
        .read_data_a (rf_data_a),
        .read_data_b (rf_data_b),
        .read_data_c (rf_data_c),
        .read_data_s (rf_data_s),
        .write_en    (wd_en),
        .write_addr  (wd_addr),
        .write_data  (wd_data)
    );

    // ------------------------------------------------------------------------
    // DST: pin registers
    // ------------------------------------------------------------------------

    reg         rd_valid;
    reg         rd_load;
    reg         rd_store;
    reg  [2:0]  rd_ld_slot;
    reg  [5:0]  rd_wr_addr;
    reg         rd_neg_prod;
    reg         rd_neg_add;
    reg  [1:0]  rd_rnd;
    reg  [1:0]  rd_byp_a;
    reg  [1:0]  rd_byp_b;
    reg  [1:0]  rd_byp_c;

    always @(posedge clk) begin
        if (rst) begin
            rd_valid <= 1'b0;
            rd_load  <= 1'b0;
            rd_store <= 1'b0;
        end else begin
            rd_valid <= ctl_valid;
            rd_load  <= ctl_load;
            rd_store <= ctl_store;
        end
    end

    always @(posedge clk) begin
        rd_ld_slot  <= ctl_ld_slot;
        rd_wr_addr  <= ctl_wr_addr;
        rd_neg_prod <= ctl_neg_prod;
        rd_neg_add  <= ctl_neg_add;
        rd_rnd      <= ctl_rnd;
        rd_byp_a    <= ctl_byp_a;
        rd_byp_b    <= ctl_byp_b;
        rd_byp_c    <= ctl_byp_c;
    end

    // ------------------------------------------------------------------------
    // RD: operand registers and bypass select copies
    // ------------------------------------------------------------------------

    reg         x1_valid;
    reg         x1_load;
    reg  [2:0]  x1_ld_slot;
    reg  [5:0]  x1_wr_addr;
    reg         x1_neg_prod;
    reg         x1_neg_add;
    reg  [1:0]  x1_rnd;
    reg  [63:0] operand_a;
    reg  [63:0] operand_b;
    reg  [63:0] operand_c;

    // One copy of each bypass code per 16-bit operand group, so that every
    // select net stays local. Synthesis must keep these copies apart.
    reg  [7:0]  byp_a_copy;
    reg  [7:0]  byp_b_copy;
    reg  [7:0]  byp_c_copy;

    always @(posedge clk) begin
        if (rst) begin
            x1_valid <= 1'b0;
            x1_load  <= 1'b0;
        end else begin
            x1_valid <= rd_valid;
            x1_load  <= rd_load;
        end
    end

    always @(posedge clk) begin
        x1_ld_slot  <= rd_ld_slot;
        x1_wr_addr  <= rd_wr_addr;
        x1_neg_prod <= rd_neg_prod;
        x1_neg_add  <= rd_neg_add;
        x1_rnd      <= rd_rnd;
        operand_a   <= rf_data_a;
        operand_b   <= rf_data_b;
        operand_c   <= rf_data_c;
        byp_a_copy  <= {4{rd_byp_a}};
        byp_b_copy  <= {4{rd_byp_b}};
        byp_c_copy  <= {4{rd_byp_c}};
    end

    // Store register
    wire        store_clk;
    reg  [63:0] store_data;

    fpu_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (rd_store),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    always @(posedge store_clk) begin
        store_data <= rf_data_s;
    end

    assign st_data = store_data;

    // ------------------------------------------------------------------------
    // X1: bypass
    // ------------------------------------------------------------------------

    reg  [63:0] delay1_data;
    reg  [63:0] delay2_data;
    wire [63:0] bypass_b;

    fpu_lane_bypass u_bypass_a (
        .select      (byp_a_copy),
        .operand     (operand_a),
        .write_data  (wd_data),
        .delay1_data (delay1_data),
        .delay2_data (delay2_data),
        .result      (xop_a_out)
    );

    fpu_lane_bypass u_bypass_b (
        .select      (byp_b_copy),
        .operand     (operand_b),
        .write_data  (wd_data),
        .delay1_data (delay1_data),
        .delay2_data (delay2_data),
        .result      (bypass_b)
    );

    fpu_lane_bypass u_bypass_c (
        .select      (byp_c_copy),
        .operand     (operand_c),
        .write_data  (wd_data),
        .delay1_data (delay1_data),
        .delay2_data (delay2_data),
        .result      (xop_c_out)
    );

    // ------------------------------------------------------------------------
    // X1 to RN: multiply-add and write tags
    // ------------------------------------------------------------------------

    wire        rn_valid;
    wire [63:0] rn_result;
    wire [4:0]  rn_flags;

    fpu_fma u_fma (
        .clk         (clk),
        .rst         (rst),
        .x1_valid    (x1_valid),
        .x1_a        (xop_a_in),
        .x1_b        (bypass_b),
        .x1_c        (xop_c_in),
        .x1_neg_prod (x1_neg_prod),
        .x1_neg_add  (x1_neg_add),
        .x1_rnd      (x1_rnd),
        .rn_valid    (rn_valid),
        .rn_result   (rn_result),
        .rn_flags    (rn_flags)
    );

    // Stages M1, M2, AD, NM and RN, youngest in the low bits
    reg  [4:0]  load_pipe;
    reg  [44:0] tag_pipe;

    always @(posedge clk) begin
        if (rst)
            load_pipe <= 5'd0;
        else
            load_pipe <= {load_pipe[3:0], x1_load};
    end

    always @(posedge clk) begin
        tag_pipe <= {tag_pipe[35:0], x1_ld_slot, x1_wr_addr};
    end

    wire        rn_load    = load_pipe[4];
    wire [2:0]  rn_ld_slot = tag_pipe[44:42];
    wire [5:0]  rn_wr_addr = tag_pipe[41:36];

    // ------------------------------------------------------------------------
    // Load buffer
    // ------------------------------------------------------------------------

    wire [63:0] ld_entry;

    fpu_lane_load_buffer u_load_buffer (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (ld_valid),
        .write_slot (ld_slot),
        .write_data (ld_data),
        .read_slot  (rn_ld_slot),
        .read_data  (ld_entry)
    );

    // ------------------------------------------------------------------------
    // RN: write-data register, delays and flags
    // ------------------------------------------------------------------------

    reg  [4:0]  flags;

    // The flag register is cleared with the valid bits so that no flag of a
    // slot in flight at reset reaches the top afterwards.
    always @(posedge clk) begin
        if (rst) begin
            wd_en <= 1'b0;
            flags <= 5'd0;
        end else begin
            wd_en <= rn_valid | rn_load;
            flags <= rn_valid ? rn_flags : 5'd0;
        end
    end

    // Data loads every cycle. The top never selects the slot of an empty write.
    always @(posedge clk) begin
        wd_addr     <= rn_wr_addr;
        wd_data     <= rn_load ? ld_entry : rn_result;
        delay1_data <= wd_data;
        delay2_data <= delay1_data;
    end

    assign flg_raised = flags;

    // Scan chains are stitched after synthesis
    assign scan_out = 2'b00;

endmodule
