// ==========================================================================
// dorado_input.sv
// Input holding register, admission grant and reference FIFO
// ==========================================================================

module dorado_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port_n,
    input  logic        scan_en,

    // Sample input
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [4:0]  in_chan,
    input  logic        in_pkt,

    // Reference input
    input  logic        ref_valid,
    output logic        ref_ready,
    input  logic [63:0] ref_data,

    // Grant conditions
    input  logic        ready_slot,
    input  logic        credit_avail,
    input  logic        adapt,

    // Admission
    input  logic        admit_vector,
    input  logic        admit_packet,
    input  logic        pop_ref,

    // Held word and reference
    output logic        hold_valid,
    output logic        hold_pkt,
    output logic        hold_read,
    output logic [4:0]  hold_chan,
    output logic [63:0] hold_data,
    output logic        ref_nonempty,
    output logic [63:0] ref_word
);

    localparam int REF_DEPTH = 4;

    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_port_n;
    end

    // ======================================================================
    // Holding register
    // ======================================================================

    logic        in_ready_q;
    logic        hold_valid_q;
    logic        hold_pkt_q;
    logic [4:0]  hold_chan_q;
    logic [63:0] hold_data_q;
    logic        ref_nonempty_q;

    // Data is taken on every granted cycle, so the port feeds the flops directly
    always_ff @(posedge clk) begin
        if (in_ready_q) begin
            hold_data_q <= in_data;
            hold_chan_q <= in_chan;
            hold_pkt_q  <= in_pkt;
        end
    end

    // The raw reset drops a transfer at the first edge that samples it low
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            hold_valid_q <= 1'b0;
        end else if (in_ready_q) begin
            hold_valid_q <= in_valid && rst_n;
        end else if (admit_vector || admit_packet) begin
            hold_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !rst_q) begin
            in_ready_q <= 1'b0;
        end else begin
            in_ready_q <= ready_slot && !hold_valid_q && credit_avail;
        end
    end

    assign in_ready   = in_ready_q;
    assign hold_valid = hold_valid_q;
    assign hold_pkt   = hold_pkt_q;
    assign hold_read  = !hold_data_q[63];
    assign hold_chan  = hold_chan_q;
    assign hold_data  = hold_data_q;

    // ======================================================================
    // Reference port register and FIFO
    // ======================================================================

    logic        ref_ready_q;
    logic        ref_push_q;
    logic [63:0] ref_port_q;
    logic [63:0] ref_fifo [REF_DEPTH];
    logic [1:0]  ref_write_q;
    logic [1:0]  ref_read_q;
    logic [2:0]  ref_count_q;
    logic [2:0]  ref_count_next;
    logic        ref_push_now;
    logic [63:0] ref_word_q;

    assign ref_push_now   = ref_valid && ref_ready_q && rst_n;
    assign ref_count_next = ref_count_q + {2'd0, ref_push_q} - {2'd0, pop_ref};

    always_ff @(posedge clk) begin
        if (ref_ready_q) begin
            ref_port_q <= ref_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            ref_push_q  <= 1'b0;
            ref_write_q <= 2'd0;
            ref_read_q  <= 2'd0;
            ref_count_q <= 3'd0;
        end else begin
            ref_push_q  <= ref_push_now;
            ref_count_q <= ref_count_next;
            if (ref_push_q) begin
                ref_write_q <= ref_write_q + 2'd1;
            end
            if (pop_ref) begin
                ref_read_q <= ref_read_q + 2'd1;
            end
        end
    end

    // Each entry and the output word take the clock only in the cycle that
    // writes them
    for (genvar e = 0; e < REF_DEPTH; e++) begin : g_ref_entry

        logic        entry_load;
        logic        entry_clk;
        logic [63:0] ref_fifo_q;

        assign entry_load = ref_push_q && ref_write_q == 2'(e);

        dorado_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (entry_load) begin
                ref_fifo_q <= ref_port_q;
            end
        end

        assign ref_fifo[e] = ref_fifo_q;

    end

    logic ref_word_clk;

    dorado_clock_gate u_ref_word_gate (
        .clk         (clk),
        .enable      (pop_ref),
        .test_enable (scan_en),
        .gated_clk   (ref_word_clk)
    );

    always_ff @(posedge ref_word_clk) begin
        if (pop_ref) begin
            ref_word_q <= ref_fifo[ref_read_q];
        end
    end

    // The port register counts as an entry, so the FIFO holds at most four words
    always_ff @(posedge clk) begin
        if (!rst_n || !rst_q) begin
            ref_ready_q <= 1'b0;
        end else begin
            ref_ready_q <= adapt && ref_count_next + {2'd0, ref_push_now} < 3'(REF_DEPTH);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            ref_nonempty_q <= 1'b0;
        end else begin
            ref_nonempty_q <= ref_count_next != 3'd0;
        end
    end

    assign ref_ready    = ref_ready_q;
    assign ref_nonempty = ref_nonempty_q;
    assign ref_word     = ref_word_q;

endmodule
