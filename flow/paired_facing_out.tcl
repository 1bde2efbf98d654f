# ==========================================================================
# paired_facing_out.tcl
# Arrangement 2 of the paired banks, read over paired.tcl
# ==========================================================================
source [file join [file dirname [info script]] paired.tcl]

set paired_arrangement 2
set tap_banks_face     out

# The register file stays in the middle channel between the banks
set hrf_region_west   36.900
set hrf_region_east   67.600
set hrf_region_south  51.030
set hrf_region_north  86.400
