# ==========================================================================
# eco_synth.tcl
# gatesyn mapping of an ECO patch onto spare masters
# ==========================================================================
# gatesyn tools/eco_synth.tcl PATCH.v OUT_DIR MASTER...

set argv [lassign $argv patch out_dir]
set masters $argv
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ==========================================================================
# Libraries
# ==========================================================================
# Spares are LVT, so only LVT is read, and every cell but the spare masters
# is barred.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $masters} { lappend barred $name }
}
set_dont_use $barred

# ==========================================================================
# Patch
# ==========================================================================
read_rtl -top eco_patch $patch
set_port_buffer -none
set_thread_count 8

file mkdir $out_dir
synthesize -goal area
write_netlist $out_dir/patch_mapped.v
report_cell_usage > $out_dir/patch_cells.txt
