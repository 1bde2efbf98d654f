# ==========================================================================
# flow_open_supply.tcl
# Deliberately wrong settings: M9 straps too sparse for the macros
# ==========================================================================
# Deliberate test input: one M9 strap of each net, at the west edge, so that
# no strap crosses the tap and accumulator banks and their supply pins stay
# open. The flow must stop at the floorplan.
set strap_m9_pitch 300.0
