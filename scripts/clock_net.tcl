# ==========================================================================
# clock_net.tcl
# Driver, loads, wires and slews of one clock net
# ==========================================================================
# The net is the one that feeds PIN. Slews and arrivals are late and rising,
# on sign-off's extraction of one corner in one mode. The path resistance
# and Elmore delay to each load come from the same SPEF, with coupling
# counted as grounded and the loads' Liberty pin caps added.
source [file join [file dirname [info script]] read_views.tcl]
set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set corner   [setting CORNER SS]
set pin_name $::env(PIN)

proc fail {text} {
    puts "FAIL clock_net: $text"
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
# Net and pins
# ==========================================================================
set load_iterm [$block findITerm $pin_name]
if {$load_iterm eq "NULL" || [$load_iterm getNet] eq "NULL"} {
    fail "no connected pin $pin_name in [file tail $def_file]"
}
set net [$load_iterm getNet]
if {[$net getSigType] ne "CLOCK"} {
    fail "net [$net getName] at $pin_name is not a clock net"
}
set driver ""
set loads  {}
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    } else {
        lappend loads $iterm
    }
}
if {$driver eq ""} {
    fail "net [$net getName] has no driver"
}

proc pin_of {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_cap {iterm} {
    set lib_pin [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $lib_pin] == 0} { return 0.0 }
    return [get_property [lindex $lib_pin 0] capacitance]
}

proc pin_timing {name} {
    set pin [get_pins $name]
    list [get_property $pin slew_max] [get_property $pin arrival_max_rise]
}

# ==========================================================================
# Wires by layer
# ==========================================================================
set wire [$net getWire]
if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
}
set lengths [dict create]
set vias    [dict create]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set last ""
while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
        $::odb::dbWireDecoder_PATH - \
        $::odb::dbWireDecoder_JUNCTION - \
        $::odb::dbWireDecoder_SHORT - \
        $::odb::dbWireDecoder_VWIRE {
            set last ""
        } \
        $::odb::dbWireDecoder_POINT - \
        $::odb::dbWireDecoder_POINT_EXT {
            set point [$decoder getPoint]
            set layer [[$decoder getLayer] getName]
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) \
                                   + abs([lindex $point 1] - [lindex $last 1])) / double($dbu)}]
                if {[dict exists $lengths $layer]} {
                    set length [expr {$length + [dict get $lengths $layer]}]
                }
                dict set lengths $layer $length
            }
            set last $point
        } \
        $::odb::dbWireDecoder_TECH_VIA {
            dict incr vias [[$decoder getTechVia] getName]
        } \
        $::odb::dbWireDecoder_VIA {
            dict incr vias [[$decoder getVia] getName]
        }
}
set total_length 0.0
foreach layer [dict keys $lengths] {
    set total_length [expr {$total_length + [dict get $lengths $layer]}]
}

# ==========================================================================
# Parasitics from the SPEF
# ==========================================================================
# The net's section and the names that it uses, read once
set channel [open $spef]
set net_index ""
set names [dict create]
set section {}
set in_section 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names $index $name
        if {[string map {\\ {}} $name] eq [string map {\\ {}} [$net getName]]} { set net_index $index }
        continue
    }
    if {!$in_section && $net_index ne "" && [regexp "^\\*D_NET \\*$net_index " $line]} {
        set in_section 1
    }
    if {$in_section} {
        lappend section $line
        if {[string match {\*END*} $line]} break
    }
}
close $channel
if {![llength $section]} {
    fail "no section for net [$net getName] in $spef"
}

proc node_name {node} {
    global names
    if {[regexp {^\*(\d+)(:.*)?$} $node -> index rest]} {
        if {[dict exists $names $index]} { return [string map {\\ {}} [dict get $names $index]]$rest }
    }
    return $node
}

set ground   0.0
set coupling 0.0
set part     ""
set node_cap [dict create]
set edges    [dict create]
foreach line $section {
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> part]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {$part eq "CAP" && [llength $fields] == 3} {
        set node [node_name [lindex $fields 1]]
        set value [expr {[lindex $fields 2] * 1000.0}]
        set ground [expr {$ground + $value}]
        dict set node_cap $node [expr {[dict exists $node_cap $node] ? [dict get $node_cap $node] + $value : $value}]
    } elseif {$part eq "CAP" && [llength $fields] == 4} {
        set node [node_name [lindex $fields 1]]
        set value [expr {[lindex $fields 3] * 1000.0}]
        set coupling [expr {$coupling + $value}]
        dict set node_cap $node [expr {[dict exists $node_cap $node] ? [dict get $node_cap $node] + $value : $value}]
    } elseif {$part eq "RES" && [llength $fields] == 4} {
        set a [node_name [lindex $fields 1]]
        set b [node_name [lindex $fields 2]]
        set r [lindex $fields 3]
        dict lappend edges $a [list $b $r]
        dict lappend edges $b [list $a $r]
    }
}

