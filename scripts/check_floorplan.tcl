# ==========================================================================
# check_floorplan.tcl
# Holds the layout and its settings to the floorplan
# ==========================================================================
# DEF_FILE=... STAGE=floorplan|place [SETTINGS=...] openroad -exit check_floorplan.tcl
# Prints one line for each check and exits 1 if any fails. The planned
# utilization is a target at the floorplan; after placement it is reported.

set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source $settings
if {![info exists ::env(SETTINGS)] && [info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

# ==========================================================================
# Targets of the floorplan
# ==========================================================================
set target_utilization  56.0
set target_tolerance    1.0
set target_aspect       1.5
set target_die_area     16228
set target_halo         2.0
set target_chains       8
set target_signal_top   7
set target_supply       {M8 M9}
set target_macro_supply [expr {[info exists ::env(MACRO_SUPPLY_LAYERS)] ? $::env(MACRO_SUPPLY_LAYERS) : {M5}}]
set target_edges        {west {in_* ref_*} east {out_*} south {clk rst_n scan_*}}

set failures 0
proc verdict {name ok text} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $text]
    if {!$ok} { incr failures }
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} { return -1 }
    return $number
}

# ==========================================================================
# Settings
# ==========================================================================
lassign [split $signal_layers -] signal_low signal_high
verdict signal_layers [expr {[layer_number $signal_low] >= 1 && [layer_number $signal_high] <= $target_signal_top &&
                             [layer_number $signal_low] <= [layer_number $signal_high]}] \
    "signals on $signal_layers, within M1-M$target_signal_top"
lassign [split $clock_layers -] clock_low clock_high
verdict clock_layers [expr {[layer_number $clock_low] >= 1 && [layer_number $clock_high] <= $target_signal_top}] \
    "clock on $clock_layers, within M1-M$target_signal_top"
verdict supply_layers [expr {[lsort $supply_layers] eq [lsort $target_supply]}] \
    "supply straps on [join $supply_layers { and }]"
verdict macro_halo [expr {abs($macro_halo - $target_halo) < 1e-6}] "halo $macro_halo um"
verdict chain_count [expr {$scan_chains == $target_chains}] "$scan_chains chains"
set edges_set [list west $pins_west east $pins_east south $pins_south]
verdict pin_edges [expr {$edges_set eq [list {*}$target_edges]}] "settings put [join $edges_set { }]"

# ==========================================================================
# Layout
# ==========================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}

# Area of the cells in a layout: standard cells with taps, and macros
proc cell_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# Core area less the macros and their halos, which may overlap each other
proc free_area {block halo} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round($halo * $dbu)}]
    set boxes {}
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
        set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
        set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
        set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
        lappend boxes [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set covered 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set covered [expr {$covered + double($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    expr {([$core dx] * double([$core dy]) - $covered) / $dbu / $dbu}
}

proc utilizations {block halo} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lassign [cell_areas $block] cells macros
    list [expr {100.0 * $cells / [free_area $block $halo]}] [expr {100.0 * ($cells + $macros) / $core_area}]
}

set stage $::env(STAGE)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# ==========================================================================
# Outline and utilization
# ==========================================================================
set width  [um [$core dx]]
set height [um [$core dy]]
verdict outline [expr {abs($width - $core_width) < 0.06 && abs($height - $core_height) < 0.28}] \
    [format "core %.3f x %.3f um, settings %.3f x %.3f" $width $height $core_width $core_height]
# The released block is wider than tall, the tall derivative taller than
# wide, each at most 1.5:1 and within the released die area
if {$outline_shape eq "tall"} {
    set die_ratio [expr {double([$die dy]) / [$die dx]}]
    set ratio_text "south to north"
} else {
    set die_ratio [expr {double([$die dx]) / [$die dy]}]
    set ratio_text "west to east"
}
verdict aspect [expr {$die_ratio >= 1.0 && $die_ratio <= $target_aspect}] \
    [format "die %.3f x %.3f um, %.3f:1 %s" [um [$die dx]] [um [$die dy]] $die_ratio $ratio_text]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
verdict die_area [expr {$die_area <= $target_die_area}] [format "die %.1f um2, at most %d" $die_area $target_die_area]
lassign [utilizations $block $target_halo] plan signoff
if {$stage eq "floorplan"} {
    verdict utilization [expr {abs($plan - $target_utilization) <= $target_tolerance}] \
        [format "%.1f%% by the plan (target %.1f), %.1f%% by sign-off's count" $plan $target_utilization $signoff]
} else {
    verdict utilization 1 [format "%.1f%% by the plan, %.1f%% by sign-off's count, placed" $plan $signoff]
}

# ==========================================================================
# Macros
# ==========================================================================
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc lane_of {inst} {
    set lane 0
    regexp {u_(?:fir|grad|tap_pair)\\?\[(\d+)\\?\]} [$inst getName] -> lane
    return $lane
}
proc of_master {macros name} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $name} { lappend found [list [lane_of $inst] $inst] }
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}
# The settings name the tap bank master first: four 64-bit banks, or two
# paired 128-bit ones. The project's checks read the same list.
set tap_master [lindex $macro_masters 0]
set tap_count  [dict get {fakeram_256x64 4 fakeram_256x128 2} $tap_master]
if {[info exists ::env(MACRO_MASTERS)]} {
    verdict macro_masters [expr {$::env(MACRO_MASTERS) eq $macro_masters}] \
        "settings name $macro_masters, the checks $::env(MACRO_MASTERS)"
}
set tap_banks [of_master $macros $tap_master]
set acc_banks [of_master $macros fakeregfile_128x64]
set overlap   [of_master $macros fakeram7_64x256]
verdict macro_count [expr {[llength $tap_banks] == $tap_count && [llength $acc_banks] == 4 && [llength $overlap] == 1}] \
    "[llength $tap_banks] tap banks of $tap_master, [llength $acc_banks] accumulator banks, [llength $overlap] overlap buffer"

