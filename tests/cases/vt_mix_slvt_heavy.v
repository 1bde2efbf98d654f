// ==========================================================================
// vt_mix_slvt_heavy.v
// Netlist with two thirds of its cells SLVT
// ==========================================================================
// Deliberate test input: two of the three cells are SLVT, over the
// specification's share of 35%. A tap cell, which is not counted, stands
// beside them.

module dorado (in_bit, out_bit);
    input  in_bit;
    output out_bit;

    wire first;
    wire second;

    INVx1_ASAP7_75t_SL  u_first  (.A(in_bit), .Y(first));
    INVx1_ASAP7_75t_SL  u_second (.A(first),  .Y(second));
    BUFx2_ASAP7_75t_L   u_third  (.A(second), .Y(out_bit));
    TAPCELL_ASAP7_75t_L u_tap ();
endmodule
