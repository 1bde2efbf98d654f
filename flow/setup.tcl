# ==========================================================================
# setup.tcl
# Views, wire values and limits read by every stage
# ==========================================================================
source [file join [file dirname [info script]] settings.tcl]

# A run may name settings of its own, read over the frozen ones
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

set_thread_count $thread_count

set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

# ==========================================================================
# Physical views
# ==========================================================================
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}

# ==========================================================================
# Timing views
# ==========================================================================
# A stage that sets corners before this file gets one scene for each; the
# macros have a typical view only, which every corner shares.
if {![info exists corners]} {
    set corners {SS}
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option {}
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach vt {LVT SLVT} {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    foreach master $macro_masters {
        read_liberty {*}$corner_option $lib_dir/$master.lib
    }
}

# ==========================================================================
# Wires
# ==========================================================================
source $platform_dir/setRC.tcl

# The kit gives the supply layers no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
