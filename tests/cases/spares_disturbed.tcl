# ==========================================================================
# spares_disturbed.tcl
# Spares moved, removed and untied, for check-spares-bad
# ==========================================================================
set inst [$block findInst spare_00_inv_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 540}] $y

odb::dbInst_destroy [$block findInst spare_01_nand2_0]

set inst [$block findInst spare_02_nor2_0]
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
