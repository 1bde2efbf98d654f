# ==========================================================================
# check_vt_mix.tcl
# SLVT share of the final netlist's cells
# ==========================================================================
source [file join [file dirname [info script]] read_views.tcl]
set limit [setting LIMIT 35.0]

foreach file $lef_files { read_lef $file }
read_verilog $::env(NETLIST)
link_design dorado
set block [ord::get_db_block]

# ==========================================================================
# Count by flavour
# ==========================================================================
set flavours [dict create L 0 SL 0 R 0]
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    } else {
        lappend other [$master getName]
    }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours SL] + [dict get $flavours R]}]
if {[llength $other] || $cells == 0} {
    verdict vt_mix 0 "[llength $other] cells of no known flavour ([lindex [lsort -unique $other] 0]), $cells counted"
}

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
verdict vt_mix [expr {$share <= $limit}] [format "SLVT %.1f%% of %d cells (at most %.0f%%): %d SLVT, %d LVT, %d RVT; taps, fillers and macros left out" \
    $share $cells $limit [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R]]
