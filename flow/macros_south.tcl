# ==========================================================================
# macros_south.tcl
# South row of the tall outline's macros
# ==========================================================================
# Overlap buffer, channel, accumulator pair 0, channel, pair 1 back to
# back in the middle, channel, flush with the east edge. The data pins'
# outer edges go on an M5 track, as in the released block, moving a bank by
# up to 24 nm.
set m5_track_offset 0.012
set m5_track_pitch  0.048
proc on_m5_track {x {mode round}} {
    global m5_track_offset m5_track_pitch
    set steps [expr {($x - $m5_track_offset) / $m5_track_pitch}]
    set steps [expr {$mode eq "floor" ? floor($steps) : $mode eq "ceil" ? ceil($steps) : round($steps)}]
    expr {$steps * $m5_track_pitch + $m5_track_offset}
}
set south_channel [expr {($core_width - $overlap_width - 4 * $acc_width) / 3.0}]
if {$south_channel < 4.0} {
    error "macros: the south row leaves [format %.2f $south_channel] um a channel"
}
set acc0 [expr {[on_m5_track [expr {$core_west + $overlap_width + $south_channel + $acc_width}]] - $acc_width}]
set acc1 [on_m5_track [expr {$acc0 + $acc_width + $south_channel}]]
# The inner pair's east bank stands a third of a track off its partner,
# since back to back both banks' pins can't meet a track: on the first
# layout the router left 124 markers along that bank's pins.
set acc2 [expr {[on_m5_track [expr {$acc1 + 2 * $acc_width}] ceil] - $acc_width}]
set acc3 [on_m5_track [expr {$core_east - $acc_width}] floor]
set acc_x [list $acc0 $acc1 $acc2 $acc3]
set south_y $core_south
set acc_orient [list $south_orient_east $south_orient_west $south_orient_east $south_orient_west]
foreach inst $acc_banks x $acc_x orient $acc_orient {
    place_on_grid $inst $x $south_y $orient
}
place_on_grid [lindex $overlap 0] $core_west $south_y $south_orient_overlap

puts [format "macros: south channels %.3f, %.3f and %.3f um, inner pair %.3f um apart" \
    [expr {$acc0 - $core_west - $overlap_width}] [expr {$acc1 - $acc0 - $acc_width}] \
    [expr {$acc3 - $acc2 - $acc_width}] [expr {$acc2 - $acc1 - $acc_width}]]
