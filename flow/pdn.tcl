# ==========================================================================
# pdn.tcl
# Supply mesh on M8 and M9 with stacks to rails and macros
# ==========================================================================
# Over the standard cells no straps stand on M3 to M7: those layers keep
# only the via stacks from the M1/M2 rails to the M9 straps. Over the macros
# M5 straps join the macros' M4 pins to M8.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails, vertical straps and their stacks. A stack stands wherever an M9
# strap crosses a rail of its net, and is two cuts wide, so that each strap
# takes only a few tracks from M3 to M7 however wide it is.
define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset $strap_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $cut_pitch_upper

# Horizontal straps. M8 runs parallel to the rails, so a strap over a rail of
# the other net would cut all of that rail's stacks. Each strap is therefore
# centred on a rail of its own net and is narrow enough to clear the stacks
# of the rails beside it. The straps come in bands, VDD on three odd rails and
# VSS on the three even rails that follow, which takes M8 near the most that
# the rail pitch leaves to each net. In one grid with the rails, the grid
# builder takes M8 for the rails' first strap layer and finds them
# unconnected, so M8 has a grid of its own.
define_pdn_grid -name mesh -voltage_domains Core
foreach {net offsets} [list VDD $strap_m8_vdd VSS $strap_m8_vss] {
    foreach offset $offsets {
        add_pdn_stripe -grid mesh -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset $offset -nets $net
    }
}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch $cut_pitch_upper

# Macros: the M8 straps run on over them, and M5 straps of the macro grid
# cross every M4 supply pin of the macro. Each M5 strap meets its own net's
# pins in single cuts and its own net's M8 straps in stacks. Most of the
# supply current is the macros', and M8 carries it across the macro rows to
# the bumps. The first grid joined the pins to M8 only where an M8 strap lay
# on a pin of its net, about 15 two-cut stacks a macro, and those stacks
# held a third of the drop at the worst bump offset. Stacks from the pins to
# M9 are left out: the grid builder cuts every M8 strap they pass under over
# the macros' whole width, and at the straps' full width their M7 breaks the
# deck's width rule. The grid takes no halo: with one, the M8 straps stop
# where the rows stop, and their last vias to M9 collide with the stacks at
# the rails' ends.
# The straps are as wide as the cut bar of the kit's wide M4 to M5 via, so
# the grid builder takes that via. A narrower strap gets an array of small
# cuts inside its edges, and the deck wants a V4 cut exactly as wide as the M5
# above it (V4.M5.AUX.2).
define_pdn_grid -name macros -macro -default -voltage_domains Core \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch_upper

pdngen
