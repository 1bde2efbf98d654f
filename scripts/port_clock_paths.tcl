# ==========================================================================
# port_clock_paths.tcl
# Clock paths of the port registers farthest from the mean
# ==========================================================================
# On sign-off's extraction of one corner in mode func. A register's arrival
# is the mean of its early and late rising arrival under the constraints'
# derates, which gives sign-off's port skew figures. A port register ends a
# timed path from an input port or starts one to an output port, so the
# scan chains' first and last flip-flops count in this mode, where scan_in
# and scan_out carry port delays. The mean is over every register and spare
# flip-flop.
source [file join [file dirname [info script]] read_views.tcl]
set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set corner   [setting CORNER SS]
set count    [setting REGISTERS 6]

proc fail {text} {
    puts "FAIL port_clock_paths: $text"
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
if {![file isfile $def_file]} {
    fail "no layout $def_file"
}
set spef [file join [setting SPEF_DIR ""] $corner.spef]
if {![file isfile $spef]} {
    fail "no extraction $spef for corner $corner"
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

proc clock_arrival {name} {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach arrival [list $early $late] {
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            fail "no rising clock arrival at $name"
        }
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ==========================================================================
# Register arrivals
# ==========================================================================
# Keyed by the timer's names, which carry no escapes
set arrivals [dict create]
set instances [dict create]
set leaf_arrivals [dict create]
set net_branch [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set name [string map {\\ {}} [$inst getName]]
    dict set arrivals $name [clock_arrival [$inst getName]/CLK]
    dict set instances $name $inst
    dict lappend leaf_arrivals [[$clock_pin getNet] getName] [dict get $arrivals $name]
}
if {[dict size $arrivals] == 0} {
    fail "no register clock pin in [file tail $def_file]"
}
set all_mean [mean [dict values $arrivals]]

# ==========================================================================
# Port registers
# ==========================================================================
# Each register with the ports whose timed paths meet it
set ports_of [dict create]
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        if {[llength [get_clocks -quiet $name]] || [sta::is_clock_src [sta::get_port_pin $port]]} continue
        foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set register [file dirname [get_full_name [get_property $path endpoint]]]
            if {[dict exists $arrivals $register]} { dict lappend ports_of $register $name }
        }
    } elseif {$direction eq "output"} {
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            set register [file dirname [get_full_name $start]]
            if {[dict exists $arrivals $register]} { dict lappend ports_of $register $name }
        }
    }
}
if {[dict size $ports_of] == 0} {
    fail "no register on a timed port path in mode func"
}

