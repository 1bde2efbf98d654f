# ==========================================================================
# flow_macro_outside.tcl
# Deliberately wrong settings: a macro pushed out of the core
# ==========================================================================
# Deliberate test input: the tap banks start 40 um further east, which puts
# the last bank past the core's east edge. The flow must stop at the floorplan.
set tap_bank_west [expr {$tap_bank_west + 40.0}]
