# ==========================================================================
# macros.tcl
# Macro placement from the data flow of the lanes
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

set core_west  $core_margin
set core_south $core_margin
set core_north [expr {$core_margin + $core_height}]

# Tap banks, north edge: west bank of a pair faces east, east bank faces west
set tap_top    [expr {$core_north - $tap_height}]
set bank_west  [expr {$core_west + $tap_bank_west}]
set tap_x [list \
    $bank_west \
    [expr {$bank_west + $tap_width + $channel_width}] \
    [expr {$bank_west + 2 * $tap_width + $channel_width}] \
    [expr {$bank_west + 3 * $tap_width + 2 * $channel_width}]]
set orient_of_lane [list $orient_pins_east $orient_pins_west $orient_pins_east $orient_pins_west]
foreach inst $tap_banks x $tap_x orient $orient_of_lane {
    place_on_grid $inst $x [expr {floor($tap_top / 0.048) * 0.048}] $orient
}

# Accumulator banks, south edge: outer banks flush with the channel, inner
# banks back to back under the inner tap banks. The accumulator bank's M4
# obstruction stops short of its pins, and where a pin sat astride an M5
# track the router laid access metal in that gap, against the ends of the
# bank's supply pins. The outer banks therefore move by up to 24 nm to put the
# outer edge of their pins on an M5 track, as the inner pair's west bank has it.
set m5_track_offset 0.012
set m5_track_pitch  0.048
proc on_m5_track {x} {
    global m5_track_offset m5_track_pitch
    expr {round(($x - $m5_track_offset) / $m5_track_pitch) * $m5_track_pitch + $m5_track_offset}
}
set middle [lindex $tap_x 2]
set acc_x [list \
    [expr {[on_m5_track [expr {[lindex $tap_x 0] + $tap_width}]] - $acc_width}] \
    [expr {$middle - $acc_width}] \
    $middle \
    [on_m5_track [lindex $tap_x 3]]]
foreach inst $acc_banks x $acc_x orient $orient_of_lane {
    place_on_grid $inst $x [expr {ceil($core_south / 0.048) * 0.048}] $orient
}

# Overlap buffer, south-west corner
place_on_grid [lindex $overlap 0] $core_west [expr {ceil($core_south / 0.048) * 0.048}] $orient_pins_east

