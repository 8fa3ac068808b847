# ----------------------------------------------------------------------------
# smj_lane.toml  Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------
include = "signoff/smj_lane.limits.toml"
design  = "designs/smj_lane.json"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/smj_lane/synth.v"
def   = "build/smj_lane/final.def"
gds   = "build/smj_lane/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/smj_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smj_lane.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Every lane port is registered on both sides: the top's share is 60% of
# the period, the lane's 40% (constraints/smj_lane.sdc).
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# A scan pin is one end of a path to or from a top scan port, whose budget
# covers both levels, so the lane keeps 20% of the period for its part.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0, 80]

[[timing.port]]
name       = "scan_out*"
output_pct = [0, 80]

# ============================================================================
# Memories
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ============================================================================
# Simulation models
# ============================================================================
[sim]
models = ["tb/models/ICGx1_ASAP7_75t_L.v"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched after placement; scan_out is tied low in the RTL"
