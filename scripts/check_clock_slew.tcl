# ==========================================================================
# check_clock_slew.tcl
# Slew at every pin of the clock tree
# ==========================================================================
# One corner and one mode a session, so that each corner's slews come from
# its own Liberty and extraction. The limit is the mode's own
# set_max_transition -clock_path.
source [file join [file dirname [info script]] read_views.tcl]
set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set corner   $::env(CORNER)
set mode     [file rootname [file tail $sdc_file]]

proc fail {text} {
    puts "FAIL clock_slew: $text"
    exit 1
}

# ==========================================================================
# Limit
# ==========================================================================
# The text of the SDC and of the files that it sources beside it, as the
# speed grade's SDC sources the 1.0 GHz one
proc sdc_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]}
    foreach {line name} [regexp -all -inline -line $pattern $text] {
        append text \n [sdc_text [file join [file dirname $file] $name]]
    }
    return $text
}

set sdc_text [sdc_text $sdc_file]
set limits [regexp -all -inline -line {^\s*set_max_transition\s+(\S+)\s+-clock_path\s} $sdc_text]
if {[llength $limits] != 2} {
    fail "[expr {[llength $limits] / 2}] clock-path transition limits in $sdc_file, one expected"
}
set limit [lindex $limits 1]
if {![string is double -strict $limit]} {
    fail "clock-path transition limit '$limit' in $sdc_file is not a number"
}
if {[info exists ::env(LIMIT)]} {
    set limit $::env(LIMIT)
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

# Sign-off's extraction of this corner; the flat instance names hold dots,
# so the SPEF's own divider is set while it reads.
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
# Clock tree
# ==========================================================================
# From the clock port through buffers, inverters and clock gates to the
# clock pins of registers and macros. Every input and output pin on the
# way is read.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail "no clock port clk in [file tail $def_file]"
}
set tree_pins {}
set sinks     [dict create]
set queue     [list [$clock_port getNet]]
set seen      [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend tree_pins $name
            continue
        }
        lappend tree_pins $name
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            dict incr sinks [$inst getName]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Every register and macro must be a sink of the tree
set expected 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        incr expected
    }
}
if {[dict size $sinks] != $expected} {
    fail "$mode $corner: the tree reaches [dict size $sinks] of $expected registers and macros"
}

# ==========================================================================
# Slews
# ==========================================================================
set worst      0.0
set worst_pin  ""
set over       {}
foreach name $tree_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "$mode $corner: pin $name of the tree is unknown to the timer"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "$mode $corner: no slew at $name"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        lappend over [list $name $slew]
    }
}
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    puts [format "over: %-50s %6.1f ps" {*}$item]
}
verdict clock_slew [expr {![llength $over]}] [format \
    "%s %s: %d pins of the tree to %d registers and macros, worst %.1f ps at %s, limit %s ps, %d over" \
    $mode $corner [llength $tree_pins] [dict size $sinks] $worst $worst_pin $limit [llength $over]]
