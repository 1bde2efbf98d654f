// ==========================================================================
// dorado_overlap_ram.sv
// Overlap buffer macro with gated clock
// ==========================================================================

module dorado_overlap_ram (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         ce,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [191:0] wdata,
    output logic [191:0] rdata
);

    logic ram_clk;

    // Bits 255:192 of each word are unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] ram_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rdata = ram_rdata[191:0];

    dorado_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram7_64x256 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   ({64'd0, wdata}),
        .rd_out  (ram_rdata)
    );

endmodule
