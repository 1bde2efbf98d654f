# ==========================================================================
# check_utilization.tcl
# Utilization at the start and on the final layout
# ==========================================================================
# The start figure is held to the target; the final one is reported by the
# specification's definition and by sign-off's count.
source [file join [file dirname [info script]] read_views.tcl]
set target    [setting TARGET 56.0]
set tolerance [setting TOLERANCE 1.0]
set halo      2.0

# Each layout goes into a database of its own, so that two can be read
proc read_layout {def_file} {
    global lef_files
    set db [odb::dbDatabase_create]
    foreach file $lef_files { odb::read_lef $db $file }
    set chip [odb::read_def [$db getTech] $def_file]
    if {$chip eq "NULL" || $chip eq ""} {
        verdict utilization 0 "$def_file does not read"
    }
    $chip getBlock
}

# Standard cells with taps, and macros
proc cell_areas {block} {
    set dbu    [$block getDbUnitsPerMicron]
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [area_um2 $master $dbu]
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
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set halo  [expr {round($halo * $dbu)}]
    set boxes {}
    set xs    [list [$core xMin] [$core xMax]]
    set ys    [list [$core yMin] [$core yMax]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0  [expr {max([$core xMin], [$box xMin] - $halo)}]
        set y0  [expr {max([$core yMin], [$box yMin] - $halo)}]
        set x1  [expr {min([$core xMax], [$box xMax] + $halo)}]
        set y1  [expr {min([$core yMax], [$box yMax] + $halo)}]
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

# Percent by the specification's definition and by sign-off's count
proc utilizations {block halo} {
    set dbu  [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lassign [cell_areas $block] cells macros
    set free [free_area $block $halo]
    if {$cells <= 0.0 || $free <= 0.0} {
        verdict utilization 0 "no cells or no free core area in [$block getName]"
    }
    list [expr {100.0 * $cells / $free}] [expr {100.0 * ($cells + $macros) / $core_area}] $cells $free
}

# ==========================================================================
# Start and final
# ==========================================================================
lassign [utilizations [read_layout $::env(START_DEF)] $halo] start start_signoff start_cells free
lassign [utilizations [read_layout $::env(DEF_FILE)] $halo] final final_signoff final_cells final_free

if {abs($free - $final_free) > 0.01} {
    verdict utilization 0 [format "the free core area moved from %.1f to %.1f um2 between the start and the final layout" $free $final_free]
}
verdict utilization [expr {abs($start - $target) <= $tolerance}] \
    [format "start %.1f%% (target %.1f +- %.1f), final %.1f%% by the specification's definition, %.1f%% by sign-off's count; cells %.0f then %.0f um2 over %.0f um2" \
        $start $target $tolerance $final $final_signoff $start_cells $final_cells $free]
