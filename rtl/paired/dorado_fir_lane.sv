// ==========================================================================
// dorado_fir_lane.sv
// FIR lane with one half of a paired tap bank
// ==========================================================================

module dorado_fir_lane (
    input  logic               clk,
    input  logic               rst_port_n,
    input  logic               scan_en,
    input  logic [3:0]         phase,

    // Filter reads
    input  logic               fir_valid,
    input  logic [4:0]         fir_chan,
    input  logic [15:0]        sample,

    // Reset clear
    input  logic               clear_write,
    input  logic [7:0]         clear_addr,

    // Update engine access
    input  logic               upd_read,
    input  logic               upd_write,
    input  logic [7:0]         upd_addr,
    input  logic [47:0]        upd_wdata,

    // Packet access
    input  logic               cfg_read,
    input  logic               cfg_write,
    input  logic               cfg_own,
    input  logic [7:0]         cfg_addr,
    input  logic               cfg_half,
    input  logic [23:0]        cfg_data,

    // Paired tap bank port
    output logic               tap_ce,
    output logic               tap_we,
    output logic [7:0]         tap_addr,
    output logic [47:0]        tap_wdata,
    input  logic [47:0]        tap_rdata,

    // Side read word and lane sums
    output logic [47:0]        side_word,
    output logic signed [22:0] sum_i,
    output logic signed [22:0] sum_q
);

    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_port_n;
    end

    // ======================================================================
    // Tap bank port
    // ======================================================================

    // Filter reads are issued on odd phases, so the bank reads on even cycles
    logic       fir_request;
    logic [2:0] fir_word;
    logic       side_read;
    logic       side_write;

    assign fir_request = fir_valid && phase[0];
    assign fir_word    = phase[3:1] + 3'd2;
    assign side_read   = upd_read || cfg_read;
    assign side_write  = upd_write || cfg_write;

    logic        tap_ce_q;
    logic        tap_we_q;
    logic [7:0]  tap_addr_q;
    logic [47:0] tap_wd_q;
    logic        fir_access_q;
    logic        side_access_q;
    logic        fir_return_q;
    logic        side_return_q;
    logic [47:0] side_word_q;
    logic [47:0] cfg_merged;
    logic [47:0] cfg_word;

    // A packet access of the partner lane selects this lane too, which then
    // writes back the half that it has just read.
    assign cfg_merged = cfg_half ? {cfg_data, side_word_q[23:0]} : {side_word_q[47:24], cfg_data};
    assign cfg_word   = cfg_own ? cfg_merged : side_word_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            tap_ce_q      <= 1'b0;
            tap_we_q      <= 1'b0;
            fir_access_q  <= 1'b0;
            side_access_q <= 1'b0;
            fir_return_q  <= 1'b0;
            side_return_q <= 1'b0;
        end else begin
            tap_ce_q      <= clear_write || fir_request || side_read || side_write;
            tap_we_q      <= clear_write || side_write;
            fir_access_q  <= fir_request;
            side_access_q <= side_read;
            fir_return_q  <= fir_access_q;
            side_return_q <= side_access_q;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_write) begin
            tap_addr_q <= clear_addr;
        end else if (fir_request) begin
            tap_addr_q <= {fir_chan, fir_word};
        end else if (upd_read || upd_write) begin
            tap_addr_q <= upd_addr;
        end else begin
            tap_addr_q <= cfg_addr;
        end
    end

    // The write data takes the clock only for a write, which is the only
    // access that uses it
    logic write_clk;

    dorado_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (clear_write || side_write),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (clear_write) begin
            tap_wd_q <= 48'd0;
        end else if (upd_write) begin
            tap_wd_q <= upd_wdata;
        end else begin
            tap_wd_q <= cfg_word;
        end
    end

    assign tap_ce    = tap_ce_q;
    assign tap_we    = tap_we_q;
    assign tap_addr  = tap_addr_q;
    assign tap_wdata = tap_wd_q;

    // Both taps of a word are taken in the cycle after its even read. The first
    // enters the lane register at once and the second is held for the next
    // product, so an odd-cycle access cannot disturb it.
    logic [23:0] lane_tap_q;
    logic [23:0] second_tap_q;

    logic second_clk;
    logic side_clk;

    dorado_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (fir_return_q),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    dorado_clock_gate u_side_gate (
        .clk         (clk),
        .enable      (side_return_q),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
    );

    always_ff @(posedge clk) begin
        if (fir_return_q) begin
            lane_tap_q <= tap_rdata[23:0];
        end else begin
            lane_tap_q <= second_tap_q;
        end
    end

    always_ff @(posedge second_clk) begin
        if (fir_return_q) begin
            second_tap_q <= tap_rdata[47:24];
        end
    end

    always_ff @(posedge side_clk) begin
        if (side_return_q) begin
            side_word_q <= tap_rdata;
        end
    end

    assign side_word = side_word_q;

    // ======================================================================
    // Complex product, two stages
    // ======================================================================

    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;

    assign tap_i = lane_tap_q[23:12];
    assign tap_q = lane_tap_q[11:0];

    // Each 12x8 product is split at the sample's nibbles into 12x4 partial products
    logic signed [3:0]  x_i_high;
    logic signed [4:0]  x_i_low;
    logic signed [3:0]  x_q_high;
    logic signed [4:0]  x_q_low;

    assign x_i_high = sample[15:12];
    assign x_i_low  = {1'b0, sample[11:8]};
    assign x_q_high = sample[7:4];
    assign x_q_low  = {1'b0, sample[3:0]};

    logic signed [15:0] part_ii_q [2];
    logic signed [15:0] part_qq_q [2];
    logic signed [15:0] part_iq_q [2];
    logic signed [15:0] part_qi_q [2];

    always_ff @(posedge clk) begin
        part_ii_q[1] <= tap_i * x_i_high;
        part_ii_q[0] <= tap_i * x_i_low;
        part_qq_q[1] <= tap_q * x_q_high;
        part_qq_q[0] <= tap_q * x_q_low;
        part_iq_q[1] <= tap_i * x_q_high;
        part_iq_q[0] <= tap_i * x_q_low;
        part_qi_q[1] <= tap_q * x_i_high;
        part_qi_q[0] <= tap_q * x_i_low;
    end

    // PI = hI xI - hQ xQ and PQ = hI xQ + hQ xI
    logic signed [20:0] prod_i_q;
    logic signed [20:0] prod_q_q;

    function automatic logic signed [20:0] join_parts(input logic signed [15:0] high,
                                                      input logic signed [15:0] low);
        return (21'(high) <<< 4) + 21'(low);
    endfunction

    always_ff @(posedge clk) begin
        prod_i_q <= join_parts(part_ii_q[1], part_ii_q[0]) - join_parts(part_qq_q[1], part_qq_q[0]);
        prod_q_q <= join_parts(part_iq_q[1], part_iq_q[0]) + join_parts(part_qi_q[1], part_qi_q[0]);
    end

    // ======================================================================
    // Accumulate over the four taps of one output
    // ======================================================================

    // Tap k = 0 of each output reaches this stage on phases 2, 6, 10 and 14
    logic               first_tap;
    logic signed [22:0] sum_i_q;
    logic signed [22:0] sum_q_q;

    assign first_tap = phase[1:0] == 2'd2;

    always_ff @(posedge clk) begin
        if (first_tap) begin
            sum_i_q <= 23'(prod_i_q);
            sum_q_q <= 23'(prod_q_q);
        end else begin
            sum_i_q <= sum_i_q + 23'(prod_i_q);
            sum_q_q <= sum_q_q + 23'(prod_q_q);
        end
    end

    assign sum_i = sum_i_q;
    assign sum_q = sum_q_q;

endmodule
