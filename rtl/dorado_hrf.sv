// ==========================================================================
// dorado_hrf.sv
// History register file with eight registered read ports
// ==========================================================================

module dorado_hrf (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [1:0]   phase,

    // Input and overlap write ports
    input  logic         window_write,
    input  logic [2:0]   load_window,
    input  logic [63:0]  new_sample,
    input  logic [191:0] old_samples,

    // Read ports
    input  logic [2:0]   fir_window,
    input  logic [2:0]   grad_window,
    output logic [15:0]  fir_sample [4],
    output logic [15:0]  grad_sample [4]
);

    localparam int WINDOWS = 3;
    localparam int STREAMS = 4;
    localparam int TAPS    = 4;

    // Sample k of stream s holds x_s[n-k]
    logic [15:0] window [WINDOWS][STREAMS][TAPS];

    // ======================================================================
    // Write ports
    // ======================================================================

    // Window selects are one-hot. A window takes the clock only in the cycle
    // that writes it.
    for (genvar w = 0; w < WINDOWS; w++) begin : g_window

        logic        window_load;
        logic        window_clk;
        logic [15:0] window_q [STREAMS][TAPS];

        assign window_load = window_write && load_window[w];

        dorado_clock_gate u_gate (
            .clk         (clk),
            .enable      (window_load),
            .test_enable (scan_en),
            .gated_clk   (window_clk)
        );

        always_ff @(posedge window_clk) begin
            if (window_load) begin
                for (int s = 0; s < STREAMS; s++) begin

                    // Input port
                    window_q[s][0] <= new_sample[16*s +: 16];

                    // Overlap port
                    for (int k = 1; k < TAPS; k++) begin
                        window_q[s][k] <= old_samples[64*(k-1) + 16*s +: 16];
                    end
                end
            end
        end

        assign window[w] = window_q;

    end

    // ======================================================================
    // Read ports
    // ======================================================================

    // A filter port loads tap k one cycle ahead of product t = 4o + k, and a
    // gradient port loads tap k of term g = 4o + k on phase 9 + g
    logic [1:0]  fir_tap;
    logic [1:0]  grad_tap;
    logic [15:0] fir_pick [STREAMS];
    logic [15:0] grad_pick [STREAMS];
    logic [15:0] fir_read_q [STREAMS];
    logic [15:0] grad_read_q [STREAMS];

    assign fir_tap  = phase[1:0] + 2'd1;
    assign grad_tap = phase[1:0] - 2'd1;

    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            fir_pick[s]  = 16'd0;
            grad_pick[s] = 16'd0;
            for (int w = 0; w < WINDOWS; w++) begin
                fir_pick[s]  = fir_pick[s]  | (fir_window[w]  ? window[w][s][fir_tap]  : 16'd0);
                grad_pick[s] = grad_pick[s] | (grad_window[w] ? window[w][s][grad_tap] : 16'd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        fir_read_q  <= fir_pick;
        grad_read_q <= grad_pick;
    end

    assign fir_sample  = fir_read_q;
    assign grad_sample = grad_read_q;

endmodule
