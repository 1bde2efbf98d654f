# ==========================================================================
# mutant_proof.tcl
# eqcheck of a mutated datapath wrapper against the RTL's
# ==========================================================================
# tclsh tools/mutant_proof.tcl WRAPPER TOP GOLDEN_INCLUDE CANDIDATE_INCLUDE OUT_DIR
#
# The golden reads the wrapper with the include folder of the RTL, the
# candidate is synthesized from the same wrapper with the mutant's include
# folder. The exit code is eqcheck's own: 0 equivalent, 1 not equivalent,
# 2 no answer, 3 to 5 refused or not run.

lassign $argv wrapper top golden_include candidate_include out_dir
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out_dir/in
set work [exec realpath $out_dir]

# Libraries: LVT at the slow corner
set libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    lappend libs $lib_dir/asap7sc7p5t_$group.lib.gz
}
set lib_words {}
foreach lib $libs { lappend lib_words --lib $lib }

# Golden and candidate
exec gatesyn ref --top $top {*}$lib_words -I $golden_include \
    --findings $work/in/ref.findings -o $work/in/ref.v $wrapper >@ stdout 2>@ stderr
file delete -force $work/in/stages
exec gatesyn --top $top {*}$lib_words --threads 4 --same-polarity -I $candidate_include \
    --stages $work/in/stages -o $work/in/net.v $wrapper >@ stdout 2>@ stderr

# Job: no registers, so every output is compared as a function of the inputs
set quoted [lmap lib $libs { format "'%s'" $lib }]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "registers: paired"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "hints: \['in/stages'\]"
puts $channel "budget_wall_s: 600"
puts $channel "threads: 4"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} { set code 5 }
}
exit $code
