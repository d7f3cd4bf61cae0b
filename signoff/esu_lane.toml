# ==========================================================================
# esu_lane.toml  sign-off configuration of the lane partition
# ==========================================================================
include = "signoff/esu_lane.limits.toml"
design = "designs/esu_lane.json"

[files]
synth = "build/esu_lane/1_synth.v"
def   = "build/esu_lane/6_final.def"
gds   = "build/esu_lane/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/esu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/esu_lane.shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The top's segment store, needed only by the bench, which runs the whole top
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
