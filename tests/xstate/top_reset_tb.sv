// ---------------------------------------------------------------------------
// top_reset_tb.sv
// Top control outputs known after reset, from an unknown start
// ---------------------------------------------------------------------------

`timescale 1ns / 10ps

module top_reset_tb;

    localparam real CORE_HALF_PERIOD = 2.5;
    localparam real APB_HALF_PERIOD  = 10.0;
    localparam int  RESET_CYCLES     = 8;
    localparam int  IDLE_CYCLES      = 64;

    logic clk = 1'b0;
    logic apb_pclk = 1'b0;
    logic rst_n = 1'b0;
    logic apb_presetn = 1'b0;

    wire [1:0]   iss_credit;
    wire         st_valid;
    wire         st_thread;
    wire [511:0] st_data;
    wire [63:0]  st_byte_en;
    wire         cmp_valid;
    wire         cmp_thread;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [7:0]   scan_out;

    // Every input known, no requests
    drumlin_fpu dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .iss_valid   (1'b0),
        .iss_instr   (32'd0),
        .iss_thread  (1'b0),
        .iss_credit  (iss_credit),
        .ld_valid    (1'b0),
        .ld_thread   (1'b0),
        .ld_data     (512'd0),
        .st_valid    (st_valid),
        .st_thread   (st_thread),
        .st_data     (st_data),
        .st_byte_en  (st_byte_en),
        .st_ready    (1'b1),
        .cmp_valid   (cmp_valid),
        .cmp_thread  (cmp_thread),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    always #(CORE_HALF_PERIOD) clk = ~clk;
    always #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;

    // Core outputs sampled before each rising core edge
    int core_unknown;
    int core_samples;
    logic judging_core = 1'b0;
    always @(negedge clk)
        if (judging_core) begin
            core_unknown += $isunknown(iss_credit) + $isunknown(st_valid) + $isunknown(cmp_valid);
            core_samples++;
        end

    // APB outputs sampled before each rising APB edge
    int apb_unknown;
    int apb_samples;
    logic judging_apb = 1'b0;
    always @(negedge apb_pclk)
        if (judging_apb) begin
            apb_unknown += $isunknown(apb_pready) + $isunknown(apb_pslverr);
            apb_samples++;
        end

    // Both resets asserted from the start, the outputs judged from the last
    // cycle of each reset on and through the idle cycles after release.
    initial begin
        string check_name;
        string netlist;

        if (!$value$plusargs("check=%s", check_name))
            check_name = "xstate-top";
        if (!$value$plusargs("netlist=%s", netlist))
            netlist = "top";
        core_unknown = 0;
        core_samples = 0;
        apb_unknown = 0;
        apb_samples = 0;

        fork
            begin
                repeat (RESET_CYCLES - 1) @(posedge clk);
                judging_core = 1'b1;
                @(posedge clk);
                #1 rst_n = 1'b1;
            end
            begin
                repeat (RESET_CYCLES - 1) @(posedge apb_pclk);
                judging_apb = 1'b1;
                @(posedge apb_pclk);
                #1 apb_presetn = 1'b1;
            end
        join
        repeat (IDLE_CYCLES) @(posedge clk);
        repeat (2) @(posedge apb_pclk);

        $display("  judged: iss_credit, st_valid, cmp_valid, apb_pready, apb_pslverr (control, known from reset on)");
        $display("  not judged: st_thread, st_data, st_byte_en (qualified by st_valid)");
        $display("  not judged: cmp_thread (qualified by cmp_valid)");
        $display("  not judged: apb_prdata (qualified by apb_pready in a read)");
        $display("  not judged: scan_out (the last flop of a chain is placed by location and may have no reset)");
        $display("  core outputs iss_credit, st_valid, cmp_valid: %0d unknown of %0d cycle samples",
                 core_unknown, core_samples);
        $display("  apb outputs apb_pready, apb_pslverr: %0d unknown of %0d cycle samples",
                 apb_unknown, apb_samples);
        $display("  not judged: st_thread %0d, st_data %0d, st_byte_en %0d, cmp_thread %0d, apb_prdata %0d, scan_out %0d unknown bits at the end",
                 $countbits(st_thread, 1'bx, 1'bz), $countbits(st_data, 1'bx, 1'bz),
                 $countbits(st_byte_en, 1'bx, 1'bz), $countbits(cmp_thread, 1'bx, 1'bz),
                 $countbits(apb_prdata, 1'bx, 1'bz), $countbits(scan_out, 1'bx, 1'bz));
        if (core_unknown || apb_unknown) begin
            $display("check %s FAIL %0d core and %0d APB samples unknown after %0d reset cycles",
                     check_name, core_unknown, apb_unknown, RESET_CYCLES);
            $error("xstate: unknown control outputs after reset");
        end else begin
            $display("check %s PASS iss_credit, st_valid, cmp_valid, apb_pready, apb_pslverr known from the last of %0d reset cycles (%s, lanes as RTL)",
                     check_name, RESET_CYCLES, netlist);
        end
        $finish;
    end

endmodule
