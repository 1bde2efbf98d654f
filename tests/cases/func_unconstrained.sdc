# ==========================================================================
# func_unconstrained.sdc
# Deliberately broken constraints: an output without its delay
# ==========================================================================
# Deliberate test input: mode func with the delays of out_valid taken off, so
# that its path ends unconstrained. The flow must stop at its setup check.
source [file join [file dirname [info script]] ../../constraints/func.sdc]

unset_output_delay -clock clk [get_ports out_valid]
