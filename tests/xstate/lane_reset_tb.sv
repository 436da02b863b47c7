// ---------------------------------------------------------------------------
// lane_reset_tb.sv
// Lane outputs known after reset, from an unknown start
// ---------------------------------------------------------------------------

`timescale 1ns / 10ps

module lane_reset_tb;

    localparam real HALF_PERIOD  = 5.0;
    localparam int  RESET_CYCLES = 4;
    localparam int  IDLE_CYCLES  = 8;

    logic clk = 1'b0;
    logic rst = 1'b1;

    wire [63:0] xop_a_out;
    wire [63:0] xop_c_out;
    wire [63:0] st_data;
    wire [4:0]  flg_raised;
    wire [1:0]  scan_out;

    // Every input known, the lane idle
    fpu_lane dut (
        .clk           (clk),
        .rst           (rst),
        .ctl_rd_addr_a (6'd0),
        .ctl_rd_addr_b (6'd0),
        .ctl_rd_addr_c (6'd0),
        .ctl_rd_addr_s (6'd0),
        .ctl_rd_en_a   (1'b0),
        .ctl_rd_en_b   (1'b0),
        .ctl_rd_en_c   (1'b0),
        .ctl_rd_en_s   (1'b0),
        .ctl_valid     (1'b0),
        .ctl_load      (1'b0),
        .ctl_ld_slot   (3'd0),
        .ctl_wr_addr   (6'd0),
        .ctl_neg_prod  (1'b0),
        .ctl_neg_add   (1'b0),
        .ctl_rnd       (2'd0),
        .ctl_byp_a     (2'd0),
        .ctl_byp_b     (2'd0),
        .ctl_byp_c     (2'd0),
        .ctl_store     (1'b0),
        .xop_a_out     (xop_a_out),
        .xop_c_out     (xop_c_out),
        .xop_a_in      (64'd0),
        .xop_c_in      (64'd0),
        .ld_valid      (1'b0),
        .ld_slot       (3'd0),
        .ld_data       (64'd0),
        .st_data       (st_data),
        .flg_raised    (flg_raised),
        .scan_en       (1'b0),
        .scan_in       (2'b00),
        .scan_out      (scan_out)
    );

    always #(HALF_PERIOD) clk = ~clk;

    function automatic int unknown_bits(input logic [63:0] value, input int width);
        int count = 0;
        for (int bit_index = 0; bit_index < width; bit_index++)
            if ($isunknown(value[bit_index]))
                count++;
        return count;
    endfunction

    // Judged and reported outputs
    initial begin
        int flags_unknown;
        int scan_unknown [2];
        int checked;
        string check_name;

        if (!$value$plusargs("check=%s", check_name))
            check_name = "xstate-lane";
        flags_unknown = 0;
        scan_unknown = '{0, 0};
        checked = 0;

        // From the last reset cycle on, sampled before each rising edge
        repeat (RESET_CYCLES - 1) @(posedge clk);
        for (int cycle = 0; cycle <= IDLE_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle == 1)
                rst = 1'b0;
            flags_unknown += unknown_bits(flg_raised, 5);
            for (int chain = 0; chain < 2; chain++)
                scan_unknown[chain] += $isunknown(scan_out[chain]);
            checked++;
        end

        $display("  judged: flg_raised (gathered into the sticky flags in every cycle)");
        $display("  not judged: xop_a_out, xop_c_out (data, used by the partner only in a valid slot)");
        $display("  not judged: st_data (data, taken by the top only after a store)");
        $display("  not judged: scan_out (the last flop of a chain is placed by location and may have no reset)");
        $display("  data after reset, not judged: xop_a_out %0d, xop_c_out %0d, st_data %0d unknown bits",
                 unknown_bits(xop_a_out, 64), unknown_bits(xop_c_out, 64), unknown_bits(st_data, 64));
        $display("  scan_out, not judged: unknown in %0d and %0d of %0d samples (bits 0 and 1)",
                 scan_unknown[0], scan_unknown[1], checked);
        if (flags_unknown) begin
            $display("check %s FAIL flg_raised unknown in %0d bit samples of %0d cycles after %0d reset cycles",
                     check_name, flags_unknown, checked, RESET_CYCLES);
            $error("xstate: flg_raised unknown after reset");
        end else begin
            $display("check %s PASS flg_raised known in all %0d cycles from the last of %0d reset cycles (routed lane)",
                     check_name, checked, RESET_CYCLES);
        end
        $finish;
    end

endmodule
