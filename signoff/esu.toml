# ==========================================================================
# esu.toml  sign-off configuration of the top level
# ==========================================================================
include = "signoff/esu.limits.toml"
design  = "designs/esu.json"

[files]
synth = "build/esu/1_synth.v"
def   = "build/esu/6_final.def"
gds   = "build/esu/6_final.gds"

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

[[macro]]
name = "esu_lane"
lef  = "build/esu_lane/views/esu_lane.lef"
gds  = "build/esu_lane/6_final.gds"
lib  = { slow = "build/esu_lane/views/esu_lane_slow.lib", typical = "build/esu_lane/views/esu_lane_typical.lib", fast = "build/esu_lane/views/esu_lane_fast.lib" }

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