set rows {}
foreach register [dict keys $ports_of] {
    set ports [lsort -unique [dict get $ports_of $register]]
    set scan_only [expr {[llength [lsearch -all -inline -not -regexp $ports {^scan_(in|out)\[}]] == 0}]
    set off [expr {[dict get $arrivals $register] - $all_mean}]
    lappend rows [list $register [expr {abs($off)}] $off $scan_only $ports]
}
set rows [lsort -real -decreasing -index 1 $rows]
set functional [lsearch -all -inline -index 3 $rows 0]
if {[llength $functional] == 0} {
    fail "every port register is a scan chain end"
}

puts [format "registers: %d, clock arrival mean %.1f ps (%s, func)" \
    [dict size $arrivals] $all_mean $corner]
lassign [lindex $rows 0] register distance off
puts [format "port registers: %d, farthest %s at %+.1f ps" [llength $rows] $register $off]
lassign [lindex $functional 0] register distance off
puts [format "functional port registers: %d, farthest %s at %+.1f ps" [llength $functional] $register $off]

# ==========================================================================
# Clock paths
# ==========================================================================
# Each stage from the clock port: instance, cell, input pin arrival and place
proc clock_stages {inst} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set stages {}
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst  [$driver getInst]
        set cell  [[$inst getMaster] getName]
        set input [expr {[string match ICG* $cell] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} {
            fail "clock net [$net getName] is driven by [$inst getName], neither a buffer nor a clock gate"
        }
        lassign [$inst getLocation] x y
        set fanout [expr {[llength [$net getITerms]] - 1}]
        set stages [linsert $stages 0 [list [string map {\\ {}} [$inst getName]] $cell [clock_arrival [$inst getName]/$input] \
            $fanout [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        set net [[$inst findITerm $input] getNet]
    }
    return $stages
}

# The clock gate that a clock net leads back to, or the root tree
proc branch_of_net {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "root tree" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [string map {\\ {}} [$inst getName]] }
        set net [[$inst findITerm A] getNet]
    }
}

set branch_of [dict create]
set branch_arrivals [dict create]
dict for {register arrival} $arrivals {
    set net [[[dict get $instances $register] findITerm CLK] getNet]
    if {![dict exists $net_branch [$net getName]]} {
        dict set net_branch [$net getName] [branch_of_net $net]
    }
    set branch [dict get $net_branch [$net getName]]
    dict set branch_of $register $branch
    dict lappend branch_arrivals $branch $arrival
}

# ==========================================================================
# Report
# ==========================================================================
foreach {title selected} [list "all port registers, farthest first" [lrange $rows 0 [expr {$count - 1}]] \
                               "functional port registers, farthest first" [lrange $functional 0 [expr {$count - 1}]] \
                               "scan chain ends, by port" [lsort -dictionary -index 4 [lsearch -all -inline -index 3 $rows 1]]] {
    puts ""
    puts "$title:"
    puts [format "  %-44s %9s %8s  %-34s %8s  %s" Register Arrival "Off mean" Branch "Its mean" Ports]
    foreach row $selected {
        lassign $row register distance off scan_only ports
        set shown [lsort -unique [lmap port $ports { expr {$scan_only ? $port : [regsub {\[\d+\]$} $port {[*]}]} }]]
        set branch [dict get $branch_of $register]
        set branch_off [expr {[mean [dict get $branch_arrivals $branch]] - $all_mean}]
        puts [format "  %-44s %9.1f %+8.1f  %-34s %+8.1f  %s" $register [dict get $arrivals $register] $off \
            $branch $branch_off [join $shown " "]]
    }
}

# Branches whose mean lies more than BRANCH_LIMIT from the registers' mean
set branch_limit [setting BRANCH_LIMIT 5.0]
set branch_rows {}
dict for {branch values} $branch_arrivals {
    set off [expr {[mean $values] - $all_mean}]
    if {abs($off) <= $branch_limit && $branch ne "root tree"} continue
    set ports [llength [lmap register [dict keys $ports_of] { expr {[dict get $branch_of $register] eq $branch ? 1 : [continue]} }]]
    lappend branch_rows [list $branch [llength $values] $off [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $ports]
}
puts ""
puts "branches more than $branch_limit ps from the mean, and the root tree:"
puts [format "  %-44s %9s %8s %9s %9s %6s" Branch Registers "Its mean" Earliest Latest Ports]
foreach row [lsort -real -decreasing -index 2 $branch_rows] {
    lassign $row branch size off earliest latest ports
    puts [format "  %-44s %9d %+8.1f %9.1f %9.1f %6d" $branch $size $off $earliest $latest $ports]
}

# Clock path of each of the farthest
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row register distance off
    set inst [dict get $instances $register]
    lassign [$inst getLocation] x y
    puts ""
    puts [format "clock path of %s at (%.2f, %.2f) um, %+.1f ps from the mean" \
        $register [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $off]
    puts [format "  %-40s %-22s %9s %7s %18s" Stage Cell Input Fanout "Place (um)"]
    foreach stage [clock_stages $inst] {
        lassign $stage name cell input fanout sx sy
        puts [format "  %-40s %-22s %9.1f %7d %18s" $name $cell $input $fanout [format "%.2f, %.2f" $sx $sy]]
    }
    puts [format "  %-40s %-22s %9.1f" $register/CLK [[$inst getMaster] getName] [dict get $arrivals $register]]
    set leaf [dict get $leaf_arrivals [[[$inst findITerm CLK] getNet] getName]]
    puts [format "  leaf registers: %d, %.1f to %.1f ps, mean %+.1f ps from the mean" [llength $leaf] \
        [tcl::mathfunc::min {*}$leaf] [tcl::mathfunc::max {*}$leaf] [expr {[mean $leaf] - $all_mean}]]
}
