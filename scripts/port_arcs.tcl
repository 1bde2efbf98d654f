# ==========================================================================
# port_arcs.tcl
# An input port's setup and hold arcs against the timer's paths
# ==========================================================================
# The block is timed flat in mode func at one corner, with the views'
# constraints (no driving cells), the port's delay at the ideal clock edge
# and no clock uncertainty. Each arc is then what the timing model should
# hold at zero transitions: setup is the period less the worst setup slack,
# hold the negated worst hold slack. The model's value is the first entry
# of its table for the same arc and edge.
source [file join [file dirname [info script]] read_views.tcl]
set def_file  $::env(DEF_FILE)
set sdc_file  $::env(SDC_FILE)
set spef_file $::env(SPEF_FILE)
set block_lib $::env(BLOCK_LIB)
set port_name [setting PORT out_ready]
set corner    [setting CORNER SS]

proc fail {text} {
    puts "FAIL port_arcs: $text"
    exit 1
}

foreach file [list $def_file $sdc_file $spef_file $block_lib] {
    if {![file readable $file]} {
        fail "no $file"
    }
}

# ==========================================================================
# Model's arcs
# ==========================================================================
# The first value of each constraint table in the port's pin group
set channel [open $block_lib]
set text [read $channel]
close $channel
set start [string first "pin(\"$port_name\")" $text]
if {$start < 0} {
    fail "[file tail $block_lib] has no pin $port_name"
}
set next [string first "pin(" $text [expr {$start + 1}]]
set group [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
set model [dict create]
set starts [lmap pair [regexp -all -inline -indices {timing\(\)} $group] { lindex $pair 0 }]
lappend starts [string length $group]
foreach from [lrange $starts 0 end-1] to [lrange $starts 1 end] {
    set body [string range $group $from [expr {$to - 1}]]
    if {![regexp {timing_type\s*:\s*(\w+)\s*;} $body -> type]} {
        fail "a timing group of $port_name has no timing_type"
    }
    foreach edge {rise fall} {
        set pattern [string map [list EDGE $edge] {EDGE_constraint\(\w+\)\s*\{\s*values\("([-0-9.eE+]+)}]
        if {![regexp $pattern $body -> value]} {
            fail "no $edge constraint table in the $type arc of $port_name"
        }
        dict set model $type $edge $value
    }
}
foreach type {setup_rising hold_rising} {
    if {![dict exists $model $type]} {
        fail "[file tail $block_lib] gives $port_name no $type arc"
    }
}

# ==========================================================================
# Layout, parasitics and constraints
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

set channel [open $spef_file]
set divider /
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
if {$divider eq "/"} {
    read_spef $spef_file
} else {
    sta::set_path_divider $divider
    read_spef $spef_file
    sta::set_path_divider /
}

set ::clock_tree_built 1
read_sdc $sdc_file
set port [get_ports -quiet $port_name]
if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    fail "$port_name is not an input port of [file tail $def_file]"
}
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} {
    fail "[file tail $sdc_file] defines no clock clk"
}
set period [get_property $clock period]
set_input_delay -clock clk -max 0 $port
set_input_delay -clock clk -min 0 $port
set_clock_uncertainty 0 $clock

# ==========================================================================
# Arcs from the timer
# ==========================================================================
puts [format "port %s, corner %s, %s on %s" $port_name $corner [file tail $spef_file] [file tail $def_file]]
puts "  (apart: model less timer, so a positive figure is the model's pessimism)"
puts [format "  %-13s %-5s %10s %10s %8s  %s" Arc Edge "Model" "Timer" Apart "Worst endpoint"]
set widest {}
foreach {type side} {setup_rising max hold_rising min} {
    foreach edge {rise fall} {
        set path [find_timing_paths -${edge}_from $port -path_delay $side]
        if {[llength $path] != 1} {
            fail "no $side path from $port_name $edge"
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "no slack on the $side path from $port_name $edge"
        }
        set timer [expr {$side eq "max" ? $period - $slack : -$slack}]
        set value [dict get $model $type $edge]
        set apart [expr {$value - $timer}]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "  %-13s %-5s %10.2f %10.2f %+8.2f  %s" $type $edge $value $timer $apart $end]
        if {$side eq "max" && ($widest eq "" || $apart > [lindex $widest 0])} {
            set widest [list $apart $edge $end]
        }
    }
}

# The setup path that the model reads worst against the timer, stage by stage
lassign $widest apart edge end
puts ""
report_checks -${edge}_from $port -to [get_pins $end] -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 2
