# ==========================================================================
# eco_connect.tcl
# Patch wired onto spare cells, changed nets routed
# ==========================================================================
set flow_dir [file dirname [info script]]
set corners {SS FF}
source [file join $flow_dir setup.tcl]
source [file join $flow_dir checks.tcl]

set in_dir   $::env(IN_DIR)
set out_dir  $::env(OUT_DIR)
set patch_dir $::env(PATCH_DIR)
file mkdir $out_dir/reports

source $patch_dir/patch.tcl
read_db $in_dir/dorado.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Patch ports and nets
# ==========================================================================
# A port that the mapped patch joins straight to another stands for it
proc eco_resolve {port} {
    global eco_alias
    while {[info exists eco_alias($port)]} { set port $eco_alias($port) }
    return $port
}
foreach {target source} $eco_aliases { set eco_alias($target) $source }

proc eco_center {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Where a base net is driven
proc eco_net_anchor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [eco_center [$iterm getInst]]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        global dbu
        return [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
    }
    return {}
}

set spares {}
set channel [open $patch_dir/../spares/spares.tsv]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] name master x y free
    if {$free} { lappend spares [list $name $master $x $y] }
}
close $channel

# Nearest free spare of a master to the mean of the anchors
proc eco_take_spare {master anchors} {
    global spares
    if {![llength $anchors]} { error "eco_connect: no anchor for a $master" }
    set sx 0.0
    set sy 0.0
    foreach point $anchors {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set tx [expr {$sx / [llength $anchors]}]
    set ty [expr {$sy / [llength $anchors]}]
    set best -1
    set best_distance 1e30
    set index 0
    foreach spare $spares {
        lassign $spare name spare_master x y
        if {[string match $master $spare_master]} {
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} { error "eco_connect: no free spare of $master" }
    set spare [lindex $spares $best]
    set spares [lreplace $spares $best $best]
    list [lindex $spare 0] [format %.1f $best_distance] [format "%.1f %.1f" $tx $ty]
}

foreach {port net_name} $eco_inputs {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "eco_connect: base net $net_name not found" }
    set port_net($port) $net
}

# Base nets in a patch port's fan-in cone, for a new register whose next
# state comes from patch gates alone
proc eco_cone_anchors {port} {
    global eco_gates port_net
    set anchors {}
    set seen {}
    set todo [list [eco_resolve $port]]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {$current in $seen} continue
        lappend seen $current
        if {[info exists port_net($current)]} {
            lappend anchors {*}[eco_net_anchor $port_net($current)]
            continue
        }
        foreach gate $eco_gates {
            set pins [lindex $gate 2]
            if {[dict exists $pins Y] && [eco_resolve [dict get $pins Y]] eq $current} {
                dict for {pin input} $pins {
                    if {$pin ne "Y"} { lappend todo [eco_resolve $input] }
                }
            }
        }
    }
    return $anchors
}

# ==========================================================================
# Spare flops for new registers
# ==========================================================================
# The flop keeps its clock on the ungated tree and its scan pins as they
# are; its state is read from QN, as the synthesized register's is.
set register_master SDFH*
set used {}
foreach {port key} $eco_states {
    foreach entry $eco_registers {
        lassign $entry entry_key next base_instance
        if {$entry_key eq $key} { set register_next($port) $next }
    }
    set anchors {}
    set source [eco_resolve $register_next($port)]
    if {[info exists port_net($source)]} { set anchors [eco_net_anchor $port_net($source)] }
    foreach rewire $eco_rewires {
        if {[eco_resolve [lindex $rewire 0]] ne $port} continue
        foreach pin [lindex $rewire 1] {
            lappend anchors [eco_center [$block findInst [lindex $pin 0]]]
        }
    }
    if {![llength $anchors]} { set anchors [eco_cone_anchors $register_next($port)] }
    lassign [eco_take_spare $register_master $anchors] spare distance target
    set inst [$block findInst $spare]
    set spare_of($port) $inst
    lappend used [list $spare [[$inst getMaster] getName] $key $distance $target]
}

# ==========================================================================
# Spare gates
# ==========================================================================
set pending $eco_gates
while {[llength $pending]} {
    set left {}
    foreach gate $pending {
        lassign $gate name master pins
        set anchors {}
        foreach {pin port} $pins {
            set port [eco_resolve $port]
            if {[info exists port_net($port)]} {
                lappend anchors {*}[eco_net_anchor $port_net($port)]
            } elseif {[info exists spare_of($port)]} {
                lappend anchors [eco_center $spare_of($port)]
            } elseif {[info exists gate_at($port)]} {
                lappend anchors $gate_at($port)
            }
            foreach entry $eco_registers {
                lassign $entry key next base_instance
                if {$next eq $port && $base_instance ne ""} {
                    lappend anchors [eco_center [$block findInst $base_instance]]
                }
            }
            foreach {state next} [array get register_next] {
                if {[eco_resolve $next] eq $port} { lappend anchors [eco_center $spare_of($state)] }
            }
        }
        if {![llength $anchors]} {
            lappend left $gate
            continue
        }
        lassign [eco_take_spare $master $anchors] spare distance target
        set inst [$block findInst $spare]
        set spare_of($name) $inst
        foreach {pin port} $pins {
            if {[[$inst findITerm $pin] isOutputSignal]} { set gate_at([eco_resolve $port]) [eco_center $inst] }
        }
        lappend used [list $spare $master $name $distance $target]
    }
    if {[llength $left] == [llength $pending]} { error "eco_connect: gates without any anchor: $left" }
    set pending $left
}

