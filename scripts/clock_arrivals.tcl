# ==========================================================================
# clock_arrivals.tcl
# Register clock arrivals by clock gate branch
# ==========================================================================
# On sign-off's SS extraction in mode func, late and without derates, as the
# macro lead check reads them. A register's branch is the clock gate that
# its clock net leads back to through buffers, or the ungated tree.
source [file join [file dirname [info script]] read_views.tcl]
set corner SS

proc fail {text} {
    puts "FAIL clock_arrivals: $text"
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
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set spef [file join [setting SPEF_DIR ""] $corner.spef]
if {![file isfile $spef]} {
    fail "no extraction $spef for corner $corner"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# ==========================================================================
# Branches
# ==========================================================================
proc late_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no rising clock arrival at $name"
    }
    return $arrival
}

# The gate that a clock net leads back to, and the buffers on the way
proc branch_of {net} {
    set buffers 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list ungated $buffers] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [list [$inst getName] $buffers]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            fail "clock net [$net getName] is driven by [$inst getName], neither a buffer nor a clock gate"
        }
        incr buffers
        set net [$input getNet]
    }
}

set all {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    lassign [branch_of [$clock_pin getNet]] branch buffers
    set arrival [late_arrival [$inst getName]/CLK]
    lappend arrivals($branch) $arrival
    lappend all $arrival
    lappend registers [list [$inst getName] $branch $arrival [$clock_pin getNet]]
    if {![info exists depth($branch)] || $buffers > $depth($branch)} {
        set depth($branch) $buffers
    }
}
if {[llength $all] == 0} {
    fail "no register clock pin in $::env(DEF_FILE)"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ==========================================================================
# Report
# ==========================================================================
set all_mean [mean $all]
puts [format "registers: %d, clock arrival mean %.1f ps, %.1f to %.1f ps, spread %.1f ps" \
    [llength $all] $all_mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
puts ""
puts [format "%-44s %9s %8s %8s %8s %8s %8s %7s" Branch Registers "Gate CLK" Mean Earliest Latest "Over" Buffers]

set rows {}
foreach branch [array names arrivals] {
    set values $arrivals($branch)
    set gate_arrival ""
    if {$branch ne "ungated"} {
        set gate_arrival [format %.1f [late_arrival $branch/CLK]]
    }
    lappend rows [list $branch [llength $values] $gate_arrival [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $depth($branch)]
}
foreach row [lsort -real -decreasing -index 5 $rows] {
    lassign $row branch count gate_arrival branch_mean earliest latest buffers
    puts [format "%-44s %9d %8s %8.1f %8.1f %8.1f %+8.1f %7d" $branch $count $gate_arrival \
        $branch_mean $earliest $latest [expr {$latest - $all_mean}] $buffers]
}

# ==========================================================================
# Leaves at either end
# ==========================================================================
# Each leaf net's registers, split at the leaf driver: the arrival at its
# input, then the driver and the wire to the registers' clock pins.
foreach entry $registers {
    lassign $entry name branch arrival net
    dict lappend leaves [$net getName] $arrival
    dict set leaf_branch [$net getName] $branch
    dict set leaf_net [$net getName] $net
}
set rows {}
dict for {name values} $leaves {
    set net [dict get $leaf_net $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set inst  [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [llength $values] \
        [late_arrival [$inst getName]/$input] [mean $values] [tcl::mathfunc::max {*}$values] \
        [dict get $leaf_branch $name]]
}
set inputs [lmap row $rows {lindex $row 3}]
set stages [lmap row $rows {expr {[lindex $row 4] - [lindex $row 3]}}]
puts ""
puts [format "leaves: %d, input %.1f to %.1f ps, leaf stage to the registers' mean %.1f to %.1f ps" \
    [llength $rows] [tcl::mathfunc::min {*}$inputs] [tcl::mathfunc::max {*}$inputs] \
    [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages]]

set count [setting LEAVES 8]
set sorted [lsort -real -index 4 $rows]
puts ""
puts [format "%-36s %-22s %5s %8s %8s %8s %8s  %s" "Leaf driver" Cell Sinks Input Mean Latest "Over" Branch]
foreach row [concat [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted end-[expr {$count - 1}] end]] {
    lassign $row driver master sinks input leaf_mean latest branch
    puts [format "%-36s %-22s %5d %8.1f %8.1f %8.1f %+8.1f  %s" $driver $master $sinks $input $leaf_mean $latest \
        [expr {$leaf_mean - $all_mean}] $branch]
}
