# ==========================================================================
# modes.tcl
# Both modes at every corner in one session
# ==========================================================================
# Mode func is timed in the corners' own scenes and mode shift in a scene of
# its own at each corner, so that repair sees the scan paths' hold too.

proc read_modes {log_dir} {
    read_constraints $::env(SDC_FILE) $log_dir/constraints_func.log -mode func
    read_constraints $::env(SHIFT_SDC_FILE) $log_dir/constraints_shift.log -mode shift
}

proc define_shift_scenes {} {
    global corners macro_masters
    foreach corner $corners {
        set libs {}
        foreach lib [get_libs *] {
            set name [get_name $lib]
            if {[string match *_${corner}_* $name] || $name in $macro_masters} { lappend libs $name }
        }
        define_scene shift_$corner -mode shift -liberty $libs
    }
}
