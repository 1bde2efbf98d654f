# ==========================================================================
# layout_options.tcl
# Layout tool options beyond OpenROAD's own
# ==========================================================================
# laypnr's clock_tree_synthesis takes a slew aim (-max_slew), a skew bound
# (-max_skew) and a slew limit at register pins (-max_sink_slew), which
# OpenROAD's does not. The values are the flow's clock tree settings.
proc cts_tool_options {} {
    return [list -max_slew $::clock_slew_limit -max_skew $::clock_max_skew \
                 -max_sink_slew $::clock_max_sink_slew]
}

# laypnr's hold repair also pads ends that already meet the margin unless
# -hold_missed_only is given; with it, only the ends that miss are repaired.
proc hold_tool_options {} {
    return [list -hold_missed_only]
}
