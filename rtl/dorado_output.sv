// ==========================================================================
// dorado_output.sv
// Output register, output FIFO and credit counter
// ==========================================================================

module dorado_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port_n,
    input  logic        scan_en,

    // Output port
    output logic        out_valid,
    input  logic        out_ready,
    output logic [95:0] out_data,
    output logic [4:0]  out_chan,
    output logic        out_pkt,

    // Vector results
    input  logic        result_valid,
    input  logic [95:0] result_data,
    input  logic [4:0]  result_chan,

    // Read responses
    input  logic        resp_valid,
    input  logic [95:0] resp_data,
    input  logic [4:0]  resp_chan,

    // Credits
    input  logic        take_credit,
    output logic        credit_avail
);

    localparam int DEPTH   = 4;
    localparam int CREDITS = DEPTH + 1;
    localparam int WIDTH   = 102;

    logic rst_q;

    always_ff @(posedge clk) begin
        rst_q <= rst_port_n;
    end

    // ======================================================================
    // Incoming word
    // ======================================================================

    // Responses are produced only while the pipeline is empty, so the two never meet
    logic             word_valid;
    logic [WIDTH-1:0] word;

    assign word_valid = result_valid || resp_valid;
    assign word       = resp_valid ? {1'b1, resp_chan, resp_data} : {1'b0, result_chan, result_data};

    // ======================================================================
    // FIFO
    // ======================================================================

    logic             out_valid_q;
    logic [WIDTH-1:0] fifo [DEPTH];
    logic [1:0]       write_q;
    logic [1:0]       read_q;
    logic [2:0]       count_q;
    logic             fifo_empty;
    logic             load;
    logic             push;
    logic             pop;

    // out_ready reaches the output register's load enable through this gate only
    assign load       = !out_valid_q || out_ready;
    assign fifo_empty = count_q == 3'd0;
    assign pop        = load && !fifo_empty;
    assign push       = word_valid && !(load && fifo_empty);

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            write_q <= 2'd0;
            read_q  <= 2'd0;
            count_q <= 3'd0;
        end else begin
            if (push) begin
                write_q <= write_q + 2'd1;
            end
            if (pop) begin
                read_q <= read_q + 2'd1;
            end
            count_q <= count_q + {2'd0, push} - {2'd0, pop};
        end
    end

    // The free entry takes every word, so out_ready steers only the pointers.
    // The entry is never live when a word arrives, because credits cover the
    // FIFO and the output register together.
    // Each entry takes the clock only in the cycle that writes it
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry

        logic             entry_load;
        logic             entry_clk;
        logic [WIDTH-1:0] fifo_q;

        assign entry_load = word_valid && write_q == 2'(e);

        dorado_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (entry_load) begin
                fifo_q <= word;
            end
        end

        assign fifo[e] = fifo_q;

    end

    // ======================================================================
    // Output register
    // ======================================================================

    logic [WIDTH-1:0] out_word_q;
    logic             next_valid;
    logic [WIDTH-1:0] next_word;

    assign next_valid = !fifo_empty || word_valid;
    assign next_word  = fifo_empty ? word : fifo[read_q];

    always_ff @(posedge clk) begin
        if (!rst_n || !rst_q) begin
            out_valid_q <= 1'b0;
        end else if (load) begin
            out_valid_q <= next_valid;
        end
    end

    // The word is held while the port is idle, so it is never unknown after reset
    always_ff @(posedge clk) begin
        if (!rst_q) begin
            out_word_q <= '0;
        end else if (load && next_valid) begin
            out_word_q <= next_word;
        end
    end

    assign out_valid = out_valid_q;
    assign out_pkt   = out_word_q[101];
    assign out_chan  = out_word_q[100:96];
    assign out_data  = out_word_q[95:0];

    // ======================================================================
    // Credits
    // ======================================================================

    // A credit is taken at admission and returned when its word leaves.
    // The count steps by one either way and is written as the bits that
    // toggle, so that out_ready reaches the count through gates only and
    // no full adder: the block's timing model leaves out paths across the
    // full adder's arc from one output to the other.
    logic [2:0] credit_q;
    logic [2:0] credit_toggle;
    logic       credit_return;
    logic       credit_up;
    logic       credit_down;

    assign credit_return    = out_valid_q && out_ready;
    assign credit_up        = credit_return && !take_credit;
    assign credit_down      = take_credit && !credit_return;
    assign credit_toggle[0] = credit_up || credit_down;
    assign credit_toggle[1] = (credit_up && credit_q[0]) || (credit_down && !credit_q[0]);
    assign credit_toggle[2] = (credit_up && credit_q[0] && credit_q[1])
                           || (credit_down && !credit_q[0] && !credit_q[1]);

    always_ff @(posedge clk) begin
        if (!rst_q) begin
            credit_q <= 3'(CREDITS);
        end else begin
            credit_q <= credit_q ^ credit_toggle;
        end
    end

    assign credit_avail = credit_q != 3'd0;

endmodule
