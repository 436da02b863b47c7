// ---------------------------------------------------------------------------
// fpu_regfile.v
// Four-read-port lane register file
// ---------------------------------------------------------------------------

module fpu_regfile (
    input         clk,

    input  [5:0]  read_addr_a,
    input  [5:0]  read_addr_b,
    input  [5:0]  read_addr_c,
    input  [5:0]  read_addr_s,
    input         read_en_a,
    input         read_en_b,
    input         read_en_c,
    input         read_en_s,
    output [63:0] read_data_a,
    output [63:0] read_data_b,
    output [63:0] read_data_c,
    output [63:0] read_data_s,

    input         write_en,
    input  [5:0]  write_addr,
    input  [63:0] write_data
);

    wire [63:0] write_mask = {64{1'b1}};

    // ------------------------------------------------------------------------
    // One macro per read port, all written together
    // ------------------------------------------------------------------------

    fakeregfile_64x64 u_bank_a (
        .rclk      (clk),
        .raddr_in  (read_addr_a),
        .ren_in    (read_en_a),
        .rdata_out (read_data_a),
        .wclk      (clk),
        .waddr_in  (write_addr),
        .wen_in    (write_en),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

    fakeregfile_64x64 u_bank_b (
        .rclk      (clk),
        .raddr_in  (read_addr_b),
        .ren_in    (read_en_b),
        .rdata_out (read_data_b),
        .wclk      (clk),
        .waddr_in  (write_addr),
        .wen_in    (write_en),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

    fakeregfile_64x64 u_bank_c (
        .rclk      (clk),
        .raddr_in  (read_addr_c),
        .ren_in    (read_en_c),
        .rdata_out (read_data_c),
        .wclk      (clk),
        .waddr_in  (write_addr),
        .wen_in    (write_en),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

    fakeregfile_64x64 u_bank_s (
        .rclk      (clk),
        .raddr_in  (read_addr_s),
        .ren_in    (read_en_s),
        .rdata_out (read_data_s),
        .wclk      (clk),
        .waddr_in  (write_addr),
        .wen_in    (write_en),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
