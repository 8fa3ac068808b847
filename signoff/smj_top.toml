# ----------------------------------------------------------------------------
# smj_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/smj_top.limits.toml"
design = "design.json"

# The top's layout holds four lanes' GDS, so the layout checks get three
# times the default time.
patience = 3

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
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["rw_addr[0]", "rw_addr[1]", "rw_addr[2]", "rw_addr[3]", "rw_addr[4]",
          "rr_req_addr[0]", "rr_req_addr[1]", "rr_req_addr[2]", "rr_req_addr[3]", "rr_req_addr[4]"]
reason = "fabric addresses step in 32-byte beats, so their bits 4:0 are always 0"

[[allow]]
what   = "constant_output"
names  = ["rr_req_beats[3]", "rr_req_beats[4]", "rr_req_beats[5]", "rr_req_beats[6]"]
reason = "a read request asks for at most the 4 beats of a lane's response buffer, so bits 6:3 of the 1 to 64 beat field stay 0"

[[allow]]
what   = "unread_input"
names  = ["csr_addr[0]", "csr_addr[1]"]
reason = "the registers are 32 bits wide and bits 1:0 of their byte address are ignored"

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[3]", "csr_wdata[4]"]
reason = "no writable register has bit 3 or 4: CTRL uses bits 2:0 and RUN_BASE bits 31:5"

[[allow]]
what   = "unread_input"
names  = ["rr_rsp_last"]
reason = "the run read adapter counts each request's beats itself, so the fabric's last flag carries nothing new"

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
# Bump feed points on every other M9 strap of each rail, 40 um apart along
# it and offset by 20 um between the rails. They are the list that the grid stage writes
# to build/smj_top/reports/feed_points.toml, and make top-sources fails
# until they are copied here again after the die has changed.
[power]
mode = "func"
sources.VDD = [
    ["M9", 21.08, 41.1], ["M9", 21.08, 81.1], ["M9", 21.08, 121.1], ["M9", 21.08, 161.1], ["M9", 21.08, 201.1], ["M9", 21.08, 241.1],
    ["M9", 61.08, 41.1], ["M9", 61.08, 81.1], ["M9", 61.08, 121.1], ["M9", 61.08, 161.1], ["M9", 61.08, 201.1], ["M9", 61.08, 241.1],
    ["M9", 101.08, 41.1], ["M9", 101.08, 81.1], ["M9", 101.08, 121.1], ["M9", 101.08, 161.1], ["M9", 101.08, 201.1], ["M9", 101.08, 241.1],
    ["M9", 141.08, 41.1], ["M9", 141.08, 81.1], ["M9", 141.08, 121.1], ["M9", 141.08, 161.1], ["M9", 141.08, 201.1], ["M9", 141.08, 241.1],
    ["M9", 181.08, 41.1], ["M9", 181.08, 81.1], ["M9", 181.08, 121.1], ["M9", 181.08, 161.1], ["M9", 181.08, 201.1], ["M9", 181.08, 241.1],
    ["M9", 221.08, 41.1], ["M9", 221.08, 81.1], ["M9", 221.08, 121.1], ["M9", 221.08, 161.1], ["M9", 221.08, 201.1], ["M9", 221.08, 241.1],
    ["M9", 261.08, 41.1], ["M9", 261.08, 81.1], ["M9", 261.08, 121.1], ["M9", 261.08, 161.1], ["M9", 261.08, 201.1], ["M9", 261.08, 241.1],
    ["M9", 301.08, 41.1], ["M9", 301.08, 81.1], ["M9", 301.08, 121.1], ["M9", 301.08, 161.1], ["M9", 301.08, 201.1], ["M9", 301.08, 241.1],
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
# Extra runs
# ============================================================================
# design.json holds twelve runs of the bench, the most it may list. The
# power-on reset run is the same bench with a plusarg of its own.
[[extra_bench]]
top       = "smj_tb"
files     = ["tb/smj_tb_pkg.sv", "tb/smj_fabric_model.sv", "tb/smj_tuple_source.sv", "tb/smj_pair_sink.sv",
             "tb/smj_csr_host.sv", "tb/smj_neighbor_bus.sv", "tb/smj_port_monitor.sv", "tb/smj_scoreboard.sv",
             "tb/smj_tb.sv"]
plusargs  = ["+test=por"]
timescale = "1ns/1ps"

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
