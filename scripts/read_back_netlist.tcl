# ==========================================================================
# read_back_netlist.tcl
# Hand-off netlist, SPEF and SDC timed against sign-off
# ==========================================================================
source [file join [file dirname [info script]] read_views.tcl]
package require json

set views_dir      $::env(VIEWS_DIR)
set report         $::env(REPORT)
set max_difference [setting MAX_DIFFERENCE 10.0]
set reference_pin  $::env(REFERENCE_PIN)
set reference_file $::env(REFERENCE_FILE)
set netlist        $views_dir/dorado.v
set spef           [setting SPEF_FILE $views_dir/dorado.spef]
set sdc            [setting SDC_FILE $views_dir/dorado_func.sdc]

proc fail {text} {
    puts "FAIL views_netlist: $text"
    exit 1
}

# ==========================================================================
# Sign-off's figure
# ==========================================================================
if {![file readable $report]} {
    fail "no sign-off report at $report"
}
set channel [open $report]
if {[catch {json::json2dict [read $channel]} content]} {
    fail "$report does not parse: $content"
}
close $channel
if {![dict exists $content figures setup_slack_func_SS_ns]} {
    fail "$report gives no setup_slack_func_SS_ns"
}
set signoff_setup [expr {1000.0 * [dict get $content figures setup_slack_func_SS_ns]}]

# ==========================================================================
# Views
# ==========================================================================
foreach file [list $netlist $spef $sdc] {
    if {![file readable $file]} {
        fail "no $file"
    }
}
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

if {[catch {read_verilog $netlist; link_design dorado} message]} {
    fail "[file tail $netlist] does not link: $message"
}
set block [ord::get_db_block]

# The SPEF's own divider is set while it reads, because the flat instance
# names hold dots.
set channel [open $spef]
set divider ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
if {$divider eq ""} {
    fail "[file tail $spef] has no *DIVIDER line"
}
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
    fail "[file tail $spef] does not read: $message"
}
sta::set_path_divider /

if {[catch {read_sdc $sdc} message]} {
    fail "[file tail $sdc] does not read: $message"
}

# ==========================================================================
# Annotation
# ==========================================================================
# Drivers of nets without loads (unused macro outputs, unused carries) get
# no parasitics and are let go.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "the annotation report of [file tail $spef] does not parse"
}
set section ""
set loaded  {}
set unloaded 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section full; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {$section ne "full" || ![regexp {^ (\S+)$} $line -> driver]} continue
    if {[regexp {^(.+)/([^/]+)$} $driver -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        if {$iterm eq "NULL"} {
            fail "unannotated driver $driver is not in [file tail $netlist]"
        }
        set net [$iterm getNet]
    } else {
        set bterm [$block findBTerm $driver]
        if {$bterm eq "NULL"} {
            fail "unannotated driver $driver is not in [file tail $netlist]"
        }
        set net [$bterm getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded $driver
    } else {
        incr unloaded
    }
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets without parasitics in [file tail $spef], first [lindex $loaded 0]"
}
if {$partial > 0} {
    fail "$partial nets partly annotated in [file tail $spef]"
}
puts "annotation: every loaded net of [file tail $netlist] read from [file tail $spef], $unloaded drivers without loads unannotated"

# ==========================================================================
# Slack
# ==========================================================================
set setup [worst_slack -max]
set hold  [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail "no timed path in [file tail $netlist] under [file tail $sdc] (setup '$setup', hold '$hold')"
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# Sign-off's reference register for the port comparison
set reference [get_pins -quiet $reference_pin]
if {[llength $reference] != 1} {
    fail "sign-off's reference register $reference_pin is not in [file tail $netlist]"
}
set late  [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at $reference_pin"
}
set channel [open $reference_file w]
puts $channel [list $reference_pin $late $early]
close $channel
puts [format "reference register %s: late clock arrival %.1f ps, early %.1f ps" $reference_pin $late $early]

set difference [expr {$setup - $signoff_setup}]
set ok [expr {abs($difference) <= $max_difference}]
verdict views_netlist $ok [format \
    "func SS worst setup %.1f ps, hold %.1f ps; sign-off's setup %.1f ps, %+.1f ps apart (at most %g); %s, %s, %s" \
    $setup $hold $signoff_setup $difference $max_difference \
    [file tail $netlist] [file tail $spef] [file tail $sdc]]
