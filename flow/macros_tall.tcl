# ==========================================================================
# macros_tall.tcl
# Macro placement of the tall derivative
# ==========================================================================
source [file join [file dirname [info script]] macro_procs.tcl]

set tap_banks [macros_of fakeram_256x64]
set acc_banks [macros_of fakeregfile_128x64]
set overlap   [macros_of fakeram7_64x256]
if {[llength $tap_banks] != 4 || [llength $acc_banks] != 4 || [llength $overlap] != 1} {
    error "macros: expected 4 tap banks, 4 accumulator banks and 1 overlap buffer,\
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
# Tap banks, north edge
# ==========================================================================
set tap_top   [expr {$core_north - $tap_height}]
set bank_west [expr {$core_west + $tap_bank_west}]
set tap_x [list \
    $bank_west \
    [expr {$bank_west + $tap_width + $channel_width}] \
    [expr {$bank_west + 2 * $tap_width + $channel_width}] \
    [expr {$bank_west + 3 * $tap_width + 2 * $channel_width}]]
if {[lindex $tap_x 3] + $tap_width > $core_east + 0.001} {
    error "macros: the tap banks end at [expr {[lindex $tap_x 3] + $tap_width}] um, past the core's east edge $core_east"
}
set orient_of_lane [list $orient_pins_east $orient_pins_west $orient_pins_east $orient_pins_west]
foreach inst $tap_banks x $tap_x orient $orient_of_lane {
    place_on_grid $inst $x [expr {floor($tap_top / 0.048) * 0.048}] $orient
}

# ==========================================================================
# South row
# ==========================================================================
source [file join [file dirname [info script]] macros_south.tcl]
