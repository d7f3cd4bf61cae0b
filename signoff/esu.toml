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

# The layout is made with the top's copies of the lane's views. Its LEF's
# M5 blockage leaves the supply straps open for the top's vias, and before
# the lane is routed the copies are the stand-in views of the placed lane.
[[macro]]
name = "esu_lane"
lef  = "build/esu/lane/esu_lane.lef"
gds  = "build/esu_lane/6_final.gds"
lib  = { slow = "build/esu/lane/esu_lane_slow.lib", typical = "build/esu/lane/esu_lane_typical.lib", fast = "build/esu/lane/esu_lane_fast.lib" }

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The chip's M8 straps are taken to cross the block every 43.2 um (twice
# the M7 strap pitch) from y = 22.68 um, so the top is fed where each M7
# strap meets them, 7 points on each of the 28 straps of a net.
[power]
sources.VDD = [
  ["M7", 5.832, 22.68], ["M7", 27.432, 22.68], ["M7", 49.032, 22.68], ["M7", 70.632, 22.68], ["M7", 92.232, 22.68], ["M7", 113.832, 22.68], ["M7", 135.432, 22.68], ["M7", 157.032, 22.68], ["M7", 178.632, 22.68], ["M7", 200.232, 22.68], ["M7", 221.832, 22.68], ["M7", 243.432, 22.68], ["M7", 265.032, 22.68], ["M7", 286.632, 22.68], ["M7", 308.232, 22.68], ["M7", 329.832, 22.68], ["M7", 351.432, 22.68], ["M7", 373.032, 22.68], ["M7", 394.632, 22.68], ["M7", 416.232, 22.68], ["M7", 437.832, 22.68], ["M7", 459.432, 22.68], ["M7", 481.032, 22.68], ["M7", 502.632, 22.68], ["M7", 524.232, 22.68], ["M7", 545.832, 22.68], ["M7", 567.432, 22.68], ["M7", 589.032, 22.68],
  ["M7", 5.832, 65.88], ["M7", 27.432, 65.88], ["M7", 49.032, 65.88], ["M7", 70.632, 65.88], ["M7", 92.232, 65.88], ["M7", 113.832, 65.88], ["M7", 135.432, 65.88], ["M7", 157.032, 65.88], ["M7", 178.632, 65.88], ["M7", 200.232, 65.88], ["M7", 221.832, 65.88], ["M7", 243.432, 65.88], ["M7", 265.032, 65.88], ["M7", 286.632, 65.88], ["M7", 308.232, 65.88], ["M7", 329.832, 65.88], ["M7", 351.432, 65.88], ["M7", 373.032, 65.88], ["M7", 394.632, 65.88], ["M7", 416.232, 65.88], ["M7", 437.832, 65.88], ["M7", 459.432, 65.88], ["M7", 481.032, 65.88], ["M7", 502.632, 65.88], ["M7", 524.232, 65.88], ["M7", 545.832, 65.88], ["M7", 567.432, 65.88], ["M7", 589.032, 65.88],
  ["M7", 5.832, 109.08], ["M7", 27.432, 109.08], ["M7", 49.032, 109.08], ["M7", 70.632, 109.08], ["M7", 92.232, 109.08], ["M7", 113.832, 109.08], ["M7", 135.432, 109.08], ["M7", 157.032, 109.08], ["M7", 178.632, 109.08], ["M7", 200.232, 109.08], ["M7", 221.832, 109.08], ["M7", 243.432, 109.08], ["M7", 265.032, 109.08], ["M7", 286.632, 109.08], ["M7", 308.232, 109.08], ["M7", 329.832, 109.08], ["M7", 351.432, 109.08], ["M7", 373.032, 109.08], ["M7", 394.632, 109.08], ["M7", 416.232, 109.08], ["M7", 437.832, 109.08], ["M7", 459.432, 109.08], ["M7", 481.032, 109.08], ["M7", 502.632, 109.08], ["M7", 524.232, 109.08], ["M7", 545.832, 109.08], ["M7", 567.432, 109.08], ["M7", 589.032, 109.08],
  ["M7", 5.832, 152.28], ["M7", 27.432, 152.28], ["M7", 49.032, 152.28], ["M7", 70.632, 152.28], ["M7", 92.232, 152.28], ["M7", 113.832, 152.28], ["M7", 135.432, 152.28], ["M7", 157.032, 152.28], ["M7", 178.632, 152.28], ["M7", 200.232, 152.28], ["M7", 221.832, 152.28], ["M7", 243.432, 152.28], ["M7", 265.032, 152.28], ["M7", 286.632, 152.28], ["M7", 308.232, 152.28], ["M7", 329.832, 152.28], ["M7", 351.432, 152.28], ["M7", 373.032, 152.28], ["M7", 394.632, 152.28], ["M7", 416.232, 152.28], ["M7", 437.832, 152.28], ["M7", 459.432, 152.28], ["M7", 481.032, 152.28], ["M7", 502.632, 152.28], ["M7", 524.232, 152.28], ["M7", 545.832, 152.28], ["M7", 567.432, 152.28], ["M7", 589.032, 152.28],
  ["M7", 5.832, 195.48], ["M7", 27.432, 195.48], ["M7", 49.032, 195.48], ["M7", 70.632, 195.48], ["M7", 92.232, 195.48], ["M7", 113.832, 195.48], ["M7", 135.432, 195.48], ["M7", 157.032, 195.48], ["M7", 178.632, 195.48], ["M7", 200.232, 195.48], ["M7", 221.832, 195.48], ["M7", 243.432, 195.48], ["M7", 265.032, 195.48], ["M7", 286.632, 195.48], ["M7", 308.232, 195.48], ["M7", 329.832, 195.48], ["M7", 351.432, 195.48], ["M7", 373.032, 195.48], ["M7", 394.632, 195.48], ["M7", 416.232, 195.48], ["M7", 437.832, 195.48], ["M7", 459.432, 195.48], ["M7", 481.032, 195.48], ["M7", 502.632, 195.48], ["M7", 524.232, 195.48], ["M7", 545.832, 195.48], ["M7", 567.432, 195.48], ["M7", 589.032, 195.48],
  ["M7", 5.832, 238.68], ["M7", 27.432, 238.68], ["M7", 49.032, 238.68], ["M7", 70.632, 238.68], ["M7", 92.232, 238.68], ["M7", 113.832, 238.68], ["M7", 135.432, 238.68], ["M7", 157.032, 238.68], ["M7", 178.632, 238.68], ["M7", 200.232, 238.68], ["M7", 221.832, 238.68], ["M7", 243.432, 238.68], ["M7", 265.032, 238.68], ["M7", 286.632, 238.68], ["M7", 308.232, 238.68], ["M7", 329.832, 238.68], ["M7", 351.432, 238.68], ["M7", 373.032, 238.68], ["M7", 394.632, 238.68], ["M7", 416.232, 238.68], ["M7", 437.832, 238.68], ["M7", 459.432, 238.68], ["M7", 481.032, 238.68], ["M7", 502.632, 238.68], ["M7", 524.232, 238.68], ["M7", 545.832, 238.68], ["M7", 567.432, 238.68], ["M7", 589.032, 238.68],
  ["M7", 5.832, 281.88], ["M7", 27.432, 281.88], ["M7", 49.032, 281.88], ["M7", 70.632, 281.88], ["M7", 92.232, 281.88], ["M7", 113.832, 281.88], ["M7", 135.432, 281.88], ["M7", 157.032, 281.88], ["M7", 178.632, 281.88], ["M7", 200.232, 281.88], ["M7", 221.832, 281.88], ["M7", 243.432, 281.88], ["M7", 265.032, 281.88], ["M7", 286.632, 281.88], ["M7", 308.232, 281.88], ["M7", 329.832, 281.88], ["M7", 351.432, 281.88], ["M7", 373.032, 281.88], ["M7", 394.632, 281.88], ["M7", 416.232, 281.88], ["M7", 437.832, 281.88], ["M7", 459.432, 281.88], ["M7", 481.032, 281.88], ["M7", 502.632, 281.88], ["M7", 524.232, 281.88], ["M7", 545.832, 281.88], ["M7", 567.432, 281.88], ["M7", 589.032, 281.88],
]
sources.VSS = [
  ["M7", 5.160, 22.68], ["M7", 26.760, 22.68], ["M7", 48.360, 22.68], ["M7", 69.960, 22.68], ["M7", 91.560, 22.68], ["M7", 113.160, 22.68], ["M7", 134.760, 22.68], ["M7", 156.360, 22.68], ["M7", 177.960, 22.68], ["M7", 199.560, 22.68], ["M7", 221.160, 22.68], ["M7", 242.760, 22.68], ["M7", 264.360, 22.68], ["M7", 285.960, 22.68], ["M7", 307.560, 22.68], ["M7", 329.160, 22.68], ["M7", 350.760, 22.68], ["M7", 372.360, 22.68], ["M7", 393.960, 22.68], ["M7", 415.560, 22.68], ["M7", 437.160, 22.68], ["M7", 458.760, 22.68], ["M7", 480.360, 22.68], ["M7", 501.960, 22.68], ["M7", 523.560, 22.68], ["M7", 545.160, 22.68], ["M7", 566.760, 22.68], ["M7", 588.360, 22.68],
  ["M7", 5.160, 65.88], ["M7", 26.760, 65.88], ["M7", 48.360, 65.88], ["M7", 69.960, 65.88], ["M7", 91.560, 65.88], ["M7", 113.160, 65.88], ["M7", 134.760, 65.88], ["M7", 156.360, 65.88], ["M7", 177.960, 65.88], ["M7", 199.560, 65.88], ["M7", 221.160, 65.88], ["M7", 242.760, 65.88], ["M7", 264.360, 65.88], ["M7", 285.960, 65.88], ["M7", 307.560, 65.88], ["M7", 329.160, 65.88], ["M7", 350.760, 65.88], ["M7", 372.360, 65.88], ["M7", 393.960, 65.88], ["M7", 415.560, 65.88], ["M7", 437.160, 65.88], ["M7", 458.760, 65.88], ["M7", 480.360, 65.88], ["M7", 501.960, 65.88], ["M7", 523.560, 65.88], ["M7", 545.160, 65.88], ["M7", 566.760, 65.88], ["M7", 588.360, 65.88],
  ["M7", 5.160, 109.08], ["M7", 26.760, 109.08], ["M7", 48.360, 109.08], ["M7", 69.960, 109.08], ["M7", 91.560, 109.08], ["M7", 113.160, 109.08], ["M7", 134.760, 109.08], ["M7", 156.360, 109.08], ["M7", 177.960, 109.08], ["M7", 199.560, 109.08], ["M7", 221.160, 109.08], ["M7", 242.760, 109.08], ["M7", 264.360, 109.08], ["M7", 285.960, 109.08], ["M7", 307.560, 109.08], ["M7", 329.160, 109.08], ["M7", 350.760, 109.08], ["M7", 372.360, 109.08], ["M7", 393.960, 109.08], ["M7", 415.560, 109.08], ["M7", 437.160, 109.08], ["M7", 458.760, 109.08], ["M7", 480.360, 109.08], ["M7", 501.960, 109.08], ["M7", 523.560, 109.08], ["M7", 545.160, 109.08], ["M7", 566.760, 109.08], ["M7", 588.360, 109.08],
  ["M7", 5.160, 152.28], ["M7", 26.760, 152.28], ["M7", 48.360, 152.28], ["M7", 69.960, 152.28], ["M7", 91.560, 152.28], ["M7", 113.160, 152.28], ["M7", 134.760, 152.28], ["M7", 156.360, 152.28], ["M7", 177.960, 152.28], ["M7", 199.560, 152.28], ["M7", 221.160, 152.28], ["M7", 242.760, 152.28], ["M7", 264.360, 152.28], ["M7", 285.960, 152.28], ["M7", 307.560, 152.28], ["M7", 329.160, 152.28], ["M7", 350.760, 152.28], ["M7", 372.360, 152.28], ["M7", 393.960, 152.28], ["M7", 415.560, 152.28], ["M7", 437.160, 152.28], ["M7", 458.760, 152.28], ["M7", 480.360, 152.28], ["M7", 501.960, 152.28], ["M7", 523.560, 152.28], ["M7", 545.160, 152.28], ["M7", 566.760, 152.28], ["M7", 588.360, 152.28],
  ["M7", 5.160, 195.48], ["M7", 26.760, 195.48], ["M7", 48.360, 195.48], ["M7", 69.960, 195.48], ["M7", 91.560, 195.48], ["M7", 113.160, 195.48], ["M7", 134.760, 195.48], ["M7", 156.360, 195.48], ["M7", 177.960, 195.48], ["M7", 199.560, 195.48], ["M7", 221.160, 195.48], ["M7", 242.760, 195.48], ["M7", 264.360, 195.48], ["M7", 285.960, 195.48], ["M7", 307.560, 195.48], ["M7", 329.160, 195.48], ["M7", 350.760, 195.48], ["M7", 372.360, 195.48], ["M7", 393.960, 195.48], ["M7", 415.560, 195.48], ["M7", 437.160, 195.48], ["M7", 458.760, 195.48], ["M7", 480.360, 195.48], ["M7", 501.960, 195.48], ["M7", 523.560, 195.48], ["M7", 545.160, 195.48], ["M7", 566.760, 195.48], ["M7", 588.360, 195.48],
  ["M7", 5.160, 238.68], ["M7", 26.760, 238.68], ["M7", 48.360, 238.68], ["M7", 69.960, 238.68], ["M7", 91.560, 238.68], ["M7", 113.160, 238.68], ["M7", 134.760, 238.68], ["M7", 156.360, 238.68], ["M7", 177.960, 238.68], ["M7", 199.560, 238.68], ["M7", 221.160, 238.68], ["M7", 242.760, 238.68], ["M7", 264.360, 238.68], ["M7", 285.960, 238.68], ["M7", 307.560, 238.68], ["M7", 329.160, 238.68], ["M7", 350.760, 238.68], ["M7", 372.360, 238.68], ["M7", 393.960, 238.68], ["M7", 415.560, 238.68], ["M7", 437.160, 238.68], ["M7", 458.760, 238.68], ["M7", 480.360, 238.68], ["M7", 501.960, 238.68], ["M7", 523.560, 238.68], ["M7", 545.160, 238.68], ["M7", 566.760, 238.68], ["M7", 588.360, 238.68],
  ["M7", 5.160, 281.88], ["M7", 26.760, 281.88], ["M7", 48.360, 281.88], ["M7", 69.960, 281.88], ["M7", 91.560, 281.88], ["M7", 113.160, 281.88], ["M7", 134.760, 281.88], ["M7", 156.360, 281.88], ["M7", 177.960, 281.88], ["M7", 199.560, 281.88], ["M7", 221.160, 281.88], ["M7", 242.760, 281.88], ["M7", 264.360, 281.88], ["M7", 285.960, 281.88], ["M7", 307.560, 281.88], ["M7", 329.160, 281.88], ["M7", 350.760, 281.88], ["M7", 372.360, 281.88], ["M7", 393.960, 281.88], ["M7", 415.560, 281.88], ["M7", 437.160, 281.88], ["M7", 458.760, 281.88], ["M7", 480.360, 281.88], ["M7", 501.960, 281.88], ["M7", 523.560, 281.88], ["M7", 545.160, 281.88], ["M7", 566.760, 281.88], ["M7", 588.360, 281.88],
]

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
