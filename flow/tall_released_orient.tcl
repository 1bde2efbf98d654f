# ==========================================================================
# tall_released_orient.tcl
# Tall candidate with the released macro orientations
# ==========================================================================
source [file join [file dirname [info script]] tall.tcl]

set south_orient_overlap  MY
set south_orient_east     MY
set south_orient_west     R0
