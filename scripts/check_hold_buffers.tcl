# ==========================================================================
# check_hold_buffers.tcl
# Area of the hold repair's buffers against the cell area
# ==========================================================================
# The hold repair names its buffers hold<N>, and only it may use the delay
# cells, so a cell counts as a hold buffer by either mark.
source [file join [file dirname [info script]] read_views.tcl]
set limit [setting LIMIT 8.0]

foreach file $lef_files { read_lef $file }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
set hold_area 0.0
set buffers   0
set named     0
set delays    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set area [area_um2 $master $dbu]
    set cell_area [expr {$cell_area + $area}]
    set by_name  [regexp {^hold\d+$} [$inst getName]]
    set by_cell  [string match HB*_ASAP7_75t_* [$master getName]]
    if {$by_name || $by_cell} {
        set hold_area [expr {$hold_area + $area}]
        incr buffers
        incr named  $by_name
        incr delays $by_cell
    }
}
if {$cell_area <= 0.0} {
    verdict hold_buffers 0 "no standard cells in $::env(DEF_FILE)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffers [expr {$share < $limit}] [format "%.2f%% of the cell area (under %.0f%%): %d buffers of %.1f um2 (%d named hold, %d delay cells) in %.1f um2 of cells without taps, fillers and macros" \
    $share $limit $buffers $hold_area $named $delays $cell_area]
