// ==========================================================================
// dorado_tap_pair_ram.sv
// Paired tap bank macro with gated clock
// ==========================================================================

module dorado_tap_pair_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [1:0]  ce,
    input  logic [1:0]  we,
    input  logic [7:0]  addr,
    input  logic [47:0] wdata [2],
    output logic [47:0] rdata [2]
);

    logic ram_clk;
    logic ram_ce;
    logic ram_we;

    // Both lanes of a pair always access the bank together; either one's
    // enable opens the clock.
    assign ram_ce = |ce;
    assign ram_we = |we;

    // Bits 63:48 of each half are unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] ram_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rdata[0] = ram_rdata[47:0];
    assign rdata[1] = ram_rdata[111:64];

    dorado_clock_gate u_gate (
        .clk         (clk),
        .enable      (ram_ce),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    fakeram_256x128 u_ram (
        .clk     (ram_clk),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (addr),
        .wd_in   ({16'd0, wdata[1], 16'd0, wdata[0]}),
        .rd_out  (ram_rdata)
    );

endmodule
