# ==========================================================================
# dorado_eco.toml
# Sign-off of the metal-only ECO trial on the base layout
# ==========================================================================
include = "signoff/dorado.limits.toml"
design  = "build/eco_trial/design.json"

# ==========================================================================
# Files
# ==========================================================================
# The trial's RTL is the patched copy that make eco-trial writes, and its
# synthesis is the reference of the equivalence check.
[files]
synth = "build/eco_trial/synth/dorado.synth.v"
def   = "build/eco_trial/final/dorado.def"
gds   = "build/eco_trial/final/dorado.gds"

# ==========================================================================
# Base
# ==========================================================================
# The base is the routed layout of the same build, rebuilt from committed
# files. Only metal may differ from it.
[frozen]
start = "build/final/dorado.def"
keep  = ["base_layers", "pins", "outline"]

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
[timing]
max_slew_ns = 0.15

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
