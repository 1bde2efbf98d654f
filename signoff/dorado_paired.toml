# ==========================================================================
# dorado_paired.toml
# Sign-off configuration of the paired tap bank derivative
# ==========================================================================
include = "signoff/dorado_paired.limits.toml"
design  = "design_paired.json"

# The rtl check stops its last proof round after 120 s times the patience
# and then rests every open point on random cycles, without a note. Beside
# the rest of a whole run that round took up to 333 s, so 652 points
# rested where 68 do once it ends.
patience = 3

# ==========================================================================
# Files
# ==========================================================================
[files]
synth = "build/paired/synth/dorado.synth.v"
def   = "build/paired/final/dorado.def"
gds   = "build/paired/final/dorado.gds"

# ==========================================================================
# Release 2.1
# ==========================================================================
# The derivative drops into the tall derivative's column: release 2.1's
# outline and pin places, from make VARIANT=tall, which is held to release
# run 89's DEF. Sign-off reads that layout with this configuration's
# macros, so it gets it without the 64-bit tap banks and without nets
# (scripts/frame_def.py).
[frozen]
start = "build/tall/final/dorado_frame.def"
keep  = ["pins", "pin_order", "outline"]

# ==========================================================================
# Modes
# ==========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==========================================================================
# Timing
# ==========================================================================
# The data-path transition limit of the specification, which both SDCs set
# on the whole design as well as by clock
[timing]
max_slew_ns = 0.15

# ==========================================================================
# Macros
# ==========================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ==========================================================================
# Scan
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched during layout"

# ==========================================================================
# Hand-off views
# ==========================================================================
# The committed abstract and timing views must equal those that make views
# builds from this layout.
[[rebuilt]]
committed = "views/paired/dorado.lef"
built     = "build/paired/views/dorado.lef"

[[rebuilt]]
committed = "views/paired/dorado_*.lib"
built     = "build/paired/views/dorado_*.lib"

# The hand-off SDC of each mode and corner (the derivative has no 1.1 GHz
# grade, so the grade's SDC is not handed off)
[[rebuilt]]
committed = "views/paired/dorado_func_??.sdc"
built     = "build/paired/views/dorado_func_??.sdc"

[[rebuilt]]
committed = "views/paired/dorado_shift_*.sdc"
built     = "build/paired/views/dorado_shift_*.sdc"

# ==========================================================================
# Goals
# ==========================================================================
# Power of the TT workload with the registers' clocks gated (release 1.0
# read 45.06 mW without them)
[[goal]]
figure = "power_mw"
max    = 41.0

# ==========================================================================
# Planted faults
# ==========================================================================
# A register clock gate whose enable is stuck off must fail the bench
[[fault]]
patch = "tests/cases/fault_gate_stuck_off.patch"
fails = "bench"

# An input grant that ignores the output credits must fail the bench
[[fault]]
patch = "tests/cases/fault_grant_no_credit.patch"
fails = "bench"

# A packet tap write that leaves the partner lane's half unwritten must
# fail the bench
[[fault]]
patch = "tests/cases/fault_pair_no_writeback.patch"
fails = "bench"

# ==========================================================================
# Power
# ==========================================================================
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# Bump sites of the chip's grid: a VDD and a VSS column every 50 um, 25 um
# apart, and a row of both every 50 um, each bump feeding its rail at the
# nearest M9 strap. The slice sees every offset of that grid somewhere on
# the chip, so each rail is fed at the offset that gave it the highest drop
# over steps of 12.5 um on this derivative's layout at its own power
# (make VARIANT=paired ir-offsets, run 110): VDD at (12.5, 12.5) um and VSS
# at (37.5, 12.5) um from a VDD column on the die's centre line and a row on
# its middle, the tall derivative's offsets.
[power.sources]
# VDD: generated by scripts/bump_sites.py at offset (12.5, 12.5) um
VDD = [["M9", 15.930, 40.125], ["M9", 15.930, 90.125], ["M9", 15.930, 140.125], ["M9", 64.530, 40.125], ["M9", 64.530, 90.125], ["M9", 64.530, 140.125]]
# VSS: generated by scripts/bump_sites.py at offset (37.5, 12.5) um
VSS = [["M9", 13.230, 40.125], ["M9", 13.230, 90.125], ["M9", 13.230, 140.125], ["M9", 67.230, 40.125], ["M9", 67.230, 90.125], ["M9", 67.230, 140.125]]