# ==========================================================================
# Connections
# ==========================================================================
# Incremental routing starts ahead of the edits, so that it sees which nets
# they touch.
global_route -start_incremental

set touched {}
proc eco_touch {net} {
    global touched
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} { lappend touched $net }
}

proc eco_net {port} {
    global port_net block
    set port [eco_resolve $port]
    if {![info exists port_net($port)]} {
        set name "eco_[string map {. _ [ _ ] _ $ _} $port]"
        set port_net($port) [odb::dbNet_create $block $name]
    }
    return $port_net($port)
}

# A spare's pins are held by dont_touch in the base; it is lifted for the
# edit and set again.
proc eco_connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_connect: [$inst getName] has no pin $pin" }
    set hold [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        eco_touch $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    eco_touch $net
    $inst setDoNotTouch $hold
}

# New registers: QN gives the state, D takes the next state
foreach port [array names spare_of state*] {
    set inst $spare_of($port)
    set qn [[$inst findITerm QN] getNet]
    if {$qn ne "NULL"} {
        set port_net($port) $qn
    } else {
        eco_connect_pin $inst QN [eco_net $port]
    }
    eco_connect_pin $inst D [eco_net $register_next($port)]
}

foreach gate $eco_gates {
    lassign $gate name master pins
    foreach {pin port} $pins {
        eco_connect_pin $spare_of($name) $pin [eco_net $port]
    }
}

# Changed registers take their new next state
foreach entry $eco_registers {
    lassign $entry key next base_instance
    if {$next eq "-" || $base_instance eq ""} continue
    eco_connect_pin [$block findInst $base_instance] D [eco_net $next]
}

# Rewired loads
foreach rewire $eco_rewires {
    lassign $rewire port pins
    foreach pin $pins {
        eco_connect_pin [$block findInst [lindex $pin 0]] [lindex $pin 1] [eco_net $port]
    }
}

# Tied pins take the nearest tie cell of their value. A free spare TIEHI
# gets a net of its own, and a tie cell that drives a net already gets one
# more load on it.
set tie_count 0
foreach tie $eco_ties {
    lassign $tie inst_name pin value
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco_connect: tied cell $inst_name not found" }
    lassign [eco_center $inst] tx ty
    set tie_master [expr {$value ? "TIEHI*" : "TIELO*"}]
    set best NULL
    set best_distance 1e30
    foreach candidate [$block getInsts] {
        if {![string match $tie_master [[$candidate getMaster] getName]]} continue
        lassign [eco_center $candidate] x y
        set distance [expr {abs($x - $tx) + abs($y - $ty)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco_connect: no $tie_master cell for $inst_name/$pin" }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_tie$tie_count"]
        eco_connect_pin $best [[$output getMTerm] getName] $net
    }
    eco_connect_pin $inst $pin $net
    if {[string match spare_* [$best getName]]} {
        lappend used [list [$best getName] [[$best getMaster] getName] $inst_name/$pin \
            [format %.1f $best_distance] [format "%.1f %.1f" $tx $ty]]
    }
    puts [format "eco_connect: %s/%s tied to %d by %s on %s, %.1f um away" \
        $inst_name $pin $value [$best getName] [$net getName] $best_distance]
    incr tie_count
}

# ==========================================================================
# Routing of the touched nets
# ==========================================================================
set channel [open $out_dir/reports/rerouted.txt w]
foreach net $touched {
    puts $channel [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $channel

global_route -end_incremental
detailed_route -output_drc $out_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# ==========================================================================
# Checks and reports
# ==========================================================================
detailed_route -check_only -output_drc $out_dir/reports/route_drc.rpt
check_routed $out_dir/reports/route_drc.rpt
check_legal $out_dir/reports/placement_faults.txt

set channel [open $out_dir/reports/spares_used.txt w]
puts $channel "# spare\tmaster\trole\tdistance_um\tanchor_um\tplace_um"
foreach entry $used {
    lassign $entry spare master role distance target
    puts $channel [join [list $spare $master $role $distance $target [eco_center [$block findInst $spare]]] \t]
}
close $channel
puts "eco_connect: [llength $used] spares used, $tie_count pins tied, [llength $touched] nets rerouted"

write_db      $out_dir/dorado.odb
write_def     $out_dir/dorado.def
write_verilog $out_dir/dorado.v
