// ---------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of every scan chain of a routed netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 10ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 8;
`else
    localparam int CHAINS = 2;
`endif
    localparam real HALF_PERIOD = 5.0;
    localparam int  PATTERN_EXTRA = 256;

    logic              clk = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Device under test
`ifdef SCAN_TOP
    drumlin_fpu dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .apb_pclk    (clk),
        .apb_presetn (1'b1),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`else
    fpu_lane dut (
        .clk      (clk),
        .rst      (1'b0),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    always #(HALF_PERIOD) clk = ~clk;

    // Expected chains, traced from the netlist
    int expected_length [CHAINS];
    int expected_invert [CHAINS];
    int longest;

    initial begin
        int chains;
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
            $fatal(1, "scan: plusargs give %0d chains, the bench has %0d", chains, CHAINS);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string key;
            key = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(key, expected_length[chain]))
                $fatal(1, "scan: no length for chain %0d", chain);
            key = $sformatf("invert%0d=%%d", chain);
            if (!$value$plusargs(key, expected_invert[chain]))
                $fatal(1, "scan: no inversion for chain %0d", chain);
            if (expected_length[chain] > longest)
                longest = expected_length[chain];
        end
    end

    // Each shift samples the outputs and drives the inputs at the falling
    // edge, half a period from the rising edges that move the chains.
    task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
        @(negedge clk);
        seen = scan_out;
        scan_in = value;
    endtask

    int                measured_length [CHAINS];
    logic              flushed [CHAINS];
    int                errors [CHAINS];
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] seen;

    initial begin
        int flush_cycles;
        int failures;
        string lengths;
        string check_name;
        int cycles;
        logic [31:0] lfsr;

        #1;
        flush_cycles = 2 * longest + 16;

        // Flush with zeros, from the unknown start
        for (int cycle = 0; cycle < flush_cycles; cycle++)
            shift('0, seen);
        shift('0, seen);
        for (int chain = 0; chain < CHAINS; chain++)
            flushed[chain] = seen[chain];

        // A single one behind the zeros, counted out
        for (int chain = 0; chain < CHAINS; chain++)
            measured_length[chain] = -1;
        shift('1, seen);
        for (int cycle = 1; cycle <= flush_cycles; cycle++) begin
            shift('0, seen);
            for (int chain = 0; chain < CHAINS; chain++)
                if (measured_length[chain] < 0 && seen[chain] !== flushed[chain])
                    measured_length[chain] = cycle;
        end

        // Pseudo-random pattern, checked against the expected chain
        cycles = longest + PATTERN_EXTRA;
        pattern = new[cycles];
        lfsr = 32'h1d87_2b41;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[cycle][chain] = lfsr[0];
            end
        end
        for (int chain = 0; chain < CHAINS; chain++)
            errors[chain] = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            shift(pattern[cycle], seen);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int from;
                from = cycle - expected_length[chain];
                if (from >= 0 && seen[chain] !== (pattern[from][chain] ^ expected_invert[chain][0]))
                    errors[chain]++;
            end
        end

        failures = 0;
        lengths = "";
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic passed;
            lengths = {lengths, chain ? "/" : "", $sformatf("%0d", measured_length[chain])};
            passed = flushed[chain] === expected_invert[chain][0]
                     && measured_length[chain] == expected_length[chain]
                     && errors[chain] == 0;
            $display("  chain %0d: %0d flops measured, %0d traced, flushed to %b, %0d of %0d pattern bits wrong: %s",
                     chain, measured_length[chain], expected_length[chain], flushed[chain],
                     errors[chain], cycles - expected_length[chain], passed ? "PASS" : "FAIL");
            if (!passed)
                failures++;
        end
        if (!$value$plusargs("check=%s", check_name))
            check_name = "scan";
        $display("check %s %s %0d of %0d chains of %s flops match the netlist and pass the shift test",
                 check_name, failures ? "FAIL" : "PASS", CHAINS - failures, CHAINS, lengths);
        if (failures)
            $error("scan: %0d chains fail", failures);
        $finish;
    end

endmodule
