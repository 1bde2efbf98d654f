# ==========================================================================
# scan_chains.tcl
# Traces the scan chains of a netlist for the shift run
# ==========================================================================
# A chain may pass buffers, delay cells and inverters between two
# flip-flops. Any other cell on the way, a loop or a missing end stops the
# trace.

source [file join [file dirname [info script]] read_views.tcl]
set chain_count [setting CHAINS 8]

foreach file $lef_files { read_lef $file }
read_verilog $::env(NETLIST)
link_design dorado
set block [ord::get_db_block]

# Next scan input or scan output from a net, with the inverters on the way
proc next_stage {net} {
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop $inst $inversions] }
            if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
            set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return {}
}

# Spare flip-flops are left off the chains, with SE, SI and D tied low
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
}

# ==========================================================================
# Trace
# ==========================================================================
set visited [dict create]
set lines   {}
set faults  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net  [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length     0
    set inversions 0
    set end        ""
    set last       ""
    while {$net ne "NULL"} {
        set step [next_stage $net]
        if {![llength $step]} break
        lassign $step kind item count
        incr inversions $count
        if {$kind eq "port"} { set end $item; break }
        if {[dict exists $visited [$item getName]]} { lappend faults "chain $chain loops at [$item getName]"; break }
        dict set visited [$item getName] $chain
        incr length
        incr inversions
        set last [$item getName]
        set net [[$item findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend faults "scan_in\[$chain\] reaches [expr {$end eq "" ? "no scan output" : $end}] after $length flip-flops"
    }
    lappend lines "+chain_length_$chain=$length +chain_invert_$chain=[expr {$inversions % 2}]"
    puts "chain $chain: $length flip-flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}], last $last"
}

if {[dict size $visited] != $scan_flops} {
    lappend faults "[dict size $visited] of $scan_flops scan flip-flops on a chain"
}
if {[llength $faults]} {
    puts "FAIL scan_shift: chains do not trace, [join $faults {; }]"
    exit 1
}

set channel [open $::env(CHAINS_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "scan_chains: $chain_count chains traced through $scan_flops flip-flops, $spare_flops spare flip-flops off them"
