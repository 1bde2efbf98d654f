// ==========================================================================
// dorado_grad_lane.sv
// Gradient lane with accumulator bank read-modify-write
// ==========================================================================

module dorado_grad_lane (
    input  logic        clk,
    input  logic        rst_port_n,
    input  logic        scan_en,
    input  logic [3:0]  phase,

    // Accumulator window, held in cycles 9 to 24 of the filter slot
    input  logic        acc_read,
    input  logic        acc_write,
    input  logic        acc_first,
    input  logic [2:0]  acc_chan,

    // Operands
    input  logic [15:0] sample,
    input  logic [11:0] error [4],

    // Registered read data for the update engine
    output logic [63:0] acc_rdata
);

    logic       rst_q;
    logic [2:0] write_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_port_n;
    end

    // ======================================================================
    // Gradient term e conj(x), two stages
    // ======================================================================

    // Term g = 4o + k is read from the bank on phase 10 + g and meets its
    // sample and error in the multiplier on the same phase
    logic [3:0]  term_index;
    logic [11:0] error_q;

    assign term_index = phase - 4'd9;

    always_ff @(posedge clk) begin
        error_q <= error[term_index[3:2]];
    end

    logic signed [5:0] e_i;
    logic signed [5:0] e_q;
    logic signed [7:0] x_i;
    logic signed [7:0] x_q;

    assign e_i = error_q[11:6];
    assign e_q = error_q[5:0];
    assign x_i = sample[15:8];
    assign x_q = sample[7:0];

    logic signed [13:0] prod_ii_q;
    logic signed [13:0] prod_qq_q;
    logic signed [13:0] prod_qi_q;
    logic signed [13:0] prod_iq_q;
    logic signed [14:0] term_i_q;
    logic signed [14:0] term_q_q;

    // The products, terms and sums are used only by a bank write, so each
    // stage takes the clock only in the cycle that carries one, from the
    // write pipeline below
    logic product_clk;
    logic term_clk;
    logic sum_clk;

    dorado_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (write_q[0]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    dorado_clock_gate u_term_gate (
        .clk         (clk),
        .enable      (write_q[1]),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    dorado_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (write_q[2]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge product_clk) begin
        prod_ii_q <= e_i * x_i;
        prod_qq_q <= e_q * x_q;
        prod_qi_q <= e_q * x_i;
        prod_iq_q <= e_i * x_q;
    end

    always_ff @(posedge term_clk) begin
        term_i_q <= 15'(prod_ii_q) + 15'(prod_qq_q);
        term_q_q <= 15'(prod_qi_q) - 15'(prod_iq_q);
    end

    // ======================================================================
    // Accumulator port, read in cycle 10 + g and written in cycle 13 + g
    // ======================================================================

    logic        acc_ren_q;
    logic        read_return_q;
    logic [6:0]  acc_raddr_q;
    logic [1:0]  first_q;
    logic [6:0]  addr_q [2];
    logic        acc_wen_q;
    logic [6:0]  acc_waddr_q;
    logic [63:0] acc_wdata_q;
    logic [63:0] ram_rdata;
    logic [63:0] acc_rdata_q;

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            acc_ren_q     <= 1'b0;
            read_return_q <= 1'b0;
            write_q       <= 3'd0;
            acc_wen_q     <= 1'b0;
        end else begin
            acc_ren_q     <= acc_read;
            read_return_q <= acc_ren_q;
            write_q       <= {write_q[1:0], acc_read && acc_write};
            acc_wen_q     <= write_q[2];
        end
    end

    always_ff @(posedge clk) begin
        acc_raddr_q <= {acc_chan, term_index};
        first_q     <= {first_q[0], acc_first};
        addr_q[0]   <= acc_raddr_q;
        addr_q[1]   <= addr_q[0];
        acc_waddr_q <= addr_q[1];
    end

    // The first vector of a block writes its term in place of the old sum, so
    // its read data is cleared on capture. Update reads are never cleared.
    logic read_clk;

    dorado_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_return_q),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (read_return_q) begin
            acc_rdata_q <= (first_q[1] && write_q[1]) ? 64'd0 : ram_rdata;
        end
    end

    // ======================================================================
    // Sum
    // ======================================================================

    logic signed [31:0] old_i;
    logic signed [31:0] old_q;

    assign old_i = acc_rdata_q[63:32];
    assign old_q = acc_rdata_q[31:0];

    always_ff @(posedge sum_clk) begin
        acc_wdata_q <= {old_i + 32'(term_i_q), old_q + 32'(term_q_q)};
    end

    dorado_acc_ram u_acc_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (acc_ren_q),
        .raddr   (acc_raddr_q),
        .rdata   (ram_rdata),
        .wen     (acc_wen_q),
        .waddr   (acc_waddr_q),
        .wdata   (acc_wdata_q)
    );

    assign acc_rdata = acc_rdata_q;

endmodule
