# ==========================================================================
# read_views.tcl
# Kit views and common procs of the project's checks
# ==========================================================================
set_thread_count 4

# A limit or count from the environment, else its default
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set macro_masters [setting MACRO_MASTERS {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}]
set lef_files     [list $platform_dir/lef/asap7_tech_1x_201209.lef \
                        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach master $macro_masters {
    lappend lef_files $platform_dir/lef/$master.lef
}

# Standard cells that hold logic: no macro, tap, filler or decap
proc is_logic_cell {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}
}

proc area_um2 {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# One line of the verdict, and the exit code that goes with it
proc verdict {name ok text} {
    puts [format "%s %s: %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
    if {!$ok} { exit 1 }
}
