# ==========================================================================
# picture.tcl
# Picture of the placed block from its DEF
# ==========================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF_FILE)

# Cells and macros, with the M9 straps hidden and the M8 straps shown
save_image -width 900 \
    -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    $::env(IMAGE)
