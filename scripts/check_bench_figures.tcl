# ==========================================================================
# check_bench_figures.tcl
# Throughput and latency of the workload from sign-off's report
# ==========================================================================
# Each figure is held by its worst value over the bench runs where the
# report gives one.
source [file join [file dirname [info script]] read_views.tcl]
package require json

set cycles_limit  [setting CYCLES_LIMIT 16]
set latency_limit [setting LATENCY_LIMIT 28]
set report        $::env(REPORT)

proc fail {text} {
    puts "FAIL bench_figures: $text"
    exit 1
}

if {![file readable $report]} {
    fail "no report at $report"
}
set channel [open $report]
if {[catch {json::json2dict [read $channel]} content]} {
    fail "$report does not parse: $content"
}
close $channel

if {![dict exists $content figures]} {
    fail "$report has no figures"
}
if {![dict exists $content checks bench status]} {
    fail "$report holds no bench run"
}
set bench_status [dict get $content checks bench status]
if {$bench_status ne "pass"} {
    fail "the bench runs of $report ended $bench_status"
}

# Named figure, or its worst value over the runs if that is larger
proc figure {figures name} {
    if {![dict exists $figures bench_$name]} {
        fail "figure bench_$name missing from the report"
    }
    set value [dict get $figures bench_$name]
    if {![string is double -strict $value]} {
        fail "figure bench_$name is '$value'"
    }
    if {[dict exists $figures bench_max_$name]} {
        set value [expr {max($value, [dict get $figures bench_max_$name])}]
    }
    return $value
}

set figures [dict get $content figures]
set cycles  [figure $figures cycles_per_vector]
set latency [figure $figures latency_cycles]

set ok [expr {$cycles <= $cycles_limit && $latency <= $latency_limit}]
puts [format "%s bench_figures: %g cycles per vector (at most %g), latency %g cycles (at most %g), from %s" \
    [expr {$ok ? "pass" : "FAIL"}] $cycles $cycles_limit $latency $latency_limit $report]
exit [expr {!$ok}]
