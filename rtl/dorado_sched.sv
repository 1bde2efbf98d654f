// ==========================================================================
// dorado_sched.sv
// Slot counter, admission, block counters and update grants
// ==========================================================================

module dorado_sched (
    input  logic       clk,
    input  logic       rst_port_n,

    // Held word and resources
    input  logic       hold_valid,
    input  logic       hold_pkt,
    input  logic       hold_read,
    input  logic [4:0] hold_chan,
    input  logic       ref_nonempty,
    input  logic       credit_avail,

    // Registers
    input  logic       adapt,
    input  logic [1:0] group,
    input  logic [8:0] block,
    input  logic       restart,

    // Update engine
    input  logic       update_busy,
    output logic       update_start,
    output logic [2:0] update_chan,

    // Slot timing and reset clear
    output logic [3:0] phase,
    output logic       ready_slot,
    output logic       clear_write,
    output logic [7:0] clear_addr,

    // Admission
    output logic       admit_vector,
    output logic       admit_vector_late,
    output logic       admit_packet,
    output logic       pop_ref,
    output logic       take_credit,

    // Load and filter stages
    output logic       load_valid,
    output logic [4:0] load_chan,
    output logic       window_write,
    output logic [2:0] load_window,
    output logic [2:0] fir_window,
    output logic [2:0] grad_window,

    // Accumulator window
    output logic       acc_read,
    output logic       acc_write,
    output logic       acc_first,
    output logic [2:0] acc_chan,

    // Output word
    output logic       result_valid,
    output logic [4:0] result_chan
);

    // ======================================================================
    // Reset and slot phase
    // ======================================================================

    logic       rst_q;
    logic [3:0] phase_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_port_n;
    end

    // Phase 8 after reset puts the first admission grant at edge B + 261
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            phase_q <= 4'd8;
        end else begin
            phase_q <= phase_q + 4'd1;
        end
    end

    assign phase = phase_q;

    logic slot_end;
    logic admit_phase;

    assign slot_end    = phase_q == 4'd15;
    assign admit_phase = phase_q == 4'd12;

    // ======================================================================
    // Reset clear of tap banks and overlap buffer
    // ======================================================================

    logic [8:0] clear_count_q;
    logic       clear_done;
    logic       clear_write_q;
    logic [7:0] clear_addr_q;
    logic       ready_slot_q;

    assign clear_done = clear_count_q[8];

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            clear_count_q <= 9'd0;
        end else if (!clear_done) begin
            clear_count_q <= clear_count_q + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            clear_write_q <= 1'b0;
            ready_slot_q  <= 1'b0;
        end else begin
            clear_write_q <= !clear_done;
            ready_slot_q  <= clear_done && phase_q == 4'd9;
        end
    end

    always_ff @(posedge clk) begin
        clear_addr_q <= clear_count_q[7:0];
    end

    assign clear_write = clear_write_q;
    assign clear_addr  = clear_addr_q;
    assign ready_slot  = ready_slot_q;

    // ======================================================================
    // Slot descriptors
    // ======================================================================

    logic       load_valid_q;
    logic [4:0] load_chan_q;
    logic       load_adapted_q;
    logic       load_first_q;
    logic       load_last_q;

    logic       filter_valid_q;
    logic [4:0] filter_chan_q;
    logic       filter_adapted_q;
    logic       filter_first_q;
    logic       filter_last_q;

    logic       adapt_valid_q;
    logic [4:0] adapt_chan_q;

    // ======================================================================
    // Admission
    // ======================================================================

    logic [7:0] pending_q;
    logic [8:0] block_count_q [8];
    logic       hold_grouped;
    logic       hold_adapted;
    logic       interlock;
    logic       vector_ok;
    logic       packet_ok;
    logic       drained;
    logic       admit_vector_q;
    logic       admit_packet_q;
    logic [8:0] count_now;
    logic [8:0] count_next_q;
    logic       block_first_q;
    logic       block_last_q;

    assign hold_grouped = hold_chan[4:3] == group;
    assign hold_adapted = adapt && hold_grouped;
    assign interlock    = hold_grouped && pending_q[hold_chan[2:0]];

    // Block position of the held channel, ready for the cycle after admission
    assign count_now = block_count_q[hold_chan[2:0]];

    always_ff @(posedge clk) begin
        if (admit_phase) begin
            count_next_q  <= count_now + 9'd1;
            block_first_q <= count_now == 9'd0;
            block_last_q  <= count_now + 9'd1 == block;
        end
    end

    assign drained = !filter_valid_q && pending_q == 8'd0 && !update_busy;

    assign vector_ok = admit_phase && hold_valid && !hold_pkt && credit_avail
                     && (ref_nonempty || !adapt) && !interlock;
    assign packet_ok = admit_phase && hold_valid && hold_pkt && drained
                     && (credit_avail || !hold_read);

    // Only the load stage and the overlap read act in the admission cycle itself
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            load_valid_q   <= 1'b0;
            admit_vector_q <= 1'b0;
            admit_packet_q <= 1'b0;
        end else begin
            if (admit_phase) begin
                load_valid_q <= vector_ok;
            end
            admit_vector_q <= vector_ok;
            admit_packet_q <= packet_ok;
        end
    end

    always_ff @(posedge clk) begin
        if (admit_phase) begin
            load_chan_q <= hold_chan;
        end
    end

    assign admit_vector      = vector_ok;
    assign admit_vector_late = admit_vector_q;
    assign admit_packet      = admit_packet_q;
    assign pop_ref           = admit_vector_q && adapt;
    assign take_credit       = admit_vector_q || (admit_packet_q && hold_read);

    // Block counters, one cycle after admission
    always_ff @(posedge clk) begin
        if (!rst_q || restart) begin
            for (int c = 0; c < 8; c++) begin
                block_count_q[c] <= 9'd0;
            end
        end else if (admit_vector_q && hold_adapted) begin
            block_count_q[hold_chan[2:0]] <= block_last_q ? 9'd0 : count_next_q;
        end
    end

    always_ff @(posedge clk) begin
        if (admit_vector_q) begin
            load_adapted_q <= hold_adapted;
            load_first_q   <= block_first_q;
            load_last_q    <= block_last_q;
        end
    end

    // Filter and adapt descriptors
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            filter_valid_q   <= 1'b0;
            filter_adapted_q <= 1'b0;
            filter_last_q    <= 1'b0;
            adapt_valid_q    <= 1'b0;
        end else if (slot_end) begin
            filter_valid_q   <= load_valid_q;
            filter_adapted_q <= load_adapted_q && load_valid_q;
            filter_last_q    <= load_last_q;
            adapt_valid_q    <= filter_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_end) begin
            filter_chan_q  <= load_chan_q;
            filter_first_q <= load_first_q;
            adapt_chan_q   <= filter_chan_q;
        end
    end

    assign load_valid = load_valid_q;
    assign load_chan  = load_chan_q;

    // ======================================================================
    // Update interlock and accumulator window grant
    // ======================================================================

    logic [7:0] ready_q;
    logic [7:0] ready_now;
    logic [7:0] block_end;
    logic [7:0] grant_mask;
    logic [2:0] grant_chan;
    logic       grant;
    logic       window_free;
    logic       window_active_q;
    logic [2:0] window_chan_q;
    logic       update_start_q;

    // A block's sums are complete for the engine from the slot after its last filter slot
    always_comb begin
        block_end = 8'd0;
        if (filter_adapted_q && filter_last_q) begin
            block_end[filter_chan_q[2:0]] = 1'b1;
        end
    end

    assign ready_now   = ready_q | block_end;
    assign window_free = !(load_valid_q && load_adapted_q);
    assign grant       = slot_end && !window_active_q && window_free && ready_now != 8'd0;

    always_comb begin
        grant_chan = 3'd0;
        for (int c = 7; c >= 0; c--) begin
            if (ready_now[c]) begin
                grant_chan = c[2:0];
            end
        end
    end

    always_comb begin
        grant_mask = 8'd0;
        if (grant) begin
            grant_mask[grant_chan] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            ready_q <= 8'd0;
        end else if (slot_end) begin
            ready_q <= ready_now & ~grant_mask;
        end
    end

    // Pending is set by a block's last admission and cleared after its window slot
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            pending_q <= 8'd0;
        end else if (admit_vector_q && hold_adapted && block_last_q) begin
            pending_q[hold_chan[2:0]] <= 1'b1;
        end else if (slot_end && window_active_q) begin
            pending_q[window_chan_q] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            window_active_q <= 1'b0;
            update_start_q  <= 1'b0;
        end else begin
            if (slot_end) begin
                window_active_q <= grant;
            end
            update_start_q <= grant;
        end
    end

    always_ff @(posedge clk) begin
        if (grant) begin
            window_chan_q <= grant_chan;
        end
    end

    assign update_start = update_start_q;
    assign update_chan  = window_chan_q;

    // ======================================================================
    // Accumulator schedule, loaded in cycle 8 of the filter slot
    // ======================================================================

    logic       acc_read_q;
    logic       acc_write_q;
    logic       acc_first_q;
    logic [2:0] acc_chan_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            acc_read_q  <= 1'b0;
            acc_write_q <= 1'b0;
        end else if (phase_q == 4'd8) begin
            acc_read_q  <= filter_adapted_q || window_active_q;
            acc_write_q <= filter_adapted_q;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_q == 4'd8) begin
            acc_first_q <= filter_first_q;
            acc_chan_q  <= filter_adapted_q ? filter_chan_q[2:0] : window_chan_q;
        end
    end

    assign acc_read  = acc_read_q;
    assign acc_write = acc_write_q;
    assign acc_first = acc_first_q;
    assign acc_chan  = acc_chan_q;

    // ======================================================================
    // Register-file windows
    // ======================================================================

    // One-hot window selects, each rotating at its own phase
    logic [2:0] fir_window_q;
    logic [2:0] load_window_q;
    logic [2:0] grad_window_q;
    logic       window_write_q;

    function automatic logic [2:0] next_window(input logic [2:0] window);
        return {window[1:0], window[2]};
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            fir_window_q  <= 3'b001;
            load_window_q <= 3'b010;
            grad_window_q <= 3'b100;
        end else begin
            if (phase_q == 4'd14) begin
                fir_window_q <= next_window(fir_window_q);
            end
            if (slot_end) begin
                load_window_q <= next_window(load_window_q);
            end
            if (phase_q == 4'd8) begin
                grad_window_q <= next_window(grad_window_q);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            window_write_q <= 1'b0;
        end else begin
            window_write_q <= load_valid_q && phase_q == 4'd13;
        end
    end

    assign fir_window   = fir_window_q;
    assign load_window  = load_window_q;
    assign grad_window  = grad_window_q;
    assign window_write = window_write_q;

    // ======================================================================
    // Output word, in cycle 4 of the adapt slot
    // ======================================================================

    logic result_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            result_valid_q <= 1'b0;
        end else begin
            result_valid_q <= adapt_valid_q && phase_q == 4'd3;
        end
    end

    assign result_valid = result_valid_q;
    assign result_chan  = adapt_chan_q;

endmodule
