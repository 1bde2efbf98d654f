// ==========================================================================
// dorado_tap_ram.sv
// Tap bank macro with gated clock
// ==========================================================================

module dorado_tap_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [47:0] wdata,
    output logic [47:0] rdata
);

    logic ram_clk;

    // Bits 63:48 of each word are unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] ram_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rdata = ram_rdata[47:0];

    dorado_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram_256x64 u_ram (
        .clk     (ram_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   ({16'd0, wdata}),
        .rd_out  (ram_rdata)
    );

endmodule
