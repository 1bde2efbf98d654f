# ==========================================================================
# check_gating.tcl
# Enable setup and hold at every clock gate
# ==========================================================================
# One corner and one mode a session, on sign-off's extraction, with the
# mode's own uncertainty. Every clock gate's enable pin must be timed and
# meet both checks by MIN_SLACK (ps, default 0).
source [file join [file dirname [info script]] read_views.tcl]
set def_file  $::env(DEF_FILE)
set sdc_file  $::env(SDC_FILE)
set corner    $::env(CORNER)
set mode      [file rootname [file tail $sdc_file]]
set min_slack [setting MIN_SLACK 0.0]

proc fail {text} {
    puts "FAIL gating: $text"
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
# Enable pins
# ==========================================================================
set gates 0
set worst_setup  1e9
set worst_hold   1e9
set setup_gate   ""
set hold_gate    ""
set misses       {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set name [$inst getName]/ENA
    set pin  [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "$mode $corner: enable pin $name is unknown to the timer"
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    foreach value [list $setup $hold] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "$mode $corner: enable pin $name is not timed (slack '$value')"
        }
    }
    if {$setup < $worst_setup} { set worst_setup $setup; set setup_gate [$inst getName] }
    if {$hold < $worst_hold}   { set worst_hold $hold;   set hold_gate  [$inst getName] }
    if {$setup < $min_slack || $hold < $min_slack} {
        lappend misses [format "%s (setup %.1f, hold %.1f)" [$inst getName] $setup $hold]
    }
}
if {!$gates} {
    fail "$mode $corner: no clock gate in [file tail $def_file]"
}

set text [format "%s %s: %d gates, worst enable setup %+.1f ps (%s), worst enable hold %+.1f ps (%s), least allowed %.1f ps" \
    $mode $corner $gates $worst_setup $setup_gate $worst_hold $hold_gate $min_slack]
if {[llength $misses]} {
    fail "$text; [llength $misses] short: [join [lrange $misses 0 4] {, }]"
}
puts "pass gating: $text"
