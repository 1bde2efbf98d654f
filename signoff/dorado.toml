# ==========================================================================
# dorado.toml
# Sign-off configuration of the dorado level
# ==========================================================================
include = "signoff/dorado.limits.toml"
design  = "design.json"

# ==========================================================================
# Files
# ==========================================================================
[files]
synth = "build/synth/dorado.synth.v"
def   = "build/final/dorado.def"
gds   = "build/final/dorado.gds"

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
# Macros
# ==========================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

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
# Power
# ==========================================================================
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# Bump sites on a 50 um grid for each rail, in rows through the core's
# middle and 50 um above and below it, with the VDD and VSS columns 25 um
# apart and VDD on the core's centre. Each site feeds its rail at the nearest
# M9 strap of that rail.
[power.sources]
VDD = [
    ["M9",  26.73,   2.25], ["M9",  75.33,   2.25], ["M9", 129.33,   2.25],
    ["M9",  26.73,  52.25], ["M9",  75.33,  52.25], ["M9", 129.33,  52.25],
    ["M9",  26.73, 102.25], ["M9",  75.33, 102.25], ["M9", 129.33, 102.25],
]
VSS = [
    ["M9",   2.43,   2.25], ["M9",  51.03,   2.25], ["M9", 105.03,   2.25], ["M9", 153.63,   2.25],
    ["M9",   2.43,  52.25], ["M9",  51.03,  52.25], ["M9", 105.03,  52.25], ["M9", 153.63,  52.25],
    ["M9",   2.43, 102.25], ["M9",  51.03, 102.25], ["M9", 105.03, 102.25], ["M9", 153.63, 102.25],
]
