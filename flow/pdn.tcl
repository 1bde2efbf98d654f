# ==========================================================================
# pdn.tcl
# Supply mesh on M8 and M9 with stacks to rails and macros
# ==========================================================================
# No straps stand on M3 to M7: those layers keep only the via stacks between
# the M9 straps and the M1/M2 rails or the macros' M4 pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and vertical straps. Cut pitches keep the stacked vias at the spacing
# that the kit's rules ask for on V6 to V8.
define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset $strap_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $cut_pitch_upper

# Horizontal straps. Each M8 strap lies on a rail of its own net and clears
# the stacks of the neighbouring rails. In one grid with the rails, the grid
# builder takes M8, which runs parallel to them, for the rails' first strap
# layer and finds them unconnected, so M8 has a grid of its own, built after.
# Rails alternate VSS and VDD every row from VSS at the core's bottom edge.
define_pdn_grid -name mesh -voltage_domains Core
add_pdn_stripe -grid mesh -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch \
    -offset $strap_m8_offset -spacing [expr {$strap_m8_step - $strap_m8_width}] -starts_with GROUND
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $cut_pitch_upper

# Macros: stacks from the M9 straps down to their M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains Core \
    -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch $cut_pitch_upper

pdngen
