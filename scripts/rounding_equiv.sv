// ==========================================================================
// rounding_equiv.sv
// Update engine rounding against its release 1.2 form
// ==========================================================================
// The current form is included from the RTL by make, so the proof reads
// the function as it stands in rtl/dorado_update.sv.
module rounding_equiv (
    input  logic signed [31:0] sum,
    input  logic [32:0]        bias,
    input  logic [4:0]         amount,
    output logic               same
);

    // Release 1.2 form: whole word shifted, then clamped
    function automatic logic signed [13:0] clamp14(input logic signed [33:0] value);
        if (value > 34'sd8191) begin
            return 14'sd8191;
        end else if (value < -34'sd8192) begin
            return -14'sd8192;
        end else begin
            return value[13:0];
        end
    endfunction

    function automatic logic signed [13:0] round_sum_whole(input logic signed [31:0] sum,
                                                           input logic [32:0]        bias,
                                                           input logic [4:0]         amount);
        logic signed [32:0] biased;
        logic signed [32:0] shifted;
        biased  = 33'(sum) + $signed(bias);
        shifted = biased >>> amount;
        return clamp14(34'(shifted));
    endfunction

`include "round_sum.svh"

    assign same = round_sum(sum, bias, amount) == round_sum_whole(sum, bias, amount);

endmodule
