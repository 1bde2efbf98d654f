// ==========================================================================
// paired_lockstep.sv
// Paired tap bank derivative and released slice on the same port inputs
// ==========================================================================
// Stands in for the slice under the testbench. The outputs are the paired
// derivative's (dorado_paired, its top renamed), so the bench drives and
// checks it, and every output bit of the released slice (dorado_rel, a
// copy with every module name ending in _rel) is compared with them at
// every edge after the first reset, valid or not.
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

    dorado_paired u_paired (.*);

    // Released slice
    logic        rel_in_ready;
    logic        rel_ref_ready;
    logic        rel_out_valid;
    logic [95:0] rel_out_data;
    logic [4:0]  rel_out_chan;
    logic        rel_out_pkt;
    logic [7:0]  rel_scan_out;

    dorado_rel u_released (
        .in_valid  (in_valid),
        .in_ready  (rel_in_ready),
        .in_data   (in_data),
        .in_chan   (in_chan),
        .in_pkt    (in_pkt),
        .ref_valid (ref_valid),
        .ref_ready (rel_ref_ready),
        .ref_data  (ref_data),
        .out_valid (rel_out_valid),
        .out_ready (out_ready),
        .out_data  (rel_out_data),
        .out_chan  (rel_out_chan),
        .out_pkt   (rel_out_pkt),
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (rel_scan_out)
    );

    // Comparison of all seven outputs, 113 bits:
    // in_ready 112, ref_ready 111, out_valid 110, out_data 109:14,
    // out_chan 13:9, out_pkt 8, scan_out 7:0
    logic [112:0] outputs;
    logic [112:0] rel_outputs;

    assign outputs     = {in_ready, ref_ready, out_valid, out_data, out_chan, out_pkt, scan_out};
    assign rel_outputs = {rel_in_ready, rel_ref_ready, rel_out_valid, rel_out_data,
                          rel_out_chan, rel_out_pkt, rel_scan_out};

    logic   reset_seen = 1'b0;
    longint compared   = 0;
    longint differed   = 0;
    longint port_differed [7] = '{default: 0};

    // Ports, in the order of the vector above, whose bits differ (or are
    // unknown in one copy only)
    function automatic logic [6:0] ports_differing();
        logic [6:0] ports;
        ports[6] = in_ready  !== rel_in_ready;
        ports[5] = ref_ready !== rel_ref_ready;
        ports[4] = out_valid !== rel_out_valid;
        ports[3] = out_data  !== rel_out_data;
        ports[2] = out_chan  !== rel_out_chan;
        ports[1] = out_pkt   !== rel_out_pkt;
        ports[0] = scan_out  !== rel_scan_out;
        return ports;
    endfunction

    function automatic string port_names(logic [6:0] ports);
        string names [7] = '{"scan_out", "out_pkt", "out_chan", "out_data", "out_valid", "ref_ready", "in_ready"};
        string text = "";
        for (int p = 6; p >= 0; p--) begin
            if (ports[p]) begin
                text = {text, (text == "") ? "" : " ", names[p]};
            end
        end
        return text;
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen) begin
            compared <= compared + 1;
            if (outputs !== rel_outputs) begin
                differed <= differed + 1;
                for (int p = 0; p < 7; p++) begin
                    if (ports_differing() & (7'd1 << p)) begin
                        port_differed[p] <= port_differed[p] + 1;
                    end
                end
                if (differed < 5) begin
                    $display("LOCKSTEP differ at %0t in %s: paired %h, released %h",
                             $time, port_names(ports_differing()), outputs, rel_outputs);
                end
            end
        end
    end

    final begin
        $display("LOCKSTEP compared %0d edges, %0d differed", compared, differed);
        if (differed != 0) begin
            $display("LOCKSTEP edges differing by port: in_ready %0d, ref_ready %0d, out_valid %0d, out_data %0d, out_chan %0d, out_pkt %0d, scan_out %0d",
                     port_differed[6], port_differed[5], port_differed[4], port_differed[3],
                     port_differed[2], port_differed[1], port_differed[0]);
        end
    end

endmodule