set bad {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad "[$inst getName] [$inst getOrient]" }
}
verdict macro_orientation [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad {, }] : "all in R0, MY, MX or R180"}]

# Pins face east in MY and R180, west in R0 and MX
proc faces_east {inst} { expr {[$inst getOrient] in {MY R180}} }
set tolerance [expr {round(0.1 * $dbu)}]
set bad {}
# Paired banks may face out, toward channels on the west and east edges
foreach banks [list $tap_banks $acc_banks] edge {north south} {
    set face_out [expr {$edge eq "north" && $tap_banks_face eq "out"}]
    foreach {west east} $banks {
        if {$west eq "" || $east eq ""} continue
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        if {$face_out} {
            if {[$west_box xMax] > [$east_box xMin] || [faces_east $west] || ![faces_east $east]} {
                lappend bad "[$west getName] and [$east getName] do not face out"
            }
        } elseif {[$west_box xMax] > [$east_box xMin] || ![faces_east $west] || [faces_east $east]} {
            lappend bad "[$west getName] and [$east getName] do not face each other"
        }
        foreach inst [list $west $east] {
            set box [$inst getBBox]
            if {$edge eq "north" && [$core yMax] - [$box yMax] > $tolerance ||
                $edge eq "south" && [$box yMin] - [$core yMin] > $tolerance} {
                lappend bad "[$inst getName] off the $edge edge"
            }
        }
    }
}
foreach inst $overlap {
    set box [$inst getBBox]
    if {[$box xMin] - [$core xMin] > $tolerance || [$box yMin] - [$core yMin] > $tolerance || ![faces_east $inst]} {
        lappend bad "[$inst getName] not in the south-west corner facing east"
    }
}
verdict macro_places [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad {; }] : "tap banks north, accumulator banks south, pairs facing their channels, overlap buffer south-west facing east"}]

# Keep-outs: no standard cell within a halo of a macro
set halo [expr {round($target_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells in halos, first [lindex $intruders 0]" : "no cell within $target_halo um of a macro"}]

# ==========================================================================
# Pins
# ==========================================================================
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {edge patterns} $target_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    if {$side eq ""} { lappend misplaced "$name has no edge"; continue }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set at [switch $side {
            west  { expr {[$box xMin] == [$die xMin]} }
            east  { expr {[$box xMax] == [$die xMax]} }
            south { expr {[$box yMin] == [$die yMin]} }
        }]
        if {!$at} { lappend misplaced "$name off the $side edge" }
    }
    incr counted
}
verdict pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] {, }] : "$counted ports: in_* ref_* west, out_* east, clk rst_n scan_* south"}]

