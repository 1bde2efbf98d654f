// ==========================================================================
// dorado_reduce.sv
// Cross-lane sum, output rounding and error against the reference
// ==========================================================================

module dorado_reduce (
    input  logic               clk,
    input  logic               scan_en,
    input  logic [3:0]         phase,

    // Lane sums
    input  logic signed [22:0] lane_i [4],
    input  logic signed [22:0] lane_q [4],

    // Reference of the vector in the filter slot
    input  logic [63:0]        ref_word,

    // Outputs and errors
    output logic [95:0]        result_data,
    output logic [11:0]        error [4]
);

    localparam int OUTPUTS = 4;

    // ======================================================================
    // Clock gates
    // ======================================================================

    // Each register takes the clock only on the phase that loads it
    logic               total_load;
    logic               latest_load;
    logic               reference_load;
    logic               error_load;
    logic [OUTPUTS-1:0] result_load;
    logic               total_clk;
    logic               latest_clk;
    logic               reference_clk;
    logic               error_clk;
    logic [OUTPUTS-1:0] result_clk;
    logic [1:0]         output_index;

    assign output_index   = phase[3:2] - 2'd1;
    assign total_load     = phase[1:0] == 2'd2;
    assign latest_load    = phase[1:0] == 2'd3;
    assign reference_load = phase == 4'd7;
    assign error_load     = phase[1:0] == 2'd0;

    dorado_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (total_load),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    dorado_clock_gate u_latest_gate (
        .clk         (clk),
        .enable      (latest_load),
        .test_enable (scan_en),
        .gated_clk   (latest_clk)
    );

    dorado_clock_gate u_reference_gate (
        .clk         (clk),
        .enable      (reference_load),
        .test_enable (scan_en),
        .gated_clk   (reference_clk)
    );

    dorado_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (error_load),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    for (genvar o = 0; o < OUTPUTS; o++) begin : g_result_gate

        assign result_load[o] = latest_load && output_index == 2'(o);

        dorado_clock_gate u_gate (
            .clk         (clk),
            .enable      (result_load[o]),
            .test_enable (scan_en),
            .gated_clk   (result_clk[o])
        );

    end

    // ======================================================================
    // Cross-lane sum on phases 2, 6, 10 and 14
    // ======================================================================

    logic signed [24:0] total_i_q;
    logic signed [24:0] total_q_q;

    always_ff @(posedge total_clk) begin
        if (total_load) begin
            total_i_q <= 25'(lane_i[0]) + 25'(lane_i[1]) + 25'(lane_i[2]) + 25'(lane_i[3]);
            total_q_q <= 25'(lane_q[0]) + 25'(lane_q[1]) + 25'(lane_q[2]) + 25'(lane_q[3]);
        end
    end

    // ======================================================================
    // Round and saturate, output o on phase 4o + 7
    // ======================================================================

    function automatic logic signed [11:0] round_output(input logic signed [24:0] total);
        logic signed [25:0] biased;
        logic signed [15:0] shifted;
        biased  = 26'(total) + 26'sd512;
        shifted = 16'(biased >>> 10);
        if (shifted > 16'sd2047) begin
            return 12'sd2047;
        end else if (shifted < -16'sd2048) begin
            return -12'sd2048;
        end else begin
            return shifted[11:0];
        end
    endfunction

    logic [23:0] result [OUTPUTS];
    logic [23:0] latest_q;
    logic [1:0]  latest_index_q;

    for (genvar o = 0; o < OUTPUTS; o++) begin : g_result

        logic [23:0] result_q;

        always_ff @(posedge result_clk[o]) begin
            if (result_load[o]) begin
                result_q <= {round_output(total_i_q), round_output(total_q_q)};
            end
        end

        assign result[o] = result_q;

    end

    always_ff @(posedge latest_clk) begin
        if (latest_load) begin
            latest_q       <= {round_output(total_i_q), round_output(total_q_q)};
            latest_index_q <= output_index;
        end
    end

    assign result_data = {result[3], result[2], result[1], result[0]};

    // ======================================================================
    // Error e_o = sat6(rnd_2(r_o - y_o)), output o on phase 4o + 8
    // ======================================================================

    function automatic logic signed [5:0] round_error(input logic signed [7:0]  reference,
                                                      input logic signed [11:0] value);
        logic signed [13:0] biased;
        logic signed [11:0] shifted;
        biased  = 14'(reference) - 14'(value) + 14'sd2;
        shifted = 12'(biased >>> 2);
        if (shifted > 12'sd31) begin
            return 6'sd31;
        end else if (shifted < -12'sd32) begin
            return -6'sd32;
        end else begin
            return shifted[5:0];
        end
    endfunction

    logic [63:0] reference_q;
    logic [15:0] reference_o;
    logic [11:0] error_q [OUTPUTS];

    // The reference is taken before the next admission replaces it
    always_ff @(posedge reference_clk) begin
        if (reference_load) begin
            reference_q <= ref_word;
        end
    end

    assign reference_o = reference_q[16*latest_index_q +: 16];

    always_ff @(posedge error_clk) begin
        if (error_load) begin
            error_q[latest_index_q] <= {round_error(reference_o[15:8], latest_q[23:12]),
                                        round_error(reference_o[7:0],  latest_q[11:0])};
        end
    end

    assign error = error_q;

endmodule
