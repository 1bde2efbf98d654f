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
