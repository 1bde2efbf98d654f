// ==========================================================================
// dorado_acc_ram.sv
// Accumulator bank macro with gated read and write clocks
// ==========================================================================

module dorado_acc_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ren,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata,
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata
);

    logic read_clk;
    logic write_clk;

    dorado_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (ren),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    dorado_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wen),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_ram (
        .rclk      (read_clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (write_clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
