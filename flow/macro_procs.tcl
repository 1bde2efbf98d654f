# ==========================================================================
# macro_procs.tcl
# Macro lookup and placement on the pin grid
# ==========================================================================
# Macros by master, each in lane order by the lane index in its instance name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set lane 0
        regexp {u_(?:fir|grad|tap_pair)\\?\[(\d+)\\?\]} [$inst getName] -> lane
        lappend found [list $lane $inst]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# The lower-left corner goes on the M4 pin pitch in y, so that every macro
# pin meets a track; x stays as given, since back-to-back banks must abut.
# Flipped in y (MX, R180), the pins stand half a pitch off the unflipped
# places, so the corner moves by that half pitch.
proc place_on_grid {inst x y orient} {
    set track_step 0.048
    set offset [expr {$orient in {MX R180} ? $track_step / 2 : 0.0}]
    set y [expr {round(($y - $offset) / $track_step) * $track_step + $offset}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
