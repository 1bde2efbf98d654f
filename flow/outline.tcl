# ==========================================================================
# outline.tcl
# Sizes the core for the planned utilization
# ==========================================================================
# Utilization by the plan: standard cells of the scan-inserted netlist with
# their taps, over the core less the macros and their halos. The result is
# printed for settings.tcl, where it is frozen as numbers.
set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]

read_verilog $::env(NETLIST)
link_design dorado

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell area with every flip-flop counted as its scan twin
set twin_of [dict create]
foreach {plain scan} $scan_swap {
    dict set twin_of ${plain}_ASAP7_75t_L [$db findMaster ${scan}_ASAP7_75t_L]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $twin_of [$master getName]]} {
        set master [dict get $twin_of [$master getName]]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Trial outline: the two channels and the east strip of equal width, macros
# placed by the floorplan's own script
set tap_width [expr {double([[$db findMaster fakeram_256x64] getWidth]) / $dbu}]
proc try_outline {width height} {
    global core_margin site_name core_width core_height channel_width tap_bank_west tap_width
    set core_width    $width
    set core_height   $height
    set channel_width [expr {round(($width - $tap_bank_west - 4 * $tap_width) / 3.0 / 0.054) * 0.054}]
    initialize_floorplan -site $site_name \
        -die_area  [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
    }
    uplevel #0 {source [file join $flow_dir macros.tcl]}
    free_core_area
}

# Widths on the site grid, heights on whole rows, aspect within the limit
proc outline_of {width} {
    global aspect_limit
    set width [expr {round($width / 0.054) * 0.054}]
    list $width [expr {ceil($width / $aspect_limit / 0.27) * 0.27}]
}

set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set low  100.0
    set high 250.0
    for {set step 0} {$step < 24} {incr step} {
        set width [expr {($low + $high) / 2}]
        set utilization [expr {100.0 * ($cell_area + $tap_area) / [try_outline {*}[outline_of $width]]}]
        if {$utilization > $utilization_plan} { set low $width } else { set high $width }
    }
    lassign [outline_of $high] width height
    try_outline $width $height
    tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
    set tap_area [tap_cell_area]
}

set free [try_outline $width $height]
puts [format "outline: cells %.1f um2 with scan twins, taps %.1f um2" $cell_area $tap_area]
puts [format "outline: core_width %.3f  core_height %.3f  channel_width %.3f" $width $height $channel_width]
puts [format "outline: %.2f%% by the plan, aspect %.3f" \
    [expr {100.0 * ($cell_area + $tap_area) / $free}] [expr {$width / $height}]]
