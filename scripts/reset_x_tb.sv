// ==========================================================================
// reset_x_tb.sv
// Control outputs known after reset, from an unknown start
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam real PERIOD       = 1.0;
    localparam int  REOPEN_EDGE  = 261;
    localparam int  WATCH_EDGES  = 64;

    logic        clk = 1'b0;
    logic        rst_n;
    logic        in_ready;
    logic        ref_ready;
    logic        out_valid;
    logic [95:0] out_data;
    logic [4:0]  out_chan;
    logic        out_pkt;
    logic [7:0]  scan_out;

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
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    always #(PERIOD / 2) clk = ~clk;

    // ======================================================================
    // Reset and watch
    // ======================================================================

    // Edge 1 is the first rising edge and edge A. rst_n stays low for the
    // minimum of 4 edges unless a run asks otherwise, so edge B is A + 4.
    // The value that edge E samples is read at the falling edge before it.
    string view;
    int    reset_edges;
    int    edge_count;
    int    edge_b;
    int    faults;
    int    unknown_count [string];
    int    first_unknown [string];
    string summary;

    task automatic watch(string name, logic unknown);
        if (unknown) begin
            if (!unknown_count.exists(name)) begin
                unknown_count[name] = 0;
                first_unknown[name] = edge_count + 1;
            end
            unknown_count[name]++;
            faults++;
        end
    endtask

    initial begin
        if (!$value$plusargs("view=%s", view)) view = "design";
        if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 4;
        rst_n       = (reset_edges == 0);
        edge_count  = 0;
        edge_b      = 1 + reset_edges;
        faults      = 0;

        for (int sampled = 2; sampled < edge_b + REOPEN_EDGE + WATCH_EDGES; sampled++) begin
            @(posedge clk);
            edge_count = sampled - 1;
            if (edge_count == edge_b - 1) rst_n <= 1'b1;
            @(negedge clk);

            // Handshakes are cleared straight from the port at edge A
            watch("in_ready",  $isunknown(in_ready));
            watch("ref_ready", $isunknown(ref_ready));
            watch("out_valid", $isunknown(out_valid));

            // The rest once the ports reopen
            // scan_out is test data and no control output. In mode func it
            // shows the last flip-flop of each chain, which no reset need
            // clear, so it is left out here.
            if (sampled >= edge_b + REOPEN_EDGE) begin
                watch("out_pkt",  $isunknown(out_pkt));
                watch("out_chan", $isunknown(out_chan));
            end
        end

        // ==================================================================
        // Verdict
        // ==================================================================
        if (faults) begin
            summary = "";
            foreach (unknown_count[name]) begin
                summary = {summary, (summary == "") ? "" : ", ",
                           $sformatf("%s %0d times from edge %0d", name, unknown_count[name],
                                     first_unknown[name])};
            end
            $display("FAIL reset_x: %s, unknown after a reset of %0d edges from edge 1: %s", view, reset_edges, summary);
            $fatal(1);
        end
        $display("pass reset_x: %s, handshakes known from edge A+1, all control outputs from edge B+%0d to B+%0d",
                 view, REOPEN_EDGE, REOPEN_EDGE + WATCH_EDGES - 1);
        $finish;
    end

endmodule
