# ----------------------------------------------------------------------------
# smj_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/smj_top.limits.toml"
design = "design.json"

[vars]
lane_lef     = "build/smj_lane/views/smj_lane.lef"
lane_slow    = "build/smj_lane/views/smj_lane_ss.lib"
lane_typical = "build/smj_lane/views/smj_lane_tt.lib"
lane_fast    = "build/smj_lane/views/smj_lane_ff.lib"

[files]
synth = "build/smj_top/synth.v"
def   = "build/smj_top/final.def"
gds   = "build/smj_top/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/smj_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/smj_top.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lane's own memories, which its abstract holds
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The hardened lane, by the abstract, timing views and GDS that the lane's
# own flow writes from its routed database. An early run on the
# synthesized netlist may empty the view paths, and the lane then stands
# as a black box.
[[macro]]
name = "smj_lane"
lef  = "$lane_lef"
gds  = "build/smj_lane/final.gds"
lib  = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

# ============================================================================
# Port budgets
# ============================================================================
# The scan ports in func and every port in shift have budgets of the
# project's own: the outside takes 60% of the period of the port's clock.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.6]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# ============================================================================
# Crossings
# ============================================================================
# The reset entry holds in func alone, since test_mode bypasses the
# synchronizers. Shift has no entry of its own, because sign-off searches
# no crossing in a mode that only shifts the chains, and an entry that
# matches nothing fails.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n", "reg_rst_n", "por_n"]
modes  = ["func"]
reason = "every reset pin enters a two-flop synchronizer on its own clock, for assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q*", "u_reg_port.status_q*", "u_core_ctrl.start_seen*", "u_core_ctrl.status_seen*"]
reason = "request and acknowledge levels of the START and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_key_format*", "u_reg_port.hold_run_base*"]
reason = "key format and run base are held while the START request is high and taken on its synchronized rising edge"

[[crossing]]
scheme = "qualified"
from   = ["u_core_ctrl.hold_*"]
reason = "the status snapshot is held while the acknowledge is high and read after its synchronized copy"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops take their scan twins after the floorplan and chains are stitched after placement"

# ============================================================================
# Power
# ============================================================================
# Bump feed points on every M9 strap, 40 um apart on each rail and offset
# by 20 um between the rails. They are the list that the grid stage writes
# to build/smj_top/reports/feed_points.toml, and make top-sources fails
# until they are copied here again after the die has changed.
[power]
mode = "func"
sources.VDD = [
    ["M9", 31.08, 41.1], ["M9", 31.08, 81.1], ["M9", 31.08, 121.1], ["M9", 31.08, 161.1], ["M9", 31.08, 201.1], ["M9", 31.08, 241.1],
    ["M9", 71.08, 41.1], ["M9", 71.08, 81.1], ["M9", 71.08, 121.1], ["M9", 71.08, 161.1], ["M9", 71.08, 201.1], ["M9", 71.08, 241.1],
    ["M9", 111.08, 41.1], ["M9", 111.08, 81.1], ["M9", 111.08, 121.1], ["M9", 111.08, 161.1], ["M9", 111.08, 201.1], ["M9", 111.08, 241.1],
    ["M9", 151.08, 41.1], ["M9", 151.08, 81.1], ["M9", 151.08, 121.1], ["M9", 151.08, 161.1], ["M9", 151.08, 201.1], ["M9", 151.08, 241.1],
    ["M9", 191.08, 41.1], ["M9", 191.08, 81.1], ["M9", 191.08, 121.1], ["M9", 191.08, 161.1], ["M9", 191.08, 201.1], ["M9", 191.08, 241.1],
    ["M9", 231.08, 41.1], ["M9", 231.08, 81.1], ["M9", 231.08, 121.1], ["M9", 231.08, 161.1], ["M9", 231.08, 201.1], ["M9", 231.08, 241.1],
    ["M9", 271.08, 41.1], ["M9", 271.08, 81.1], ["M9", 271.08, 121.1], ["M9", 271.08, 161.1], ["M9", 271.08, 201.1], ["M9", 271.08, 241.1],
    ["M9", 311.08, 41.1], ["M9", 311.08, 81.1], ["M9", 311.08, 121.1], ["M9", 311.08, 161.1], ["M9", 311.08, 201.1], ["M9", 311.08, 241.1],
]
sources.VSS = [
    ["M9", 11.08, 21.1], ["M9", 11.08, 61.1], ["M9", 11.08, 101.1], ["M9", 11.08, 141.1], ["M9", 11.08, 181.1], ["M9", 11.08, 221.1],
    ["M9", 51.08, 21.1], ["M9", 51.08, 61.1], ["M9", 51.08, 101.1], ["M9", 51.08, 141.1], ["M9", 51.08, 181.1], ["M9", 51.08, 221.1],
    ["M9", 91.08, 21.1], ["M9", 91.08, 61.1], ["M9", 91.08, 101.1], ["M9", 91.08, 141.1], ["M9", 91.08, 181.1], ["M9", 91.08, 221.1],
    ["M9", 131.08, 21.1], ["M9", 131.08, 61.1], ["M9", 131.08, 101.1], ["M9", 131.08, 141.1], ["M9", 131.08, 181.1], ["M9", 131.08, 221.1],
    ["M9", 171.08, 21.1], ["M9", 171.08, 61.1], ["M9", 171.08, 101.1], ["M9", 171.08, 141.1], ["M9", 171.08, 181.1], ["M9", 171.08, 221.1],
    ["M9", 211.08, 21.1], ["M9", 211.08, 61.1], ["M9", 211.08, 101.1], ["M9", 211.08, 141.1], ["M9", 211.08, 181.1], ["M9", 211.08, 221.1],
    ["M9", 251.08, 21.1], ["M9", 251.08, 61.1], ["M9", 251.08, 101.1], ["M9", 251.08, 141.1], ["M9", 251.08, 181.1], ["M9", 251.08, 221.1],
    ["M9", 291.08, 21.1], ["M9", 291.08, 61.1], ["M9", 291.08, 101.1], ["M9", 291.08, 141.1], ["M9", 291.08, 181.1], ["M9", 291.08, 221.1],
]

# ============================================================================
# Goals of the project
# ============================================================================
# Sustained rates over consecutive full runs and groups, after the buffers
# have filled, beside the locked peak figures.
[[goal]]
figure = "bench_ingest_sustained_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_result_sustained_per_cycle"
min    = 4.0
