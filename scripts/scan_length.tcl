# ==========================================================================
# scan_length.tcl
# Scan chain step lengths of a placed layout
# ==========================================================================
# Each chain is traced from its scan input through SI and QN, buffers and
# inverters included, and each step is measured from one flip-flop's QN pin
# to the next one's SI pin (Manhattan, pin places from the DEF). SCAN_NETS
# also sums the routed wire of the nets that only the scan path loads.

source [file join [file dirname [info script]] read_views.tcl]
set chain_count [setting CHAINS 8]

foreach file $lef_files { read_lef $file }
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Next scan flip-flop from a net, and the scan-only nets on the way
proc next_flop {net} {
    set queue [list $net]
    set seen {}
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current in $seen} continue
        lappend seen $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list $iterm $nets]
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return {}
}

proc routed_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    expr {double([$wire length]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set total_steps 0
set total_um    0.0
set total_wire  0.0
set faults      {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { lappend faults "no scan_in\[$chain\]"; continue }
    set net   [$term getNet]
    set steps 0
    set um    0.0
    set wire  0.0
    set flops {}
    set previous ""
    while {[llength [set next [next_flop $net]]]} {
        lassign $next si nets
        set inst [$si getInst]
        if {$inst in $flops} { lappend faults "chain $chain loops at [$inst getName]"; break }
        lappend flops $inst
        foreach scan_net $nets { set wire [expr {$wire + [routed_um $scan_net]}] }
        if {$previous ne ""} {
            lassign [pin_place $previous] x0 y0
            lassign [pin_place $si] x1 y1
            set um [expr {$um + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
            incr steps
        }
        set previous [$inst findITerm QN]
        set net [$previous getNet]
    }
    if {[llength $flops] < 2} { lappend faults "chain $chain traces [llength $flops] flip-flops" }
    puts [format "chain %d: %d flip-flops, steps %.1f um, mean %.2f um, scan-only nets %.1f um routed" \
        $chain [llength $flops] $um [expr {$steps ? $um / $steps : 0}] $wire]
    incr total_steps $steps
    set total_um   [expr {$total_um + $um}]
    set total_wire [expr {$total_wire + $wire}]
}
verdict scan_length [expr {![llength $faults] && $total_steps > 0}] [expr {[llength $faults] ?
    [join $faults {; }] :
    [format "%d steps on %d chains, %.1f um pin to pin (mean %.2f um), %.1f um routed on scan-only nets" \
        $total_steps $chain_count $total_um [expr {$total_um / $total_steps}] $total_wire]}]
