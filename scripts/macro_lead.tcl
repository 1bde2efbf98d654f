# ==========================================================================
# macro_lead.tcl
# Macro clock lead over the registers' mean arrival
# ==========================================================================
# On sign-off's SS extraction in mode func. The lead of a macro clock pin is
# the registers' mean clock arrival less the pin's own, both late and
# without derates. Every lead must
# lie within TOLERANCE (ps, default 8) of LEAD, which defaults to the flow's
# macro_clock_lead.
source [file join [file dirname [info script]] read_views.tcl]
set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set corner   SS

proc fail {text} {
    puts "FAIL macro_lead: $text"
    exit 1
}

# ==========================================================================
# Target
# ==========================================================================
set settings_file [file join [file dirname [info script]] .. flow settings.tcl]
set channel [open $settings_file]
set settings_text [read $channel]
close $channel
if {![regexp -line {^\s*set\s+macro_clock_lead\s+(\S+)} $settings_text -> lead]} {
    fail "no macro_clock_lead in flow/settings.tcl"
}
set lead      [setting LEAD $lead]
set tolerance [setting TOLERANCE 8.0]
foreach value [list $lead $tolerance] {
    if {![string is double -strict $value]} {
        fail "lead '$lead' or tolerance '$tolerance' is not a number"
    }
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

# The planned lead is a nominal figure, so the derates come off both sides.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# ==========================================================================
# Arrivals
# ==========================================================================
proc late_arrival {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "clock pin $name is unknown to the timer"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no rising clock arrival at $name"
    }
    return $arrival
}

set sum 0.0
set registers 0
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] == 1 && [get_property $pin is_clock]} {
                lappend macro_pins [get_full_name $pin]
            }
        }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set sum [expr {$sum + [late_arrival [$inst getName]/CLK]}]
        incr registers
    }
}
if {!$registers || ![llength $macro_pins]} {
    fail "$registers registers and [llength $macro_pins] macro clock pins in [file tail $def_file]"
}
set register_mean [expr {$sum / $registers}]

# ==========================================================================
# Leads
# ==========================================================================
puts [format "registers' mean clock arrival %.1f ps at SS over %d registers" $register_mean $registers]
set misses 0
set least  1e9
set most  -1e9
foreach name [lsort -dictionary $macro_pins] {
    set pin_lead [expr {$register_mean - [late_arrival $name]}]
    set least [expr {min($least, $pin_lead)}]
    set most  [expr {max($most, $pin_lead)}]
    set off   [expr {abs($pin_lead - $lead) > $tolerance}]
    incr misses $off
    puts [format "lead: %-48s %6.1f ps%s" $name $pin_lead [expr {$off ? "  off" : ""}]]
}
verdict macro_lead [expr {!$misses}] [format \
    "%d macro clock pins lead by %.1f to %.1f ps, aim %s +/- %s ps, %d off" \
    [llength $macro_pins] $least $most $lead $tolerance $misses]
