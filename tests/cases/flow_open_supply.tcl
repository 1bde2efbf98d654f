# ==========================================================================
# flow_open_supply.tcl
# Deliberately wrong settings: no M8 strap of VDD
# ==========================================================================
# Deliberate test input: the M8 straps of VDD are left out, so that the
# macros' VDD pins, which reach the mesh through M8 alone, stay open. The
# flow must stop at the floorplan.
set strap_m8_vdd {}
