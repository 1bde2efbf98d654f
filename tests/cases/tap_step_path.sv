// ==========================================================================
// tap_step_path.sv
// One new tap from its sum, bias, step and old tap
// ==========================================================================
// make includes sat12 and round_sum from rtl/dorado_update.sv, or from a
// patched copy, so the datapath below must stay the same as new_i there.
module tap_step_path (
    input  logic signed [31:0] sum,
    input  logic [32:0]        bias,
    input  logic [4:0]         step,
    input  logic signed [11:0] old_tap,
    output logic signed [11:0] new_tap
);

`include "tap_step_functions.svh"

    logic signed [13:0] delta;

    assign delta   = round_sum(sum, bias, step);
    assign new_tap = sat12(15'(old_tap) + 15'(delta));

endmodule
