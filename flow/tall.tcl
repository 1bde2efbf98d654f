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
