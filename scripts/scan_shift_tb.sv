// ==========================================================================
// scan_shift_tb.sv
// Shifts a pattern through every scan chain of the netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS  = 8;
    localparam int  PATTERN = 256;
    localparam int  LONGEST = 4096;
    localparam real PERIOD  = 10.0;

    logic        clk = 1'b0;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    // Unused outputs
    logic        in_ready;
    logic        ref_ready;
    logic        out_valid;
    logic [95:0] out_data;
    logic [4:0]  out_chan;
    logic        out_pkt;

    dorado dut (
        .in_valid  (1'b0),
        .in_ready  (in_ready),
        .in_data   (64'd0),
        .in_chan   (5'd0),
        .in_pkt    (1'b0),
        .ref_valid (1'b0),
        .ref_ready (ref_ready),
        .ref_data  (64'd0),
        .out_valid (out_valid),
        .out_ready (1'b0),
        .out_data  (out_data),
        .out_chan  (out_chan),
        .out_pkt   (out_pkt),
        .clk       (clk),
        .rst_n     (1'b1),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // ======================================================================
    // Chains as traced in the netlist
    // ======================================================================

    int length [CHAINS];
    bit invert [CHAINS];

    initial begin
        for (int i = 0; i < CHAINS; i++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), length[i]) ||
                !$value$plusargs($sformatf("chain_invert_%0d=%%d", i), invert[i])) begin
                $display("FAIL scan_shift: no traced length or inversion for chain %0d", i);
                $fatal(1);
            end
            if (length[i] < 1 || length[i] > LONGEST) begin
                $display("FAIL scan_shift: chain %0d has a traced length of %0d", i, length[i]);
                $fatal(1);
            end
        end
    end

    // ======================================================================
    // Shift
    // ======================================================================

    // Bit n of chain i enters before the rising edge n and must leave the
    // chain before edge n + length.
    bit [LONGEST + PATTERN - 1:0] sent [CHAINS];
    int wrong     [CHAINS];
    int unknown   [CHAINS];
    int checked   [CHAINS];
    int first_bad [CHAINS];
    int cycles;
    int shortest;
    int longest;
    int failures;
    logic expected;

    initial begin
        scan_en = 1'b1;
        scan_in = '0;
        #1;
        shortest = LONGEST;
        longest  = 0;
        for (int i = 0; i < CHAINS; i++) begin
            shortest     = (length[i] < shortest) ? length[i] : shortest;
            longest      = (length[i] > longest) ? length[i] : longest;
            first_bad[i] = -1;
            for (int n = 0; n < LONGEST + PATTERN; n++) begin
                sent[i][n] = $urandom_range(1, 0);
            end
        end
        cycles = longest + PATTERN;

        for (int n = 0; n <= cycles; n++) begin
            @(negedge clk);
            for (int i = 0; i < CHAINS; i++) begin
                if (n >= length[i] && n < length[i] + PATTERN) begin
                    expected = sent[i][n - length[i]] ^ invert[i];
                    checked[i]++;
                    if (scan_out[i] !== expected) begin
                        if (first_bad[i] < 0) first_bad[i] = n;
                        if (scan_out[i] === 1'bx || scan_out[i] === 1'bz) unknown[i]++;
                        else wrong[i]++;
                    end
                end
                scan_in[i] = sent[i][n];
            end
        end

        // ==================================================================
        // Verdict
        // ==================================================================
        failures = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (wrong[i] || unknown[i] || checked[i] != PATTERN) begin
                failures++;
                $display("chain %0d: %0d flip-flops, %0d of %0d bits wrong and %0d unknown, first at cycle %0d",
                         i, length[i], wrong[i], checked[i], unknown[i], first_bad[i]);
            end
        end
        if (failures) begin
            $display("FAIL scan_shift: %0d of %0d chains lost the pattern", failures, CHAINS);
            $fatal(1);
        end
        $display("pass scan_shift: %0d chains of %0d to %0d flip-flops, %0d bits each arrived intact after %0d cycles",
                 CHAINS, shortest, longest, PATTERN, cycles);
        $finish;
    end

endmodule
