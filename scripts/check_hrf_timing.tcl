# ==========================================================================
# check_hrf_timing.tcl
# Register file's setup slack per read port and placed box
# ==========================================================================
# With sign-off's extracted parasitics the figures are those of the
# signed-off database. Without them the wires are estimated from the
# placement, and the result line says so.
source flow/settings.tcl
source [file join [file dirname [info script]] read_views.tcl]
set min_slack [setting MIN_SLACK 0.0]
set def_file  $::env(DEF_FILE)

proc fail {text} {
    puts "FAIL hrf_timing: $text"
    exit 1
}

# ==========================================================================
# Parasitics source
# ==========================================================================
# Sign-off names each extraction by its corner; the slow one is wanted.
set spef ""
if {[info exists ::env(SPEF_DIR)] && [file isdirectory $::env(SPEF_DIR)]} {
    set found {}
    foreach file [glob -nocomplain -directory $::env(SPEF_DIR) *.spef] {
        if {[regexp -nocase {(^|[^a-z])(ss|slow)([^a-z]|$)} [file rootname [file tail $file]]]} {
            lappend found $file
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] slow-corner extractions in $::env(SPEF_DIR), one expected"
    }
    set spef [lindex $found 0]
}

# ==========================================================================
# Views
# ==========================================================================
foreach file $lef_files { read_lef $file }
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The SPEF's own hierarchy divider is set while it reads, because the flat
# instance names hold dots.
if {$spef ne ""} {
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    set source "sign-off's extraction [file tail $spef]"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set source "wires estimated from the placement, no sign-off extraction yet"
}

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Drivers of nets without loads (unused macro outputs, unused carries) get
# no parasitics and are let go; any other unannotated driver fails the run.
set partial {}
if {$spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
        fail "the annotation report of [file tail $spef] does not parse"
    }
    set section ""
    set loaded  {}
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated} $line]} { set section full; continue }
        if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
        if {$section eq "full" && [regexp {^ (\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
            if {$iterm eq "NULL"} {
                fail "unannotated driver $inst_name/$pin_name is not in [file tail $def_file]"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend loaded $inst_name/$pin_name
            }
        }
        if {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
            lappend partial $driver
        }
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] loaded nets without parasitics from [file tail $spef], first [lindex $loaded 0]"
    }
}

# ==========================================================================
# Read ports
# ==========================================================================
# A port's worst slack is over the paths into its 16 registers (the window
# select) and out of them (the read bus to the lanes).
set ports {}
foreach kind {fir grad} {
    for {set s 0} {$s < 4} {incr s} {
        set into INF
        set from INF
        set count 0
        foreach cell [get_cells -quiet u_hrf.${kind}_read_q*] {
            if {[string first "u_hrf.${kind}_read_q\[$s\]" [get_full_name $cell]] != 0} continue
            incr count
            foreach pin [get_pins -of_objects $cell] {
                set name [get_property $pin lib_pin_name]
                set slack [get_property $pin slack_max]
                if {$slack eq "" || $slack eq "INF"} continue
                if {$name eq "D"} { set into [expr {$into eq "INF" ? $slack : min($into, $slack)}] }
                if {$name eq "QN"} { set from [expr {$from eq "INF" ? $slack : min($from, $slack)}] }
            }
        }
        if {$count != 16} {
            fail "read port $kind$s has $count registers in [file tail $def_file], 16 expected"
        }
        if {$into eq "INF" || $from eq "INF"} {
            fail "read port $kind$s has no timed path [expr {$into eq "INF" ? "into" : "out of"}] its registers"
        }
        set worst [expr {min($into, $from)}]
        dict set ports $kind$s [list $worst $into $from]
        puts [format "read port %-5s worst %7.1f ps, into the registers %7.1f, out of them %7.1f" $kind$s $worst $into $from]
    }
}

# ==========================================================================
# Placed box
# ==========================================================================
# The flat netlist names only the registers and clock gates of u_hrf. The
# box is given for the registers, and again with the logic that feeds them
# up to the next register.
proc box_of {insts} {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    list $x0 $y0 $x1 $y1
}

proc format_box {box dbu} {
    lassign $box x0 y0 x1 y1
    format "(%.1f, %.1f) to (%.1f, %.1f) um, %.1f x %.1f" \
        [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
        [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}]
}

set registers {}
foreach inst [$block getInsts] {
    if {![string match u_hrf.* [$inst getName]]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lappend registers $inst
}
if {![llength $registers]} {
    fail "no instance of u_hrf in [file tail $def_file]"
}

set logic  [dict create]
set queue  {}
foreach inst $registers {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} { lappend queue $net }
}
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $logic [$inst getName]]} continue
        dict set logic [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}
set register_box [box_of $registers]
set module_box   [box_of [concat $registers [dict values $logic]]]
puts "registers of u_hrf: [llength $registers], [format_box $register_box $dbu]"
puts "with [dict size $logic] cells of input logic: [format_box $module_box $dbu]"

# ==========================================================================
# Verdict
# ==========================================================================
set worst INF
set figures {}
dict for {port values} $ports {
    set slack [lindex $values 0]
    set worst [expr {$worst eq "INF" ? $slack : min($worst, $slack)}]
    lappend figures [format "%s %.0f" $port $slack]
}
set ok [expr {$worst >= $min_slack}]
if {[llength $partial]} {
    append source ", [llength $partial] nets partly annotated ([join $partial {, }])"
}
puts [format "%s hrf_timing: worst setup slack by read port (ps, at least %g) %s; registers %s, with input logic %s; SS, %s, %s" \
    [expr {$ok ? "pass" : "FAIL"}] $min_slack [join $figures {, }] \
    [format_box $register_box $dbu] [format_box $module_box $dbu] $source [file tail [file dirname $def_file]]/[file tail $def_file]]
exit [expr {!$ok}]
