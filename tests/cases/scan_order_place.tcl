# ==========================================================================
# scan_order_place.tcl
# Settings that order the scan chains by place
# ==========================================================================
# Read over flow/settings.tcl through FLOW_SETTINGS, as a new layout will
# take them: the leaves of each chain and the flip-flops of each leaf by
# place. The base of release 2.0 keeps the defaults.
set scan_order_leaves      place
set scan_order_within_leaf place
