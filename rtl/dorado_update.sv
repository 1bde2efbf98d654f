// ==========================================================================
// dorado_update.sv
// Tap update engine with one datapath slice per stream
// ==========================================================================

module dorado_update (
    input  logic        clk,
    input  logic        rst_port_n,
    input  logic        scan_en,

    // Grant from the scheduler, in cycle 0 of the window slot
    input  logic        start,
    input  logic [2:0]  chan,
    input  logic [1:0]  group,
    input  logic [4:0]  step,

    // Bank data, the sums registered in the gradient lanes
    input  logic [63:0] acc_rdata [4],
    input  logic [47:0] side_word [4],

    // Tap bank access
    output logic        tap_read,
    output logic        tap_write,
    output logic [7:0]  tap_addr,
    output logic [47:0] tap_wdata [4],
    output logic        busy
);

    localparam int STREAMS = 4;
    localparam int WORDS   = 8;

    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_port_n;
    end

    // ======================================================================
    // Read sequence, cycles 1 to 31 of the two slots
    // ======================================================================

    // Sums are read in cycles 10 to 25 and reach this unit two cycles later.
    // Old taps are read in odd cycles 11 to 25.
    logic       read_active_q;
    logic [4:0] read_count_q;
    logic [2:0] read_chan_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            read_active_q <= 1'b0;
            read_count_q  <= 5'd0;
        end else if (start) begin
            read_active_q <= 1'b1;
            read_count_q  <= 5'd1;
        end else if (read_active_q) begin
            read_count_q <= read_count_q + 5'd1;
            if (read_count_q == 5'd31) begin
                read_active_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            read_chan_q <= chan;
        end
    end

    logic       tap_read_cycle;
    logic [2:0] read_word;
    logic       sum_valid;
    logic       new_valid;
    logic [3:0] new_offset;
    logic [2:0] new_word;
    logic       new_half;

    assign tap_read_cycle = read_active_q && !read_count_q[0]
                         && read_count_q >= 5'd10 && read_count_q <= 5'd24;
    assign read_word      = read_count_q[3:1] - 3'd5;
    assign sum_valid      = read_active_q && read_count_q >= 5'd12 && read_count_q <= 5'd27;
    assign new_valid      = read_active_q && read_count_q >= 5'd13 && read_count_q <= 5'd28;
    assign new_offset     = read_count_q[3:0] - 4'd13;
    assign new_word       = new_offset[3:1];
    assign new_half       = new_offset[0];

    // ======================================================================
    // Write sequence, cycles 26 to 41
    // ======================================================================

    // New words go out in odd cycles 27 to 41, overlapping the next read sequence
    logic       write_active_q;
    logic [3:0] write_count_q;
    logic [2:0] write_chan_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            write_active_q <= 1'b0;
            write_count_q  <= 4'd0;
        end else if (read_active_q && read_count_q == 5'd25) begin
            write_active_q <= 1'b1;
            write_count_q  <= 4'd0;
        end else if (write_active_q) begin
            write_count_q <= write_count_q + 4'd1;
            if (write_count_q == 4'd15) begin
                write_active_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_active_q && read_count_q == 5'd25) begin
            write_chan_q <= read_chan_q;
        end
    end

    logic       tap_write_cycle;
    logic [2:0] write_word;

    assign tap_write_cycle = write_active_q && !write_count_q[0];
    assign write_word      = write_count_q[3:1];

    assign tap_read  = tap_read_cycle;
    assign tap_write = tap_write_cycle;
    assign tap_addr  = tap_write_cycle ? {group, write_chan_q, write_word}
                                       : {group, read_chan_q, read_word};
    assign busy      = read_active_q || write_active_q;

    // ======================================================================
    // Rounding and saturation
    // ======================================================================

    function automatic logic signed [11:0] sat12(input logic signed [14:0] value);
        if (value > 15'sd2047) begin
            return 12'sd2047;
        end else if (value < -15'sd2048) begin
            return -12'sd2048;
        end else begin
            return value[11:0];
        end
    endfunction

    // Rounding bias 2^(m-1) of rnd_m, 0 for m = 0
    logic [32:0] bias_q;

    always_ff @(posedge clk) begin
        if (step == 5'd0) begin
            bias_q <= 33'd0;
        end else begin
            bias_q <= 33'd1 << (step - 5'd1);
        end
    end

    // The shifted sum fits in 14 bits exactly when every bit of the biased
    // sum from bit amount + 13 up equals its sign, so only the 14 bits that
    // are kept are shifted and the rest is one masked compare.
    function automatic logic signed [13:0] round_sum(input logic signed [31:0] sum,
                                                     input logic [32:0]        bias,
                                                     input logic [4:0]         amount);
        logic signed [32:0] biased;
        logic [32:0]        upper;
        logic               overflow;
        biased   = 33'(sum) + $signed(bias);
        upper    = {33{1'b1}} << (6'(amount) + 6'd13);
        overflow = |((biased ^ {33{biased[32]}}) & upper);
        if (!overflow) begin
            return 14'(biased >>> amount);
        end else if (biased[32]) begin
            return -14'sd8192;
        end else begin
            return 14'sd8191;
        end
    endfunction

    // ======================================================================
    // Clock gates
    // ======================================================================

    // The steps load while the sums arrive, and each half word of the new
    // taps in its own cycle, so the slices' registers take the clock only
    // then. Each half-word gate serves that half in all four slices.
    logic             delta_clk;
    logic [WORDS-1:0] low_load;
    logic [WORDS-1:0] high_load;
    logic [WORDS-1:0] low_clk;
    logic [WORDS-1:0] high_clk;

    dorado_clock_gate u_delta_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (delta_clk)
    );

    for (genvar w = 0; w < WORDS; w++) begin : g_word_gate

        assign low_load[w]  = new_valid && new_word == 3'(w) && !new_half;
        assign high_load[w] = new_valid && new_word == 3'(w) && new_half;

        dorado_clock_gate u_low_gate (
            .clk         (clk),
            .enable      (low_load[w]),
            .test_enable (scan_en),
            .gated_clk   (low_clk[w])
        );

        dorado_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (high_load[w]),
            .test_enable (scan_en),
            .gated_clk   (high_clk[w])
        );

    end

    // ======================================================================
    // Datapath slices
    // ======================================================================

    for (genvar s = 0; s < STREAMS; s++) begin : g_slice

        // Rounded step, clamped to 14 bits, which leaves sat12(h + delta) unchanged
        logic signed [13:0] delta_i_q;
        logic signed [13:0] delta_q_q;

        always_ff @(posedge delta_clk) begin
            if (sum_valid) begin
                delta_i_q <= round_sum(acc_rdata[s][63:32], bias_q, step);
                delta_q_q <= round_sum(acc_rdata[s][31:0], bias_q, step);
            end
        end

        // New tap against the old word read in the odd cycle before
        logic [23:0]        old_tap;
        logic signed [11:0] old_i;
        logic signed [11:0] old_q;
        logic signed [11:0] new_i;
        logic signed [11:0] new_q;
        logic [47:0]        new_word_q [WORDS];

        assign old_tap = new_half ? side_word[s][47:24] : side_word[s][23:0];
        assign old_i   = old_tap[23:12];
        assign old_q   = old_tap[11:0];
        assign new_i   = sat12(15'(old_i) + 15'(delta_i_q));
        assign new_q   = sat12(15'(old_q) + 15'(delta_q_q));

        for (genvar w = 0; w < WORDS; w++) begin : g_word

            logic [23:0] low_q;
            logic [23:0] high_q;

            always_ff @(posedge low_clk[w]) begin
                if (low_load[w]) begin
                    low_q <= {new_i, new_q};
                end
            end

            always_ff @(posedge high_clk[w]) begin
                if (high_load[w]) begin
                    high_q <= {new_i, new_q};
                end
            end

            assign new_word_q[w] = {high_q, low_q};

        end

        assign tap_wdata[s] = new_word_q[write_word];

    end

endmodule
