# ==========================================================================
# synth.tcl
# gatesyn synthesis of the slice at the slow corner
# ==========================================================================
# gatesyn tools/synth.tcl FILE_LIST OUT_DIR [SDC]

lassign $argv file_list out_dir sdc
if {$sdc eq ""} { set sdc constraints/func.sdc }
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# The paired tap bank derivative names its own macros
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
if {[info exists env(MACRO_MASTERS)]} { set macros $env(MACRO_MASTERS) }

# ==========================================================================
# Libraries
# ==========================================================================
# LVT comes first: it sets the units and gives the flip-flops and clock
# buffers. SLVT follows for the logic, and the macros come last.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Scan swaps DFFHQN for SDFH after the floorplan, so only flip-flops with a
# scan twin are allowed: no DFFHQx4, no falling edge, no set or reset and no
# latches. Flip-flops and clock gates stay LVT.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ==========================================================================
# Design
# ==========================================================================
set sources {}
set includes {}
set channel [open $file_list]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend includes {*}[split [string trimright $dir +] +]
    } elseif {[regexp {^-I(.*)$} $line -> dir]} {
        lappend includes [string trim $dir]
    } else {
        lappend sources $line
    }
}
set rtl_options {}
foreach dir $includes { lappend rtl_options -include $dir }
read_rtl -top dorado {*}$rtl_options {*}$sources

# Registers pair by name with the RTL's, so that sign-off's rtl check and the
# equivalence check follow them; stored values keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

read_sdc -read_dir /opt/signoff $sdc

# The block is not short of routing tracks, so pin load is given no price
# against area; the default of 0.25 kept about 2,000 more cells.
set_layout_estimate -figures {pin_price 0}

# An always-enabled gate would otherwise be swept away.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ==========================================================================
# Build
# ==========================================================================
file mkdir $out_dir/reports
file delete -force $out_dir/stages
synthesize -effort high -goal area -stages $out_dir/stages

write_netlist $out_dir/dorado.synth.v
write_register_record $out_dir/reports/registers.tsv

report_results                   > $out_dir/reports/results.txt
report_cell_usage                > $out_dir/reports/cells.txt
report_estimate -path_count 4    > $out_dir/reports/estimate.txt
report_checks -path_count 10     > $out_dir/reports/paths.txt
report_check_types -violators    > $out_dir/reports/limits.txt
report_self_check                > $out_dir/reports/self_check.txt
