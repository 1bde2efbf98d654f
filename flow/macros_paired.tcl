# ==========================================================================
# macros_paired.tcl
# Macro placement of the paired tap bank derivative
# ==========================================================================
source [file join [file dirname [info script]] macro_procs.tcl]

set tap_banks [macros_of fakeram_256x128]
set acc_banks [macros_of fakeregfile_128x64]
set overlap   [macros_of fakeram7_64x256]
if {[llength $tap_banks] != 2 || [llength $acc_banks] != 4 || [llength $overlap] != 1} {
    error "macros: expected 2 paired tap banks, 4 accumulator banks and 1 overlap buffer,\
           found [llength $tap_banks], [llength $acc_banks] and [llength $overlap]"
}
lassign [macro_size [lindex $tap_banks 0]] tap_width tap_height
lassign [macro_size [lindex $acc_banks 0]] acc_width acc_height
lassign [macro_size [lindex $overlap 0]]   overlap_width overlap_height

set core_west  $core_margin
set core_south $core_margin
set core_east  [expr {$core_margin + $core_width}]
set core_north [expr {$core_margin + $core_height}]

# ==========================================================================
# Paired tap banks, north edge
# ==========================================================================
set tap_top [expr {floor(($core_north - $tap_height) / 0.048) * 0.048}]
switch -- $paired_arrangement {
    1 {
        set tap_x [list [expr {$core_west + $paired_corridor_west}] \
                        [expr {$core_east - $paired_corridor_east - $tap_width}]]
        set tap_orient [list $orient_pins_east $orient_pins_west]
    }
    2 {
        set tap_x [list [expr {$core_west + $paired_channel_outer}] \
                        [expr {$core_east - $paired_channel_outer - $tap_width}]]
        set tap_orient [list $orient_pins_west $orient_pins_east]
    }
    default {
        error "macros: paired_arrangement must be 1 or 2, not $paired_arrangement"
    }
}
foreach inst $tap_banks x $tap_x orient $tap_orient {
    place_on_grid $inst $x $tap_top $orient
}
puts [format "macros: arrangement %d, paired banks at x %.3f and %.3f um, %.3f um between them" \
    $paired_arrangement {*}$tap_x [expr {[lindex $tap_x 1] - [lindex $tap_x 0] - $tap_width}]]

# ==========================================================================
# South row
# ==========================================================================
source [file join [file dirname [info script]] macros_south.tcl]
