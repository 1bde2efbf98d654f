// ==========================================================================
// dorado_overlap.sv
// Overlap buffer read and history write-back
// ==========================================================================

module dorado_overlap (
    input  logic         clk,
    input  logic         rst_port_n,
    input  logic         scan_en,

    // Load stage
    input  logic         admit_vector,
    input  logic [4:0]   chan,
    input  logic         window_write,
    input  logic [63:0]  new_sample,

    // Reset clear
    input  logic         clear_write,
    input  logic [7:0]   clear_addr,

    // Previous three samples of the channel
    output logic [191:0] old_samples
);

    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_port_n;
    end

    // ======================================================================
    // Macro port
    // ======================================================================

    // Word c holds x[n-1] in bits 63:0, x[n-2] in 127:64 and x[n-3] in 191:128
    logic         clear_word;
    logic         ovb_ce_q;
    logic         ovb_we_q;
    logic [5:0]   ovb_addr_q;
    logic [191:0] ovb_wd_q;
    logic [191:0] ovb_rdata;

    assign clear_word = clear_write && clear_addr[7:6] == 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            ovb_ce_q <= 1'b0;
            ovb_we_q <= 1'b0;
        end else begin
            ovb_ce_q <= clear_word || admit_vector || window_write;
            ovb_we_q <= clear_word || window_write;
        end
    end

    // The write-back keeps the address of the read two cycles before
    always_ff @(posedge clk) begin
        if (clear_write) begin
            ovb_addr_q <= clear_addr[5:0];
        end else if (admit_vector) begin
            ovb_addr_q <= {1'b0, chan};
        end
    end

    logic write_clk;

    dorado_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (clear_write || window_write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (clear_write) begin
            ovb_wd_q <= 192'd0;
        end else if (window_write) begin
            ovb_wd_q <= {ovb_rdata[127:0], new_sample};
        end
    end

    dorado_overlap_ram u_overlap_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ovb_ce_q),
        .we      (ovb_we_q),
        .addr    (ovb_addr_q),
        .wdata   (ovb_wd_q),
        .rdata   (ovb_rdata)
    );

    assign old_samples = ovb_rdata;

endmodule
