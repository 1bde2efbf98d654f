# ==========================================================================
# paired.tcl
# Settings of the paired tap bank derivative, read over settings.tcl
# ==========================================================================
# The derivative keeps the tall derivative's outline and pin places, so it
# drops into the same column of the chip: a core of 102.33 x 153.09 um
# (1895 sites by 567 rows) and a die of 104.49 x 155.25 um.

# ==========================================================================
# Floorplan
# ==========================================================================
set macro_masters     {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256}
set outline_shape     tall
set core_width        102.330
set core_height       153.090
set macro_script      macros_paired.tcl

# Paired banks on the north edge. In arrangement 1 both face one middle
# channel, which holds the four FIR lanes; in arrangement 2 they face out
# toward a channel on the west and one on the east, each with a pair's
# lanes. The corridors outside the banks of arrangement 1 carry the west
# edge's pins above the banks' bottom edge (ref_* up to 139 um, in_* up to
# 91 um) and the east edge's (out_* up to 110 um). The west one keeps the
# tall derivative's 6.72 um; the east one is only the halo, since a sliver
# of rows there held no spare group on the first floorplan, and its pins
# reach the logic on M5 beside the bank or on M6 over it.
set paired_arrangement   1
set tap_banks_face       in
set paired_corridor_west 6.722
set paired_corridor_east 2.000
set paired_channel_outer 17.000

# South row as in the tall derivative
set south_orient_overlap  R180
set south_orient_east     R180
set south_orient_west     MX

# ==========================================================================
# Taps and supply
# ==========================================================================
# The tall derivative's M8 bands, which end inside the core at 567 rows
set strap_m8_vdd      {0.270 0.810 1.350}
set strap_m8_vss      {2.160 2.700 3.240}

# Release 2.1's pin places
set frozen_pins       flow/frozen_pins_tall.tcl

# ==========================================================================
# Placement
# ==========================================================================
# Register file region at the centre, under the middle channel and above
# the gradient lanes, about the released 1085 um2
set hrf_region_west   34.200
set hrf_region_south  56.160
set hrf_region_east   70.200
set hrf_region_north  86.400

# ==========================================================================
# Clock tree
# ==========================================================================
# The accumulator banks' clock pins sit at the bottom of the south channels,
# as in the tall derivative, so the delay stages are buffers only.
set macro_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# ==========================================================================
# Routing
# ==========================================================================
set eco_hold_margin   12

# ==========================================================================
# Scan
# ==========================================================================
set scan_order_leaves      place
set scan_order_within_leaf place
