# ==========================================================================
# floorplan.tcl
# Outline, macros, taps, spares, supply mesh, scan flops and pins
# ==========================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

set netlist  $::env(NETLIST)
set out_dir  $::env(OUT_DIR)
file mkdir $out_dir/reports

read_verilog $netlist
link_design dorado
read_constraints $::env(SDC_FILE) $out_dir/reports/constraints.log
check_constraints $out_dir/reports/check_setup.txt

# ==========================================================================
# Outline
# ==========================================================================
set die_width  [expr {$core_width  + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ==========================================================================
# Macros
# ==========================================================================
source [file join [file dirname [info script]] $macro_script]

# ==========================================================================
# Taps
# ==========================================================================
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ==========================================================================
# Spare cells
# ==========================================================================
source [file join [file dirname [info script]] spares.tcl]

# ==========================================================================
# Scan flip-flops
# ==========================================================================
source [file join [file dirname [info script]] scan_swap.tcl]

# ==========================================================================
# Supply mesh
# ==========================================================================
source [file join [file dirname [info script]] pdn.tcl]

# ==========================================================================
# Pins
# ==========================================================================
source [file join [file dirname [info script]] pins.tcl]

# ==========================================================================
# Checks and results
# ==========================================================================
check_macros
check_supply -floorplanning
report_design_area > $out_dir/reports/floorplan_area.txt

write_db      $out_dir/dorado.odb
write_def     $out_dir/dorado.def
write_verilog $out_dir/dorado.v
