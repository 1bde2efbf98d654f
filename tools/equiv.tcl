# ==========================================================================
# equiv.tcl
# eqcheck of a layout netlist against its reference in mode func
# ==========================================================================
# tclsh tools/equiv.tcl NETLIST STAGES_DIR OUT_DIR [FILE_LIST]
#
# The scan chains hang on scan_en, held at 0 here; their outputs are taken
# off the reference and off a copy of the netlist, since the RTL ties them
# low. eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real folder with the inputs one folder below.

lassign $argv netlist stages_dir out_dir file_list
if {$file_list eq ""} { set file_list rtl/files.f }

# EQUIV_MODE=reset compares both designs from the end of a 4-edge reset, for
# a mutant whose difference may show before reset
set mode    [expr {[info exists env(EQUIV_MODE)] ? $env(EQUIV_MODE) : "replace"}]
set threads [expr {[info exists env(EQUIV_THREADS)] ? $env(EQUIV_THREADS) : 8}]
set budget  [expr {[info exists env(EQUIV_BUDGET_S)] ? $env(EQUIV_BUDGET_S) : 1800}]
if {$mode ni {replace reset}} {
    puts stderr "equiv: EQUIV_MODE must be replace or reset, not $mode"
    exit 4
}
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out_dir/in
set work [exec realpath $out_dir]

# Libraries: both flavours at the slow corner, then the macros as boxes
set libs {}
foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        lappend libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
set macro_libs {}
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
if {[info exists ::env(MACRO_MASTERS)]} { set macros $::env(MACRO_MASTERS) }
foreach macro $macros {
    lappend macro_libs $lib_dir/$macro.lib
}

# RTL sources
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line ne "" && ![string match {[-+]*} $line]} { lappend sources [file normalize $line] }
}
close $channel

# Reference without the scan outputs
set lib_words {}
foreach lib [concat $libs $macro_libs] { lappend lib_words --lib $lib }
exec gatesyn ref --top dorado {*}$lib_words --remove-port scan_out \
    --findings $work/in/ref.findings -o $work/in/ref.v {*}$sources >@ stdout 2>@ stderr

# Netlist copy without the scan outputs: the port becomes a plain wire
set channel [open $netlist]
set text [read $channel]
close $channel
regsub {,\s*scan_out\s*\)\s*;} $text {);} text
regsub -line {^(\s*)output\s+\[7:0\]\s+scan_out\s*;} $text {\1wire [7:0] scan_out;} text
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

# Job
set quoted [lmap lib [concat $libs $macro_libs] { format "'%s'" $lib }]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'dorado'"
puts $channel "verilog_design2_top: 'dorado'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: $mode"
if {$mode eq "reset"} {
    puts $channel "reset: {rst_n: 0}"
    puts $channel "reset_cycles: 4"
    puts $channel "unset_registers: chosen_after_reset"
}
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk'\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "budget_wall_s: $budget"
puts $channel "threads: $threads"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
file delete -force $work/in/stages
file copy $stages_dir $work/in/stages

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    puts stderr "equiv: eqcheck ended with exit code $code"
    exit [expr {$code eq "" ? 1 : $code}]
}
puts "equiv: netlist equal to the sources of $file_list with scan_en at 0 (mode $mode)"
