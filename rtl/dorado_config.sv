// ==========================================================================
// dorado_config.sv
// Configuration registers, packet execution and read responses
// ==========================================================================

module dorado_config (
    input  logic        clk,
    input  logic        rst_port_n,
    input  logic        scan_en,

    // Packet from the holding register
    input  logic        admit_packet,
    input  logic [15:0] hold_head,
    input  logic [23:0] hold_value,
    input  logic [4:0]  hold_chan,

    // Registers
    output logic [4:0]  step,
    output logic [8:0]  block,
    output logic [1:0]  group,
    output logic        adapt,
    output logic        restart,

    // Tap bank access
    output logic [3:0]  tap_read,
    output logic [3:0]  tap_write,
    output logic [7:0]  tap_addr,
    output logic        tap_half,
    output logic [23:0] tap_data,
    input  logic [47:0] tap_word [4],

    // Read response
    output logic        resp_valid,
    output logic [95:0] resp_data,
    output logic [4:0]  resp_chan
);

    localparam logic [1:0] REG_STEP  = 2'd0;
    localparam logic [1:0] REG_BLOCK = 2'd1;
    localparam logic [1:0] REG_GROUP = 2'd2;
    localparam logic [1:0] REG_MODE  = 2'd3;

    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_port_n;
    end

    // ======================================================================
    // Packet capture
    // ======================================================================

    logic        exec_q;
    logic [2:0]  tap_stage_q;
    logic        pkt_write_q;
    logic        pkt_tap_q;
    logic [15:0] pkt_head_q;
    logic [23:0] pkt_data_q;
    logic [4:0]  pkt_chan_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            exec_q      <= 1'b0;
            tap_stage_q <= 3'd0;
        end else begin
            exec_q      <= admit_packet;
            tap_stage_q <= {tap_stage_q[1:0], exec_q && pkt_tap_q};
        end
    end

    logic packet_clk;

    dorado_clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (admit_packet),
        .test_enable (scan_en),
        .gated_clk   (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
        if (admit_packet) begin
            pkt_write_q <= hold_head[15];
            pkt_tap_q   <= hold_head[14];
            pkt_head_q  <= hold_head;
            pkt_data_q  <= hold_value;
            pkt_chan_q  <= hold_chan;
        end
    end

    // ======================================================================
    // Registers
    // ======================================================================

    logic [4:0] step_q;
    logic [8:0] block_q;
    logic [1:0] group_q;
    logic       adapt_q;
    logic       restart_q;
    logic       reg_write;
    logic [1:0] reg_index;
    logic [8:0] block_clamped;

    assign reg_write = exec_q && pkt_write_q && !pkt_tap_q;
    assign reg_index = pkt_head_q[1:0];

    always_comb begin
        if (pkt_data_q[8:0] < 9'd16) begin
            block_clamped = 9'd16;
        end else if (pkt_data_q[8:0] > 9'd256) begin
            block_clamped = 9'd256;
        end else begin
            block_clamped = pkt_data_q[8:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            step_q    <= 5'd0;
            block_q   <= 9'd16;
            group_q   <= 2'd0;
            adapt_q   <= 1'b0;
            restart_q <= 1'b0;
        end else begin
            restart_q <= reg_write && reg_index != REG_STEP;
            if (reg_write) begin
                case (reg_index)
                    REG_STEP:  step_q  <= pkt_data_q[4:0];
                    REG_BLOCK: block_q <= block_clamped;
                    REG_GROUP: group_q <= pkt_data_q[1:0];
                    REG_MODE:  adapt_q <= pkt_data_q[0];
                endcase
            end
        end
    end

    assign step    = step_q;
    assign block   = block_q;
    assign group   = group_q;
    assign adapt   = adapt_q;
    assign restart = restart_q;

    // ======================================================================
    // Tap access
    // ======================================================================

    // Address {channel, o, s, k} maps to bank s, word 8c + 2o + k[1], half k[0]
    logic [1:0] tap_bank;
    logic [3:0] bank_select;

    assign tap_bank = pkt_head_q[3:2];

    always_comb begin
        bank_select           = 4'd0;
        bank_select[tap_bank] = 1'b1;
    end

    assign tap_read  = (exec_q && pkt_tap_q) ? bank_select : 4'd0;
    assign tap_write = (tap_stage_q[2] && pkt_write_q) ? bank_select : 4'd0;
    assign tap_addr  = {pkt_head_q[10:4], pkt_head_q[1]};
    assign tap_half  = pkt_head_q[0];
    assign tap_data  = pkt_data_q;

    // ======================================================================
    // Read response
    // ======================================================================

    logic        resp_valid_q;
    logic [23:0] resp_value_q;
    logic [23:0] reg_value;
    logic [47:0] read_word;

    always_comb begin
        case (reg_index)
            REG_STEP:  reg_value = {19'd0, step_q};
            REG_BLOCK: reg_value = {15'd0, block_q};
            REG_GROUP: reg_value = {22'd0, group_q};
            REG_MODE:  reg_value = {23'd0, adapt_q};
        endcase
    end

    assign read_word = tap_word[tap_bank];

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            resp_valid_q <= 1'b0;
        end else begin
            resp_valid_q <= (exec_q && !pkt_write_q && !pkt_tap_q)
                         || (tap_stage_q[2] && !pkt_write_q);
        end
    end

    logic response_clk;

    dorado_clock_gate u_response_gate (
        .clk         (clk),
        .enable      ((exec_q && !pkt_tap_q) || tap_stage_q[2]),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (exec_q && !pkt_tap_q) begin
            resp_value_q <= reg_value;
        end else if (tap_stage_q[2]) begin
            resp_value_q <= tap_half ? read_word[47:24] : read_word[23:0];
        end
    end

    assign resp_valid = resp_valid_q;
    assign resp_data  = {32'd0, pkt_head_q, 24'd0, resp_value_q};
    assign resp_chan  = pkt_chan_q;

endmodule
