# ==========================================================================
# pins.tcl
# Port pins on the edges that the data flow asks for
# ==========================================================================
# The released places, where the settings name them
if {$frozen_pins ne ""} {
    source $frozen_pins
    return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set_io_pin_constraint -pin_names [ports_matching $pins_west]  -region left:*
set_io_pin_constraint -pin_names [ports_matching $pins_east]  -region right:*
set_io_pin_constraint -pin_names [ports_matching $pins_south] -region bottom:*

# Stretches of an edge that a macro and its halo close off
set die_box    [$block getDieArea]
set die_top    [expr {double([$die_box yMax]) / $dbu}]
set die_right  [expr {double([$die_box xMax]) / $dbu}]
set reach      [expr {$core_margin + $macro_halo}]
set exclusions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {max(0.0, double([$box xMin]) / $dbu - $macro_halo)}]
    set x1 [expr {min($die_right, double([$box xMax]) / $dbu + $macro_halo)}]
    set y0 [expr {max(0.0, double([$box yMin]) / $dbu - $macro_halo)}]
    set y1 [expr {min($die_top, double([$box yMax]) / $dbu + $macro_halo)}]
    if {$y0 <= $reach}                 { lappend exclusions -exclude [format "bottom:%.3f-%.3f" $x0 $x1] }
    if {$y1 >= $die_top - $reach}      { lappend exclusions -exclude [format "top:%.3f-%.3f" $x0 $x1] }
    if {$x0 <= $reach}                 { lappend exclusions -exclude [format "left:%.3f-%.3f" $y0 $y1] }
    if {$x1 >= $die_right - $reach}    { lappend exclusions -exclude [format "right:%.3f-%.3f" $y0 $y1] }
}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver {*}$exclusions