# SPEF names escape dots and brackets, and are compared without escapes
proc spef_pin {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]
}
foreach iterm $loads {
    set node [spef_pin $iterm]
    set cap [pin_cap $iterm]
    dict set node_cap $node [expr {[dict exists $node_cap $node] ? [dict get $node_cap $node] + $cap : $cap}]
}

# Tree from the driver: parent, edge resistance, then downstream caps
set root [spef_pin $driver]
if {![dict exists $edges $root]} {
    fail "driver node $root not in the SPEF section"
}
set order  [list $root]
set parent [dict create $root ""]
set edge_r [dict create $root 0.0]
for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    foreach edge [dict get $edges $node] {
        lassign $edge next r
        if {[dict exists $parent $next]} continue
        dict set parent $next $node
        dict set edge_r $next $r
        lappend order $next
    }
}
set below [dict create]
foreach node [lreverse $order] {
    set cap [expr {[dict exists $node_cap $node] ? [dict get $node_cap $node] : 0.0}]
    if {[dict exists $below $node]} { set cap [expr {$cap + [dict get $below $node]}] }
    dict set below $node $cap
    set up [dict get $parent $node]
    if {$up ne ""} {
        dict set below $up [expr {([dict exists $below $up] ? [dict get $below $up] : 0.0) + $cap}]
    }
}
proc path_rc {node} {
    global parent edge_r below
    set r 0.0
    set elmore 0.0
    while {[dict get $parent $node] ne ""} {
        set r [expr {$r + [dict get $edge_r $node]}]
        set elmore [expr {$elmore + [dict get $edge_r $node] * [dict get $below $node] * 1e-3}]
        set node [dict get $parent $node]
    }
    list $r $elmore
}

# ==========================================================================
# Report
# ==========================================================================
set pin_total 0.0
foreach iterm $loads { set pin_total [expr {$pin_total + [pin_cap $iterm]}] }
lassign [pin_timing [pin_of $driver]] driver_slew driver_arrival

puts [format "net %s, %s %s: driver %s (%s), %d loads" [$net getName] [file rootname [file tail $sdc_file]] \
    $corner [pin_of $driver] [[[$driver getInst] getMaster] getName] [llength $loads]]
puts [format "capacitance: pins %.2f fF, wire %.2f fF (ground %.2f, coupling %.2f), total %.2f fF" \
    $pin_total [expr {$ground + $coupling}] $ground $coupling [expr {$pin_total + $ground + $coupling}]]
set layer_text {}
foreach layer [lsort [dict keys $lengths]] {
    lappend layer_text [format "%s %.1f" $layer [dict get $lengths $layer]]
}
puts [format "wire: %.1f um (%s um)" $total_length [join $layer_text ", "]]
set via_text {}
foreach via [lsort [dict keys $vias]] {
    lappend via_text "[dict get $vias $via] $via"
}
puts "vias: [join $via_text {, }]"
puts [format "non-default rule: %s" [expr {[$net getNonDefaultRule] eq "NULL" ? "none" : [[$net getNonDefaultRule] getName]}]]
puts ""
puts [format "%-40s %-22s %8s %8s %9s %8s %8s %8s %8s" Pin Cell "Cap fF" "Slew ps" "Arrival" "Wire ps" "Path ohm" "Elmore" "Place um"]
puts [format "%-40s %-22s %8s %8.1f %9.1f %8s %8s %8s %8s" [pin_of $driver] [[[$driver getInst] getMaster] getName] \
    "" $driver_slew $driver_arrival "" "" "" [join [lmap v [[$driver getInst] getLocation] {expr {$v / $dbu}}] ,]]
set rows {}
foreach iterm $loads {
    lassign [pin_timing [pin_of $iterm]] slew arrival
    lassign [path_rc [spef_pin $iterm]] r elmore
    lappend rows [list [pin_of $iterm] [[[$iterm getInst] getMaster] getName] [pin_cap $iterm] $slew $arrival \
        [expr {$arrival - $driver_arrival}] $r $elmore \
        [join [lmap v [[$iterm getInst] getLocation] {expr {$v / $dbu}}] ,]]
}
foreach row [lsort -real -decreasing -index 3 $rows] {
    puts [format "%-40s %-22s %8.2f %8.1f %9.1f %8.1f %8.0f %8.1f %8s" {*}$row]
}
set worst [lindex [lsort -real -decreasing -index 3 $rows] 0]
verdict clock_net 1 [format "%s: slew %.1f ps, %.1f ps at the driver, %.1f ps added by the wire (Elmore %.1f ps over %.0f ohm)" \
    [lindex $worst 0] [lindex $worst 3] $driver_slew [expr {[lindex $worst 3] - $driver_slew}] [lindex $worst 7] [lindex $worst 6]]
