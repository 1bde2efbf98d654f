# ==========================================================================
# macro_trim.tcl
# Macro clock lead trimmed on the routed database's extraction
# ==========================================================================
# The tree stage balances the macros' branch on placement estimates. On
# sign-off's extraction the leads then came out 30.5 to 39.6 ps against the
# planned 40 (run 36), up to 7 ps shorter than the estimate, with the
# south-east half's pins 6 ps apart. Here, on the routed wires, each half's
# delay stages are sized again, every combination of the delay cells being
# tried, and the one whose pins lie nearest the planned lead at their worst
# stays. Stages are only resized, never added or removed, so that only
# their own nets and those whose pins move are routed again. Sourced by
# eco.tcl inside its incremental routing, with the mode's constraints read
# and extracted parasitics in place.

proc trim_late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    error "macro_trim: no rising arrival at $pin"
}

# Macro clock pins that a half buffer drives through its clock gates
proc trim_half_pins {half_buffer} {
    set pins {}
    foreach gate_pin [[[$half_buffer findITerm Y] getNet] getITerms] {
        if {![$gate_pin isInputSignal]} continue
        set gate [$gate_pin getInst]
        set gclk [$gate findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
        foreach load [[$gclk getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
    }
    return $pins
}

# Largest distance of a half's leads from the plan, and the leads
proc trim_worst {pins} {
    global trim_register_mean macro_clock_lead
    set worst 0.0
    set leads {}
    foreach pin $pins {
        set lead [expr {$trim_register_mean - [trim_late_arrival $pin]}]
        lappend leads $lead
        set worst [expr {max($worst, abs($lead - $macro_clock_lead))}]
    }
    list $worst $leads
}

# Every combination of cells over a list of stages
proc trim_combinations {count cells} {
    if {$count == 0} { return [list {}] }
    set result {}
    foreach rest [trim_combinations [expr {$count - 1}] $cells] {
        foreach cell $cells { lappend result [concat $rest [list $cell]] }
    }
    return $result
}

set trim_block [ord::get_db_block]
set trim_db    [ord::get_db]

# The planned lead is nominal, so the derates come off while trimming; the
# caller reads the constraints again afterwards.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

set trim_sum 0.0
set trim_count 0
foreach inst [$trim_block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set trim_sum [expr {$trim_sum + [trim_late_arrival "[$inst getName]/CLK"]}]
    incr trim_count
}
set trim_register_mean [expr {$trim_sum / $trim_count}]

set trim_report [open $out_dir/reports/macro_trim.txt w]
puts $trim_report [format "registers' mean clock arrival %.1f ps at SS, extracted, no derates; aim %.1f ps ahead" \
    $trim_register_mean $macro_clock_lead]

# Each stage's size also loads the nets that the halves share, so the halves
# are trimmed twice over.
set trim_halves [lsort [lmap inst [$trim_block getInsts] {
    expr {[regexp {^macro_clock_(north|south)_(west|east)_buffer$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
for {set pass 0} {$pass < 2} {incr pass} {
    foreach half_name $trim_halves {
        set half_buffer [$trim_block findInst $half_name]
        set prefix [string range $half_name 0 end-7]_delay_
        set stages {}
        for {set index 0} {[$trim_block findInst $prefix${index}_buffer] ne "NULL"} {incr index} {
            lappend stages [$trim_block findInst $prefix${index}_buffer]
        }
        set pins [trim_half_pins $half_buffer]
        if {![llength $pins]} { error "macro_trim: $half_name drives no macro clock pin" }
        set start [lmap stage $stages { [$stage getMaster] getName }]
        lassign [trim_worst $pins] best_worst best_leads
        set best_cells $start
        set before_leads $best_leads
        foreach cells [trim_combinations [llength $stages] $macro_delay_cells] {
            foreach stage $stages cell $cells { $stage swapMaster [$trim_db findMaster $cell] }
            lassign [trim_worst $pins] worst leads
            if {$worst < $best_worst - 0.05} {
                set best_worst $worst
                set best_cells $cells
                set best_leads $leads
            }
        }
        foreach stage $stages cell $best_cells { $stage swapMaster [$trim_db findMaster $cell] }
        puts $trim_report [format "pass %d %-30s stages %s -> %s; leads %s -> %s ps" $pass $half_name \
            [expr {[llength $start] ? [join $start] : "none"}] [expr {[llength $best_cells] ? [join $best_cells] : "none"}] \
            [join [lmap lead $before_leads { format %.1f $lead }]] [join [lmap lead $best_leads { format %.1f $lead }]]]
    }
}
close $trim_report