# Released pin places: layer, centre and size of every signal pin, within
# half a nanometre
set frozen_file [expr {[info exists ::env(FROZEN_PINS)] ? $::env(FROZEN_PINS) : $frozen_pins}]
if {$frozen_file eq ""} {
    verdict pin_places 1 "no released pin places in the settings"
} else {
    set channel [open $frozen_file]
    set frozen [dict create]
    foreach line [split [read $channel] \n] {
        if {[regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
                $line -> pin_name layer x y w h]} {
            dict set frozen $pin_name [list $layer $x $y $w $h]
        } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
            verdict pin_places 0 "unread line in $frozen_file: $line"
        }
    }
    close $channel
    set moved {}
    set matched 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![dict exists $frozen $name]} { lappend moved "$name has no released place"; continue }
        lassign [dict get $frozen $name] layer x y w h
        set pins [$bterm getBPins]
        set boxes [expr {[llength $pins] == 1 ? [[lindex $pins 0] getBoxes] : {}}]
        if {[llength $boxes] != 1} { lappend moved "$name has [llength $boxes] shapes"; continue }
        set box [lindex $boxes 0]
        set here [list [[$box getTechLayer] getName] \
            [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}] \
            [expr {[um [$box xMax]] - [um [$box xMin]]}] [expr {[um [$box yMax]] - [um [$box yMin]]}]]
        set same [expr {[lindex $here 0] eq $layer}]
        foreach have [lrange $here 1 end] want [list $x $y $w $h] {
            if {abs($have - $want) > 0.0005} { set same 0 }
        }
        if {$same} { incr matched } else { lappend moved "$name at [lmap value $here { if {[string is double $value]} { format %.3f $value } else { set value } }]" }
    }
    if {$matched != [dict size $frozen]} { lappend moved "[expr {[dict size $frozen] - $matched}] released pins not matched" }
    verdict pin_places [expr {![llength $moved]}] \
        [expr {[llength $moved] ? [join [lrange $moved 0 4] {, }] : "$matched pins at their released places ([file tail $frozen_file])"}]
}

# ==========================================================================
# Routing layers
# ==========================================================================
# Supply straps stand on M8 and M9, and on M5 only over a macro and its
# halo, where they join the macro's M4 supply pins to the mesh. Their ends
# may run a little past the macro's edge.
proc over_macro {wire macros margin} {
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$wire xMin] >= [$box xMin] - $margin && [$wire xMax] <= [$box xMax] + $margin &&
            [$wire yMin] >= [$box yMin] - $margin && [$wire yMax] <= [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}
set halo_dbu [expr {round($target_halo * [$block getDbUnitsPerMicron])}]

set bad {}
foreach net [$block getNets] {
    set type [$net getSigType]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$type in {POWER GROUND} && [$wire getWireShapeType] eq "STRIPE" && $layer ni $target_supply &&
                !($layer in $target_macro_supply && [over_macro $wire $macros $halo_dbu])} {
                lappend bad "[$net getName] strap on $layer"
            }
            if {$type ni {POWER GROUND} && [layer_number $layer] > $target_signal_top} {
                lappend bad "[$net getName] on $layer"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $type ni {POWER GROUND}} {
        foreach layer [lsort -unique [regexp -all -inline {M\d+} [$wire getText]]] {
            if {[layer_number $layer] > $target_signal_top} { lappend bad "[$net getName] on $layer" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [layer_number $layer] > $target_signal_top} {
                lappend bad "[$bterm getName] pin on $layer"
            }
        }
    }
}
verdict routing_layers [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join [lrange [lsort -unique $bad] 0 4] {, }] : "signals M1-M7, supply straps on M8 and M9, and on M5 over the macros only"}]

# ==========================================================================
# Scan chains
# ==========================================================================
if {$stage eq "place"} {
    # Searches from a net through buffers and inverters for the next scan
    # input or a scan output port
    proc next_scan_input {net} {
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue] && [dict size $seen] < 256} {
            set queue [lassign $queue net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                    }
                }
            }
        }
        return {}
    }

    set scan_flops 0
    set enable_faults 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        incr scan_flops
        set net [[$inst findITerm SE] getNet]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { set net NULL; break }
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} { incr enable_faults }
    }
    verdict scan_enable [expr {$enable_faults == 0 && $scan_flops > 0}] \
        "$scan_flops scan flip-flops, $enable_faults with SE off scan_en"

    set lengths {}
    set faults {}
    set visited [dict create]
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        set length 0
        set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
        set end ""
        while {$net ne "NULL"} {
            set step [next_scan_input $net]
            if {![llength $step]} break
            lassign $step kind item
            if {$kind eq "port"} { set end $item; break }
            if {[dict exists $visited [$item getName]]} { lappend faults "loop at [$item getName]"; break }
            dict set visited [$item getName] $chain
            incr length
            set net [[$item findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$chain\]"} { lappend faults "scan_in\[$chain\] does not reach scan_out\[$chain\]" }
        lappend lengths $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict scan_chains [expr {![llength $faults] && $spread <= 1 && [dict size $visited] == $scan_flops}] \
        "lengths [join $lengths { }], [dict size $visited] of $scan_flops flip-flops chained[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
}

# ==========================================================================
# Verdict
# ==========================================================================
if {$failures} {
    puts "check_floorplan: $failures checks failed on $::env(DEF_FILE)"
    exit 1
}
puts "check_floorplan: all checks passed on $::env(DEF_FILE)"
