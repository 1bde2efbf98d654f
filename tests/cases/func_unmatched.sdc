# ==========================================================================
# func_unmatched.sdc
# Deliberately broken constraints: a name that matches nothing
# ==========================================================================
# Deliberate test input: mode func with one more input delay, on a port that
# the design does not have. The flow must stop at reading it.
source [file join [file dirname [info script]] ../../constraints/func.sdc]

set_input_delay -clock clk -max 400 [get_ports in_sample_valid]
