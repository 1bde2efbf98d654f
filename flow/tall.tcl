# ==========================================================================
# tall.tcl
# Settings of the tall derivative, read over settings.tcl
# ==========================================================================
# The derivative keeps the released core width as its height's partner:
# 102.33 um wide (1895 sites) and 567 rows high, so that the die of
# 104.49 x 155.25 um stays under the released die area. 568 rows would
# exceed it.

# ==========================================================================
# Floorplan
# ==========================================================================
set outline_shape     tall
set core_width        102.330
set core_height       153.090
set macro_script      macros_tall.tcl

# Tap banks on the north edge in the released pairs and channels, flush
# with the core's east edge, so that the west edge keeps its length for
# the input ports.
set channel_width     14.364
set tap_bank_west     6.722

# South row: the overlap buffer in the south-west corner and the four
# accumulator banks flush with the east edge leave three equal channels.
# The overlap buffer stands at R180, so that its read pins lie above the
# accumulator banks, and the banks at R180 and MX, so that their data pins
# sit at their tops, next to the gradient lanes.
set south_orient_overlap  R180
set south_orient_east     R180
set south_orient_west     MX

# ==========================================================================
# Taps and supply
# ==========================================================================
# The released M8 bands, two rails lower: at 567 rows a band's VDD strap
# would lie on the core's top rail, half outside the core, and its vias to
# M9 broke the deck's rules on the first layout.
set strap_m8_vdd      {0.270 0.810 1.350}
set strap_m8_vss      {2.160 2.700 3.240}

# Pins keep the released edges but not the released places
set frozen_pins       ""

# ==========================================================================
# Placement
# ==========================================================================
# Register file region at the centre of the core, between the FIR lanes
# under the tap banks and the gradient lanes over the accumulator banks,
# about the released 1085 um2
set hrf_region_west   34.200
set hrf_region_south  62.640
set hrf_region_east   70.200
set hrf_region_north  92.880

# ==========================================================================
# Clock tree
# ==========================================================================
# At R180 and MX the accumulator banks' clock pins sit at the bottom of the
# south channels, and so do their gates and the south-east half buffer. The
# legalizer moved that half's delay stage 21 um away from it, into the next
# channel, and as a hold buffer it drove the wire at 86 ps of slew at SS.
# The delay stages are therefore buffers only.
set macro_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

# ==========================================================================
# Routing
# ==========================================================================
# Sign-off's extraction read the derivative's worst hold at FF, a tap
# bank's write data pin, 3.2 ps under the routed stage's own (run 87: +3.3
# against +6.5 ps). The repair on routed wires keeps 12 ps in hand, so that
# sign-off's hold at FF clears 6 ps.
set eco_hold_margin   12

# ==========================================================================
# Scan
# ==========================================================================
# The chains visit the clock leaves in the order of their places, and each
# leaf's flip-flops by place, so that the pin-to-pin scan wire stays short.
set scan_order_leaves      place
set scan_order_within_leaf place
