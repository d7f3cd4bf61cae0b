# ==========================================================================
# esu_late.toml  sign-off configuration of the late revision's top
# ==========================================================================
include = "signoff/esu.limits.toml"
design  = "designs/esu_late.json"

[files]
synth = "build/esu_late/1_synth.v"
def   = "build/esu_late/6_final.def"
gds   = "build/esu_late/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/esu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/esu.shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"

# The layout is made with the top's copies of the lane's views. Its LEF's
# M5 blockage leaves the supply straps open for the top's vias, and before
# the lane is routed the copies are the stand-in views of the placed lane.
[[macro]]
name = "esu_lane"
lef  = "build/esu/lane/esu_lane.lef"
gds  = "build/esu_lane/6_final.gds"
lib  = { slow = "build/esu/lane/esu_lane_slow.lib", typical = "build/esu/lane/esu_lane_typical.lib", fast = "build/esu/lane/esu_lane_fast.lib" }

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset pins, each through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.settings_req*", "u_settings.settings_ack*", "u_settings.status_req*", "u_ring_node.status_ack*"]
reason = "four-phase request and acknowledge of the settings and status exchanges"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.settings_word*", "u_settings.status_word*"]
reason = "words held stable while their request is high and sampled after its synchronizer"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
