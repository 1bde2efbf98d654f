# ==========================================================================
# compare_handoff_sdc.tcl
# Port slacks under the hand-off SDC against sign-off's
# ==========================================================================
source [file join [file dirname [info script]] read_views.tcl]

set views_dir      $::env(VIEWS_DIR)
set corner         $::env(VIEW_CORNER)
set timing_dir     $::env(SIGNOFF_TIMING)
set sdc            $::env(SDC_FILE)
set max_difference [setting MAX_DIFFERENCE 3.0]
set netlist        $views_dir/dorado.v
set spef           [setting SPEF_FILE $views_dir/dorado.spef]

proc fail {text} {
    puts "FAIL handoff_sdc: $text"
    exit 1
}

# Interface group of a port, or "" for the clock
proc port_group {port} {
    foreach {group patterns} {
        in_*      {in_valid in_chan* in_data* in_pkt}
        ref_*     {ref_valid ref_data*}
        out_ready {out_ready}
        rst_n     {rst_n}
        scan_*    {scan_en scan_in* scan_out*}
        in_ready  {in_ready}
        ref_ready {ref_ready}
        out_*     {out_valid out_chan* out_data* out_pkt}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { return $group }
        }
    }
    return ""
}

foreach file [list $netlist $spef $sdc $timing_dir/sta.tsv] {
    if {![file readable $file]} {
        fail "no $file"
    }
}

# ==========================================================================
# Sign-off's port paths
# ==========================================================================
# Each row is the worst path into one endpoint; the port rows are those that
# start at an input or end at an output.
set signoff_reference ""
set rows {}
set channel [open $timing_dir/sta.tsv]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
        lassign [lrange $fields 2 3] signoff_reference signoff_arrival
        continue
    }
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ni {max min}} continue
    lassign $fields - side kind - slack end start
    if {$kind ni {setup hold {output setup} {output hold}}} continue
    if {[string first / $start] < 0} {
        set port $start
    } elseif {[string first / $end] < 0} {
        set port $end
    } else {
        continue
    }
    if {[port_group $port] eq ""} continue
    lappend rows [list $side $start $end [expr {1000.0 * $slack}] $port]
}
close $channel
if {$signoff_reference eq "" || ![llength $rows]} {
    fail "[file tail $timing_dir]/sta.tsv gives no reference register or no port path"
}
set signoff_arrival [expr {1000.0 * $signoff_arrival}]

# ==========================================================================
# Block timed with the hand-off views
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
if {[catch {read_verilog $netlist; link_design dorado} message]} {
    fail "[file tail $netlist] does not link: $message"
}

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

# The timing graph is built before any pin is asked for its arrival.
report_worst_slack -max
report_worst_slack -min

# ==========================================================================
# Reference register
# ==========================================================================
set channel [open $sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]
close $channel
if {[llength $references] > 1} {
    fail "[file tail $sdc] names [llength $references] port-budget reference pins, one expected"
}

# An SDC without a reference pin counts the budgets from the ideal edge,
# and the comparison below shows by how much.
if {![llength $references]} {
    puts [format "reference: hand-off SDC names none, sign-off %s at %.2f ps" $signoff_reference $signoff_arrival]
} else {
    regexp {\{([^\}]*)\}} [lindex $references 0] -> reference
    set pin [get_pins -quiet $reference]
    if {[llength $pin] != 1} {
        fail "reference pin $reference is not in [file tail $netlist]"
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at $reference"
    }
    set arrival [expr {($late + $early) / 2}]
    puts [format "reference: hand-off %s at %.2f ps, sign-off %s at %.2f ps, %+.2f ps apart" \
        $reference $arrival $signoff_reference $signoff_arrival [expr {$arrival - $signoff_arrival}]]
}

# ==========================================================================
# Comparison
# ==========================================================================
# Each of sign-off's port paths is timed again between the same two pins,
# and each group's worst slack of a kind is compared.
set worst {}
set lost  {}
foreach row $rows {
    lassign $row side start end signoff_slack port
    set group [port_group $port]
    set kind  [expr {$side eq "max" ? "setup" : "hold"}]
    if {$port eq $start} {
        set ends [list -from [get_ports $start] -to [get_pins $end]]
    } else {
        set ends [list -through [get_pins $start] -to [get_ports $end]]
    }
    set path [lindex [find_timing_paths -path_delay $side {*}$ends] 0]
    if {$path eq ""} {
        lappend lost "$start to $end"
        continue
    }
    set slack [get_property $path slack]
    set key [list $group $kind]
    if {![dict exists $worst $key]} {
        dict set worst $key [list $signoff_slack $slack 0.0 0]
    }
    lassign [dict get $worst $key] worst_signoff worst_handoff widest count
    dict set worst $key [list [expr {min($worst_signoff, $signoff_slack)}] [expr {min($worst_handoff, $slack)}] \
        [expr {max($widest, abs($slack - $signoff_slack))}] [incr count]]
}
if {[llength $lost]} {
    fail "[llength $lost] of sign-off's port paths are not timed under [file tail $sdc], first [lindex $lost 0]"
}

puts [format "%-10s %-6s %6s %10s %10s %8s %10s" group check paths sign-off hand-off apart "widest"]
set misses  {}
set figures {}
foreach key [lsort [dict keys $worst]] {
    lassign $key group kind
    lassign [dict get $worst $key] worst_signoff worst_handoff widest count
    set difference [expr {$worst_handoff - $worst_signoff}]
    puts [format "%-10s %-6s %6d %10.1f %10.1f %+8.1f %10.1f" $group $kind $count $worst_signoff $worst_handoff \
        $difference $widest]
    if {abs($difference) > $max_difference} {
        lappend misses [format "%s %s %.1f ps against %.1f ps" $group $kind $worst_handoff $worst_signoff]
    }
    lappend figures [format "%s %s %+.1f" $group $kind $difference]
}

# ==========================================================================
# Verdict
# ==========================================================================
# The hand-off SPEF comes from the layout tool's extraction and sign-off
# extracts its own, so a group may read a little apart. A different clock
# arrival behind the budgets moves every group of a side by the same amount.
if {[llength $misses]} {
    fail "[join $misses {; }] (at most $max_difference ps apart)"
}
verdict handoff_sdc 1 [format "%s, %s: worst port slack of every group within %g ps of sign-off's (%s)" \
    $corner [file tail $sdc] $max_difference [join $figures {, }]]
