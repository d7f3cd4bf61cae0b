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
# Port budgets at the lane's boundary
# --------------------------------------------------------------------------

# The top drives part_ready and rst_n from registers; the beat and settings
# inputs come through the router and go straight into input registers here.
# Outputs leave lane registers. The budgets are shares of the core period,
# as in constraints/esu_lane.func.sdc: 65% for the beat and settings inputs,
# with a minimum of 40 ps (4%) that flat timing holds the top to, 60% for the
# handshake, reset and scan inputs and 63% for outputs.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [4.0, 60.0]
output_pct = [0.0, 63.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "beat_*"
modes = ["func"]
input_pct = [4.0, 65.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [4.0, 65.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "part_ready"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 6.0]
output_ns = [0.0, 6.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "part_ready"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6.0]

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
# Unread inputs
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
            "beat_data[144]", "beat_data[145]", "beat_data[146]", "beat_data[147]", "beat_data[148]", "beat_data[149]", "beat_data[150]", "beat_data[151]",
            "beat_data[296]", "beat_data[297]", "beat_data[298]", "beat_data[299]", "beat_data[300]", "beat_data[301]", "beat_data[302]", "beat_data[303]",
            "beat_data[448]", "beat_data[449]", "beat_data[450]", "beat_data[451]", "beat_data[452]", "beat_data[453]", "beat_data[454]", "beat_data[455]",
            "beat_data[600]", "beat_data[601]", "beat_data[602]", "beat_data[603]", "beat_data[604]", "beat_data[605]", "beat_data[606]", "beat_data[607]"
]
reason = "slot valid, last-edge and sequence bits of each slot: the lane takes its slots from beat_mask and the last-edge flag from beat_node, and the router checks the sequence"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"
