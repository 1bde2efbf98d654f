// ==========================================================================
// mutant_lockstep.sv
// Slice and a mutated copy on the same port inputs
// ==========================================================================
// Stands in for the slice under the testbench. The outputs are the
// unmutated slice's, and every output bit of the copy (dorado_m) is
// compared with them at every edge after the first reset, valid or not.
module dorado (
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [4:0]  in_chan,
    input  logic        in_pkt,
    input  logic        ref_valid,
    output logic        ref_ready,
    input  logic [63:0] ref_data,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [95:0] out_data,
    output logic [4:0]  out_chan,
    output logic        out_pkt,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    dorado_ref u_ref (.*);

    // Mutated copy
    logic        mutant_in_ready;
    logic        mutant_ref_ready;
    logic        mutant_out_valid;
    logic [95:0] mutant_out_data;
    logic [4:0]  mutant_out_chan;
    logic        mutant_out_pkt;
    logic [7:0]  mutant_scan_out;

    dorado_m u_mutant (
        .in_valid  (in_valid),
        .in_ready  (mutant_in_ready),
        .in_data   (in_data),
        .in_chan   (in_chan),
        .in_pkt    (in_pkt),
        .ref_valid (ref_valid),
        .ref_ready (mutant_ref_ready),
        .ref_data  (ref_data),
        .out_valid (mutant_out_valid),
        .out_ready (out_ready),
        .out_data  (mutant_out_data),
        .out_chan  (mutant_out_chan),
        .out_pkt   (mutant_out_pkt),
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (mutant_scan_out)
    );

    // Comparison
    logic [112:0] outputs;
    logic [112:0] mutant_outputs;

    assign outputs        = {in_ready, ref_ready, out_valid, out_data, out_chan, out_pkt, scan_out};
    assign mutant_outputs = {mutant_in_ready, mutant_ref_ready, mutant_out_valid, mutant_out_data,
                             mutant_out_chan, mutant_out_pkt, mutant_scan_out};

    logic   reset_seen = 1'b0;
    longint compared   = 0;
    longint differed   = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen) begin
            compared <= compared + 1;
            if (outputs !== mutant_outputs) begin
                differed <= differed + 1;
                if (differed < 5) begin
                    $display("LOCKSTEP differ at %0t: slice %h, mutant %h", $time, outputs, mutant_outputs);
                end
            end
        end
    end

    final begin
        $display("LOCKSTEP compared %0d edges, %0d differed", compared, differed);
    end

endmodule
