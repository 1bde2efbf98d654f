# ==========================================================================
# hold_buffer_paths.tcl
# Worst hold path through each chain of hold buffers
# ==========================================================================
# A chain starts at a hold buffer whose input is not driven by another, and
# takes every hold buffer behind it. Its worst hold path in the mode of the
# SDC is written to TSV_FILE with the launch clock's early arrival and the
# capture clock's late arrival, on sign-off's extraction of the corner.
# Hold buffers are marked as check_hold_buffers.tcl marks them. CLOCKS_FILE,
# if set, takes every register's clock arrival, scan neighbour and tree.
source [file join [file dirname [info script]] read_views.tcl]
set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set corner   [setting CORNER FF]
set mode     [file rootname [file tail $sdc_file]]

proc fail {text} {
    puts "FAIL hold_buffer_paths: $text"
    exit 1
}

# ==========================================================================
# Views and parasitics
# ==========================================================================
foreach file $lef_files { read_lef $file }
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set spef [file join [setting SPEF_DIR ""] $corner.spef]
if {![file isfile $spef]} {
    fail "no extraction $spef for corner $corner"
}
set channel [open $spef]
set divider /
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $sdc_file

# ==========================================================================
# Chains
# ==========================================================================
proc is_hold_buffer {inst} {
    expr {[regexp {^hold\d+$} [$inst getName]] || [string match HB*_ASAP7_75t_* [[$inst getMaster] getName]]}
}

proc driver_inst {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Hold buffers behind one, itself included, and their area
proc chain_of {inst} {
    global dbu
    set count 0
    set area  0.0
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        incr count
        set area [expr {$area + [area_um2 [$current getMaster] $dbu]}]
        set output [$current findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
                lappend queue [$iterm getInst]
            }
        }
    }
    list $count $area
}

# The clock pin of a register's or macro's data pin; none for a port
proc clock_pin_of {pin_name} {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin]} { return "" }
    foreach clock_name {CLK clk} {
        set pin [get_pins -quiet $inst_name/$clock_name]
        if {[llength $pin] == 1} { return $pin }
    }
    return ""
}

proc arrival {pin property} {
    if {$pin eq ""} { return "" }
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    format %.1f $value
}

# ==========================================================================
# Worst hold path of each chain
# ==========================================================================
set tsv_file $::env(TSV_FILE)
file mkdir [file dirname $tsv_file]
set out [open $tsv_file w]
puts $out [join {head buffers area_um2 mode corner startpoint endpoint slack_ps launch_early_ps capture_late_ps} \t]

set heads    0
set buffers  0
set untimed  0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr buffers
    set input [$inst findITerm A]
    set source [driver_inst [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]]
    if {$source ne "" && [is_hold_buffer $source]} continue
    incr heads
    lassign [chain_of $inst] count area
    set paths [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] -group_path_count 1]
    if {![llength $paths]} {
        incr untimed
        puts $out [join [list [$inst getName] $count [format %.3f $area] $mode $corner - - - - -] \t]
        continue
    }
    set path  [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [format %.1f [get_property $path slack]]
    set launch  [arrival [clock_pin_of $start] arrival_min_rise]
    set capture [arrival [clock_pin_of $end] arrival_max_rise]
    puts $out [join [list [$inst getName] $count [format %.3f $area] $mode $corner $start $end $slack $launch $capture] \t]
}
close $out

# ==========================================================================
# Clock arrivals and scan neighbours
# ==========================================================================
# Late arrivals without derates, so that another layout's chains can be
# timed on this tree by their start and end. A scan flip-flop's neighbour
# is the register that drives its SI through buffers and inverters.
proc scan_source {inst} {
    set input [$inst findITerm SI]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
    while {1} {
        set source [driver_inst $net]
        if {$source eq ""} { return "" }
        set master [$source getMaster]
        if {[$master isSequential] || [$master isBlock]} { return [$source getName] }
        set next [$source findITerm A]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
}

# The tree cells above a clock pin, from the leaf up, each with the arrival
# at its output; the first cell that two registers share ends the part of
# their clock paths on which derates count.
proc tree_above {inst} {
    set cells {}
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm clk] }
    set net [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set output [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
        lappend cells [$inst getName]:[arrival $output arrival_max_rise]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    join $cells " "
}

if {[info exists ::env(CLOCKS_FILE)]} {
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set out [open $::env(CLOCKS_FILE) w]
    puts $out [join {instance kind arrival_ps scan_source tree} \t]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} continue
        set pin [clock_pin_of [$inst getName]/D]
        if {$pin eq ""} continue
        set kind [expr {[$master isBlock] ? "macro" : "register"}]
        puts $out [join [list [$inst getName] $kind [arrival $pin arrival_max_rise] [scan_source $inst] \
            [tree_above $inst]] \t]
    }
    close $out
}

if {$buffers == 0} {
    fail "no hold buffers in [file tail $def_file]"
}
verdict hold_buffer_paths [expr {$untimed < $heads}] [format \
    "%s %s: %d hold buffers in %d chains, %d chains on no hold path in this mode; %s" \
    $mode $corner $buffers $heads $untimed $tsv_file]
