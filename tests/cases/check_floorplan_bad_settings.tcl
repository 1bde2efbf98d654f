# ==========================================================================
# check_floorplan_bad_settings.tcl
# Deliberately wrong settings that the floorplan check must reject
# ==========================================================================
# Deliberate test input: the flow's own settings with four faults, each of
# which the check must report as FAIL: signals routed up to M9, the outline
# 10 um wider than the layout, the reference pins given no edge, and seven
# scan chains.
source flow/settings.tcl

set signal_layers M2-M9
set core_width    [expr {$core_width + 10.0}]
set pins_west     {in_*}
set scan_chains   7
