// ==========================================================================
// dorado.sv
// DORADO-2SB slice top level with paired tap banks
// ==========================================================================

module dorado (
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [4:0]  in_chan,
    input  logic        in_pkt,
    input  logic        ref_valid,
    output logic        ref_ready,
    input  logic [63:0] ref_data,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [95:0] out_data,
    output logic [4:0]  out_chan,
    output logic        out_pkt,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    localparam int LANES = 4;

    // Chains are stitched during layout
    assign scan_out = 8'd0;

    // ======================================================================
    // Reset port register
    // ======================================================================

    logic rst_port_q;

    always_ff @(posedge clk) begin
        rst_port_q <= rst_n;
    end

    // ======================================================================
    // Interconnect
    // ======================================================================

    // Input stage
    logic               hold_valid;
    logic               hold_pkt;
    logic               hold_read;
    logic [4:0]         hold_chan;
    logic [63:0]        hold_data;
    logic               ref_nonempty;
    logic [63:0]        ref_word;

    // Registers
    logic [4:0]         step;
    logic [8:0]         block;
    logic [1:0]         group;
    logic               adapt;
    logic               restart;

    // Scheduler
    logic [3:0]         phase;
    logic               ready_slot;
    logic               clear_write;
    logic [7:0]         clear_addr;
    logic               admit_vector;
    logic               admit_vector_late;
    logic               admit_packet;
    logic               pop_ref;
    logic               take_credit;
    logic               load_valid;
    logic [4:0]         load_chan;
    logic               window_write;
    logic [2:0]         load_window;
    logic [2:0]         fir_window;
    logic [2:0]         grad_window;
    logic               acc_read;
    logic               acc_write;
    logic               acc_first;
    logic [2:0]         acc_chan;
    logic               result_valid;
    logic [4:0]         result_chan;
    logic               update_start;
    logic [2:0]         update_chan;

    // Register file and overlap buffer
    logic [191:0]       old_samples;
    logic [15:0]        fir_sample [LANES];
    logic [15:0]        grad_sample [LANES];

    // Lanes
    logic [47:0]        side_word [LANES];
    logic signed [22:0] lane_i [LANES];
    logic signed [22:0] lane_q [LANES];
    logic [63:0]        acc_rdata [LANES];
    logic [11:0]        error [4];
    logic [95:0]        result_data;

    // Update engine
    logic               upd_read;
    logic               upd_write;
    logic [7:0]         upd_addr;
    logic [47:0]        upd_wdata [LANES];
    logic               update_busy;

    // Packet tap access and responses
    logic [3:0]         cfg_read;
    logic [3:0]         cfg_write;
    logic [7:0]         cfg_addr;
    logic               cfg_half;
    logic [23:0]        cfg_data;
    logic               resp_valid;
    logic [95:0]        resp_data;
    logic [4:0]         resp_chan;

    // Output stage
    logic               credit_avail;

    // ======================================================================
    // Input, configuration and scheduling
    // ======================================================================

    dorado_input u_in (
        .clk          (clk),
        .rst_n        (rst_n),
        .rst_port_n   (rst_port_q),
        .scan_en      (scan_en),
        .in_valid     (in_valid),
        .in_ready     (in_ready),
        .in_data      (in_data),
        .in_chan      (in_chan),
        .in_pkt       (in_pkt),
        .ref_valid    (ref_valid),
        .ref_ready    (ref_ready),
        .ref_data     (ref_data),
        .ready_slot   (ready_slot),
        .credit_avail (credit_avail),
        .adapt        (adapt),
        .admit_vector (admit_vector_late),
        .admit_packet (admit_packet),
        .pop_ref      (pop_ref),
        .hold_valid   (hold_valid),
        .hold_pkt     (hold_pkt),
        .hold_read    (hold_read),
        .hold_chan    (hold_chan),
        .hold_data    (hold_data),
        .ref_nonempty (ref_nonempty),
        .ref_word     (ref_word)
    );

    dorado_config u_cfg (
        .clk          (clk),
        .rst_port_n   (rst_port_q),
        .scan_en      (scan_en),
        .admit_packet (admit_packet),
        .hold_head    (hold_data[63:48]),
        .hold_value   (hold_data[23:0]),
        .hold_chan    (hold_chan),
        .step         (step),
        .block        (block),
        .group        (group),
        .adapt        (adapt),
        .restart      (restart),
        .tap_read     (cfg_read),
        .tap_write    (cfg_write),
        .tap_addr     (cfg_addr),
        .tap_half     (cfg_half),
        .tap_data     (cfg_data),
        .tap_word     (side_word),
        .resp_valid   (resp_valid),
        .resp_data    (resp_data),
        .resp_chan    (resp_chan)
    );

    dorado_sched u_sched (
        .clk          (clk),
        .rst_port_n   (rst_port_q),
        .hold_valid   (hold_valid),
        .hold_pkt     (hold_pkt),
        .hold_read    (hold_read),
        .hold_chan    (hold_chan),
        .ref_nonempty (ref_nonempty),
        .credit_avail (credit_avail),
        .adapt        (adapt),
        .group        (group),
        .block        (block),
        .restart      (restart),
        .update_busy  (update_busy),
        .update_start (update_start),
        .update_chan  (update_chan),
        .phase        (phase),
        .ready_slot   (ready_slot),
        .clear_write  (clear_write),
        .clear_addr   (clear_addr),
        .admit_vector      (admit_vector),
        .admit_vector_late (admit_vector_late),
        .admit_packet      (admit_packet),
        .pop_ref      (pop_ref),
        .take_credit  (take_credit),
        .load_valid   (load_valid),
        .load_chan    (load_chan),
        .window_write (window_write),
        .load_window  (load_window),
        .fir_window   (fir_window),
        .grad_window  (grad_window),
        .acc_read     (acc_read),
        .acc_write    (acc_write),
        .acc_first    (acc_first),
        .acc_chan     (acc_chan),
        .result_valid (result_valid),
        .result_chan  (result_chan)
    );

    // ======================================================================
    // History register file and overlap buffer
    // ======================================================================

    dorado_hrf u_hrf (
        .clk          (clk),
        .scan_en      (scan_en),
        .phase        (phase[1:0]),
        .window_write (window_write),
        .load_window  (load_window),
        .new_sample   (hold_data),
        .old_samples  (old_samples),
        .fir_window   (fir_window),
        .grad_window  (grad_window),
        .fir_sample   (fir_sample),
        .grad_sample  (grad_sample)
    );

    dorado_overlap u_ovb (
        .clk          (clk),
        .rst_port_n   (rst_port_q),
        .scan_en      (scan_en),
        .admit_vector (admit_vector),
        .chan         (hold_chan),
        .window_write (window_write),
        .new_sample   (hold_data),
        .clear_write  (clear_write),
        .clear_addr   (clear_addr),
        .old_samples  (old_samples)
    );

    // ======================================================================
    // FIR and gradient lanes
    // ======================================================================

    // Lanes 2b and 2b + 1 share paired tap bank b. A packet tap access of
    // either lane selects both, and only the addressed one merges the tap.
    logic [3:0]  pair_read;
    logic [3:0]  pair_write;
    logic [3:0]  tap_ce;
    logic [3:0]  tap_we;
    logic [7:0]  tap_addr [LANES];
    logic [47:0] tap_wdata [LANES];
    logic [47:0] tap_rdata [LANES];

    for (genvar s = 0; s < LANES; s++) begin : u_pair_select
        assign pair_read[s]  = cfg_read[s] || cfg_read[s ^ 1];
        assign pair_write[s] = cfg_write[s] || cfg_write[s ^ 1];
    end

    for (genvar b = 0; b < LANES / 2; b++) begin : u_tap_pair

        dorado_tap_pair_ram u_ram (
            .clk     (clk),
            .scan_en (scan_en),
            .ce      (tap_ce[2*b+1:2*b]),
            .we      (tap_we[2*b+1:2*b]),
            .addr    (tap_addr[2*b]),
            .wdata   (tap_wdata[2*b:2*b+1]),
            .rdata   (tap_rdata[2*b:2*b+1])
        );

    end

    for (genvar s = 0; s < LANES; s++) begin : u_fir

        dorado_fir_lane u_lane (
            .clk         (clk),
            .rst_port_n  (rst_port_q),
            .scan_en     (scan_en),
            .phase       (phase),
            .fir_valid   (load_valid),
            .fir_chan    (load_chan),
            .sample      (fir_sample[s]),
            .clear_write (clear_write),
            .clear_addr  (clear_addr),
            .upd_read    (upd_read),
            .upd_write   (upd_write),
            .upd_addr    (upd_addr),
            .upd_wdata   (upd_wdata[s]),
            .cfg_read    (pair_read[s]),
            .cfg_write   (pair_write[s]),
            .cfg_own     (cfg_write[s]),
            .cfg_addr    (cfg_addr),
            .cfg_half    (cfg_half),
            .cfg_data    (cfg_data),
            .tap_ce      (tap_ce[s]),
            .tap_we      (tap_we[s]),
            .tap_addr    (tap_addr[s]),
            .tap_wdata   (tap_wdata[s]),
            .tap_rdata   (tap_rdata[s]),
            .side_word   (side_word[s]),
            .sum_i       (lane_i[s]),
            .sum_q       (lane_q[s])
        );

    end

    for (genvar s = 0; s < LANES; s++) begin : u_grad

        dorado_grad_lane u_lane (
            .clk        (clk),
            .rst_port_n (rst_port_q),
            .scan_en    (scan_en),
            .phase      (phase),
            .acc_read   (acc_read),
            .acc_write  (acc_write),
            .acc_first  (acc_first),
            .acc_chan   (acc_chan),
            .sample     (grad_sample[s]),
            .error      (error),
            .acc_rdata  (acc_rdata[s])
        );

    end

    // ======================================================================
    // Update engine, reduction and output
    // ======================================================================

    dorado_update u_upd (
        .clk        (clk),
        .rst_port_n (rst_port_q),
        .scan_en    (scan_en),
        .start      (update_start),
        .chan       (update_chan),
        .group      (group),
        .step       (step),
        .acc_rdata  (acc_rdata),
        .side_word  (side_word),
        .tap_read   (upd_read),
        .tap_write  (upd_write),
        .tap_addr   (upd_addr),
        .tap_wdata  (upd_wdata),
        .busy       (update_busy)
    );

    dorado_reduce u_red (
        .clk         (clk),
        .scan_en     (scan_en),
        .phase       (phase),
        .lane_i      (lane_i),
        .lane_q      (lane_q),
        .ref_word    (ref_word),
        .result_data (result_data),
        .error       (error)
    );

    dorado_output u_out (
        .clk          (clk),
        .rst_n        (rst_n),
        .rst_port_n   (rst_port_q),
        .scan_en      (scan_en),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .out_chan     (out_chan),
        .out_pkt      (out_pkt),
        .result_valid (result_valid),
        .result_data  (result_data),
        .result_chan  (result_chan),
        .resp_valid   (resp_valid),
        .resp_data    (resp_data),
        .resp_chan    (resp_chan),
        .take_credit  (take_credit),
        .credit_avail (credit_avail)
    );

endmodule
