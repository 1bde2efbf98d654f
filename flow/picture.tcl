# ==========================================================================
# picture.tcl
# Picture of the block from its DEF
# ==========================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
if {[info exists ::env(MACRO_MASTERS)]} { set masters $::env(MACRO_MASTERS) }
foreach master $masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF_FILE)

# Layers left out of the picture, by the caller
set options {}
foreach layer $::env(HIDDEN_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$options $::env(IMAGE)
