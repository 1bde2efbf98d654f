// ==========================================================================
// area_by_unit_bad.v
// Netlist with a cell outside the kit
// ==========================================================================
module dorado(a, y);
  input a;
  output y;
  NAND9x1_ASAP7_75t_L \u_cfg.bad  (
    .A(a),
    .Y(y)
  );
endmodule
