# ----------------------------------------------------------------------------
# smj_top.common.toml  Sign-off settings shared by the top and its ECO
# ----------------------------------------------------------------------------

# The top's layout holds four lanes' GDS, so the layout checks get three
# times the default time.
patience = 3

[vars]
lane_lef     = "build/smj_lane/views/smj_lane.lef"
lane_slow    = "build/smj_lane/views/smj_lane_ss.lib"
lane_typical = "build/smj_lane/views/smj_lane_tt.lib"
lane_fast    = "build/smj_lane/views/smj_lane_ff.lib"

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
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0, 60]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 60]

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
reason = "every reset pin enters a two-flop synchronizer on its own clock, for assertion and release, and reg_rst_n a second one on core_clk for the power-up detection"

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
# Bump feed points, one bump a line, on every other M9 strap of each rail.
# Bumps are 40 um apart along a strap and offset by 20 um between the
# rails, and each feeds its strap at points 2 um apart over its 16 um pad.
# They are the list that the grid stage writes to
# build/smj_top/reports/feed_points.toml, and make top-sources fails until
# they are copied here again after the die has changed.
[power]
mode = "func"
sources.VDD = [
    ["M9", 21.08, 19.7], ["M9", 21.08, 21.7], ["M9", 21.08, 23.7], ["M9", 21.08, 25.7], ["M9", 21.08, 27.7], ["M9", 21.08, 29.7], ["M9", 21.08, 31.7], ["M9", 21.08, 33.7], ["M9", 21.08, 35.7],
    ["M9", 21.08, 59.7], ["M9", 21.08, 61.7], ["M9", 21.08, 63.7], ["M9", 21.08, 65.7], ["M9", 21.08, 67.7], ["M9", 21.08, 69.7], ["M9", 21.08, 71.7], ["M9", 21.08, 73.7], ["M9", 21.08, 75.7],
    ["M9", 21.08, 99.7], ["M9", 21.08, 101.7], ["M9", 21.08, 103.7], ["M9", 21.08, 105.7], ["M9", 21.08, 107.7], ["M9", 21.08, 109.7], ["M9", 21.08, 111.7], ["M9", 21.08, 113.7], ["M9", 21.08, 115.7],
    ["M9", 21.08, 139.7], ["M9", 21.08, 141.7], ["M9", 21.08, 143.7], ["M9", 21.08, 145.7], ["M9", 21.08, 147.7], ["M9", 21.08, 149.7], ["M9", 21.08, 151.7], ["M9", 21.08, 153.7], ["M9", 21.08, 155.7],
    ["M9", 21.08, 179.7], ["M9", 21.08, 181.7], ["M9", 21.08, 183.7], ["M9", 21.08, 185.7], ["M9", 21.08, 187.7], ["M9", 21.08, 189.7], ["M9", 21.08, 191.7], ["M9", 21.08, 193.7], ["M9", 21.08, 195.7],
    ["M9", 21.08, 219.7], ["M9", 21.08, 221.7], ["M9", 21.08, 223.7], ["M9", 21.08, 225.7], ["M9", 21.08, 227.7], ["M9", 21.08, 229.7], ["M9", 21.08, 231.7], ["M9", 21.08, 233.7], ["M9", 21.08, 235.7],
    ["M9", 61.08, 19.7], ["M9", 61.08, 21.7], ["M9", 61.08, 23.7], ["M9", 61.08, 25.7], ["M9", 61.08, 27.7], ["M9", 61.08, 29.7], ["M9", 61.08, 31.7], ["M9", 61.08, 33.7], ["M9", 61.08, 35.7],
    ["M9", 61.08, 59.7], ["M9", 61.08, 61.7], ["M9", 61.08, 63.7], ["M9", 61.08, 65.7], ["M9", 61.08, 67.7], ["M9", 61.08, 69.7], ["M9", 61.08, 71.7], ["M9", 61.08, 73.7], ["M9", 61.08, 75.7],
    ["M9", 61.08, 99.7], ["M9", 61.08, 101.7], ["M9", 61.08, 103.7], ["M9", 61.08, 105.7], ["M9", 61.08, 107.7], ["M9", 61.08, 109.7], ["M9", 61.08, 111.7], ["M9", 61.08, 113.7], ["M9", 61.08, 115.7],
    ["M9", 61.08, 139.7], ["M9", 61.08, 141.7], ["M9", 61.08, 143.7], ["M9", 61.08, 145.7], ["M9", 61.08, 147.7], ["M9", 61.08, 149.7], ["M9", 61.08, 151.7], ["M9", 61.08, 153.7], ["M9", 61.08, 155.7],
    ["M9", 61.08, 179.7], ["M9", 61.08, 181.7], ["M9", 61.08, 183.7], ["M9", 61.08, 185.7], ["M9", 61.08, 187.7], ["M9", 61.08, 189.7], ["M9", 61.08, 191.7], ["M9", 61.08, 193.7], ["M9", 61.08, 195.7],
    ["M9", 61.08, 219.7], ["M9", 61.08, 221.7], ["M9", 61.08, 223.7], ["M9", 61.08, 225.7], ["M9", 61.08, 227.7], ["M9", 61.08, 229.7], ["M9", 61.08, 231.7], ["M9", 61.08, 233.7], ["M9", 61.08, 235.7],
    ["M9", 101.08, 19.7], ["M9", 101.08, 21.7], ["M9", 101.08, 23.7], ["M9", 101.08, 25.7], ["M9", 101.08, 27.7], ["M9", 101.08, 29.7], ["M9", 101.08, 31.7], ["M9", 101.08, 33.7], ["M9", 101.08, 35.7],
    ["M9", 101.08, 59.7], ["M9", 101.08, 61.7], ["M9", 101.08, 63.7], ["M9", 101.08, 65.7], ["M9", 101.08, 67.7], ["M9", 101.08, 69.7], ["M9", 101.08, 71.7], ["M9", 101.08, 73.7], ["M9", 101.08, 75.7],
    ["M9", 101.08, 99.7], ["M9", 101.08, 101.7], ["M9", 101.08, 103.7], ["M9", 101.08, 105.7], ["M9", 101.08, 107.7], ["M9", 101.08, 109.7], ["M9", 101.08, 111.7], ["M9", 101.08, 113.7], ["M9", 101.08, 115.7],
    ["M9", 101.08, 139.7], ["M9", 101.08, 141.7], ["M9", 101.08, 143.7], ["M9", 101.08, 145.7], ["M9", 101.08, 147.7], ["M9", 101.08, 149.7], ["M9", 101.08, 151.7], ["M9", 101.08, 153.7], ["M9", 101.08, 155.7],
    ["M9", 101.08, 179.7], ["M9", 101.08, 181.7], ["M9", 101.08, 183.7], ["M9", 101.08, 185.7], ["M9", 101.08, 187.7], ["M9", 101.08, 189.7], ["M9", 101.08, 191.7], ["M9", 101.08, 193.7], ["M9", 101.08, 195.7],
    ["M9", 101.08, 219.7], ["M9", 101.08, 221.7], ["M9", 101.08, 223.7], ["M9", 101.08, 225.7], ["M9", 101.08, 227.7], ["M9", 101.08, 229.7], ["M9", 101.08, 231.7], ["M9", 101.08, 233.7], ["M9", 101.08, 235.7],
    ["M9", 141.08, 19.7], ["M9", 141.08, 21.7], ["M9", 141.08, 23.7], ["M9", 141.08, 25.7], ["M9", 141.08, 27.7], ["M9", 141.08, 29.7], ["M9", 141.08, 31.7], ["M9", 141.08, 33.7], ["M9", 141.08, 35.7],
    ["M9", 141.08, 59.7], ["M9", 141.08, 61.7], ["M9", 141.08, 63.7], ["M9", 141.08, 65.7], ["M9", 141.08, 67.7], ["M9", 141.08, 69.7], ["M9", 141.08, 71.7], ["M9", 141.08, 73.7], ["M9", 141.08, 75.7],
    ["M9", 141.08, 99.7], ["M9", 141.08, 101.7], ["M9", 141.08, 103.7], ["M9", 141.08, 105.7], ["M9", 141.08, 107.7], ["M9", 141.08, 109.7], ["M9", 141.08, 111.7], ["M9", 141.08, 113.7], ["M9", 141.08, 115.7],
    ["M9", 141.08, 139.7], ["M9", 141.08, 141.7], ["M9", 141.08, 143.7], ["M9", 141.08, 145.7], ["M9", 141.08, 147.7], ["M9", 141.08, 149.7], ["M9", 141.08, 151.7], ["M9", 141.08, 153.7], ["M9", 141.08, 155.7],
    ["M9", 141.08, 179.7], ["M9", 141.08, 181.7], ["M9", 141.08, 183.7], ["M9", 141.08, 185.7], ["M9", 141.08, 187.7], ["M9", 141.08, 189.7], ["M9", 141.08, 191.7], ["M9", 141.08, 193.7], ["M9", 141.08, 195.7],
    ["M9", 141.08, 219.7], ["M9", 141.08, 221.7], ["M9", 141.08, 223.7], ["M9", 141.08, 225.7], ["M9", 141.08, 227.7], ["M9", 141.08, 229.7], ["M9", 141.08, 231.7], ["M9", 141.08, 233.7], ["M9", 141.08, 235.7],
    ["M9", 181.08, 19.7], ["M9", 181.08, 21.7], ["M9", 181.08, 23.7], ["M9", 181.08, 25.7], ["M9", 181.08, 27.7], ["M9", 181.08, 29.7], ["M9", 181.08, 31.7], ["M9", 181.08, 33.7], ["M9", 181.08, 35.7],
    ["M9", 181.08, 59.7], ["M9", 181.08, 61.7], ["M9", 181.08, 63.7], ["M9", 181.08, 65.7], ["M9", 181.08, 67.7], ["M9", 181.08, 69.7], ["M9", 181.08, 71.7], ["M9", 181.08, 73.7], ["M9", 181.08, 75.7],
    ["M9", 181.08, 99.7], ["M9", 181.08, 101.7], ["M9", 181.08, 103.7], ["M9", 181.08, 105.7], ["M9", 181.08, 107.7], ["M9", 181.08, 109.7], ["M9", 181.08, 111.7], ["M9", 181.08, 113.7], ["M9", 181.08, 115.7],
    ["M9", 181.08, 139.7], ["M9", 181.08, 141.7], ["M9", 181.08, 143.7], ["M9", 181.08, 145.7], ["M9", 181.08, 147.7], ["M9", 181.08, 149.7], ["M9", 181.08, 151.7], ["M9", 181.08, 153.7], ["M9", 181.08, 155.7],
    ["M9", 181.08, 179.7], ["M9", 181.08, 181.7], ["M9", 181.08, 183.7], ["M9", 181.08, 185.7], ["M9", 181.08, 187.7], ["M9", 181.08, 189.7], ["M9", 181.08, 191.7], ["M9", 181.08, 193.7], ["M9", 181.08, 195.7],
    ["M9", 181.08, 219.7], ["M9", 181.08, 221.7], ["M9", 181.08, 223.7], ["M9", 181.08, 225.7], ["M9", 181.08, 227.7], ["M9", 181.08, 229.7], ["M9", 181.08, 231.7], ["M9", 181.08, 233.7], ["M9", 181.08, 235.7],
    ["M9", 221.08, 19.7], ["M9", 221.08, 21.7], ["M9", 221.08, 23.7], ["M9", 221.08, 25.7], ["M9", 221.08, 27.7], ["M9", 221.08, 29.7], ["M9", 221.08, 31.7], ["M9", 221.08, 33.7], ["M9", 221.08, 35.7],
    ["M9", 221.08, 59.7], ["M9", 221.08, 61.7], ["M9", 221.08, 63.7], ["M9", 221.08, 65.7], ["M9", 221.08, 67.7], ["M9", 221.08, 69.7], ["M9", 221.08, 71.7], ["M9", 221.08, 73.7], ["M9", 221.08, 75.7],
    ["M9", 221.08, 99.7], ["M9", 221.08, 101.7], ["M9", 221.08, 103.7], ["M9", 221.08, 105.7], ["M9", 221.08, 107.7], ["M9", 221.08, 109.7], ["M9", 221.08, 111.7], ["M9", 221.08, 113.7], ["M9", 221.08, 115.7],
    ["M9", 221.08, 139.7], ["M9", 221.08, 141.7], ["M9", 221.08, 143.7], ["M9", 221.08, 145.7], ["M9", 221.08, 147.7], ["M9", 221.08, 149.7], ["M9", 221.08, 151.7], ["M9", 221.08, 153.7], ["M9", 221.08, 155.7],
    ["M9", 221.08, 179.7], ["M9", 221.08, 181.7], ["M9", 221.08, 183.7], ["M9", 221.08, 185.7], ["M9", 221.08, 187.7], ["M9", 221.08, 189.7], ["M9", 221.08, 191.7], ["M9", 221.08, 193.7], ["M9", 221.08, 195.7],
    ["M9", 221.08, 219.7], ["M9", 221.08, 221.7], ["M9", 221.08, 223.7], ["M9", 221.08, 225.7], ["M9", 221.08, 227.7], ["M9", 221.08, 229.7], ["M9", 221.08, 231.7], ["M9", 221.08, 233.7], ["M9", 221.08, 235.7],
    ["M9", 261.08, 19.7], ["M9", 261.08, 21.7], ["M9", 261.08, 23.7], ["M9", 261.08, 25.7], ["M9", 261.08, 27.7], ["M9", 261.08, 29.7], ["M9", 261.08, 31.7], ["M9", 261.08, 33.7], ["M9", 261.08, 35.7],
    ["M9", 261.08, 59.7], ["M9", 261.08, 61.7], ["M9", 261.08, 63.7], ["M9", 261.08, 65.7], ["M9", 261.08, 67.7], ["M9", 261.08, 69.7], ["M9", 261.08, 71.7], ["M9", 261.08, 73.7], ["M9", 261.08, 75.7],
    ["M9", 261.08, 99.7], ["M9", 261.08, 101.7], ["M9", 261.08, 103.7], ["M9", 261.08, 105.7], ["M9", 261.08, 107.7], ["M9", 261.08, 109.7], ["M9", 261.08, 111.7], ["M9", 261.08, 113.7], ["M9", 261.08, 115.7],
    ["M9", 261.08, 139.7], ["M9", 261.08, 141.7], ["M9", 261.08, 143.7], ["M9", 261.08, 145.7], ["M9", 261.08, 147.7], ["M9", 261.08, 149.7], ["M9", 261.08, 151.7], ["M9", 261.08, 153.7], ["M9", 261.08, 155.7],
    ["M9", 261.08, 179.7], ["M9", 261.08, 181.7], ["M9", 261.08, 183.7], ["M9", 261.08, 185.7], ["M9", 261.08, 187.7], ["M9", 261.08, 189.7], ["M9", 261.08, 191.7], ["M9", 261.08, 193.7], ["M9", 261.08, 195.7],
    ["M9", 261.08, 219.7], ["M9", 261.08, 221.7], ["M9", 261.08, 223.7], ["M9", 261.08, 225.7], ["M9", 261.08, 227.7], ["M9", 261.08, 229.7], ["M9", 261.08, 231.7], ["M9", 261.08, 233.7], ["M9", 261.08, 235.7],
    ["M9", 301.08, 19.7], ["M9", 301.08, 21.7], ["M9", 301.08, 23.7], ["M9", 301.08, 25.7], ["M9", 301.08, 27.7], ["M9", 301.08, 29.7], ["M9", 301.08, 31.7], ["M9", 301.08, 33.7], ["M9", 301.08, 35.7],
    ["M9", 301.08, 59.7], ["M9", 301.08, 61.7], ["M9", 301.08, 63.7], ["M9", 301.08, 65.7], ["M9", 301.08, 67.7], ["M9", 301.08, 69.7], ["M9", 301.08, 71.7], ["M9", 301.08, 73.7], ["M9", 301.08, 75.7],
    ["M9", 301.08, 99.7], ["M9", 301.08, 101.7], ["M9", 301.08, 103.7], ["M9", 301.08, 105.7], ["M9", 301.08, 107.7], ["M9", 301.08, 109.7], ["M9", 301.08, 111.7], ["M9", 301.08, 113.7], ["M9", 301.08, 115.7],
    ["M9", 301.08, 139.7], ["M9", 301.08, 141.7], ["M9", 301.08, 143.7], ["M9", 301.08, 145.7], ["M9", 301.08, 147.7], ["M9", 301.08, 149.7], ["M9", 301.08, 151.7], ["M9", 301.08, 153.7], ["M9", 301.08, 155.7],
    ["M9", 301.08, 179.7], ["M9", 301.08, 181.7], ["M9", 301.08, 183.7], ["M9", 301.08, 185.7], ["M9", 301.08, 187.7], ["M9", 301.08, 189.7], ["M9", 301.08, 191.7], ["M9", 301.08, 193.7], ["M9", 301.08, 195.7],
    ["M9", 301.08, 219.7], ["M9", 301.08, 221.7], ["M9", 301.08, 223.7], ["M9", 301.08, 225.7], ["M9", 301.08, 227.7], ["M9", 301.08, 229.7], ["M9", 301.08, 231.7], ["M9", 301.08, 233.7], ["M9", 301.08, 235.7],
]
sources.VSS = [
    ["M9", 11.08, 3.7], ["M9", 11.08, 5.7], ["M9", 11.08, 7.7], ["M9", 11.08, 9.7], ["M9", 11.08, 11.7], ["M9", 11.08, 13.7], ["M9", 11.08, 15.7],
    ["M9", 11.08, 39.7], ["M9", 11.08, 41.7], ["M9", 11.08, 43.7], ["M9", 11.08, 45.7], ["M9", 11.08, 47.7], ["M9", 11.08, 49.7], ["M9", 11.08, 51.7], ["M9", 11.08, 53.7], ["M9", 11.08, 55.7],
    ["M9", 11.08, 79.7], ["M9", 11.08, 81.7], ["M9", 11.08, 83.7], ["M9", 11.08, 85.7], ["M9", 11.08, 87.7], ["M9", 11.08, 89.7], ["M9", 11.08, 91.7], ["M9", 11.08, 93.7], ["M9", 11.08, 95.7],
    ["M9", 11.08, 119.7], ["M9", 11.08, 121.7], ["M9", 11.08, 123.7], ["M9", 11.08, 125.7], ["M9", 11.08, 127.7], ["M9", 11.08, 129.7], ["M9", 11.08, 131.7], ["M9", 11.08, 133.7], ["M9", 11.08, 135.7],
    ["M9", 11.08, 159.7], ["M9", 11.08, 161.7], ["M9", 11.08, 163.7], ["M9", 11.08, 165.7], ["M9", 11.08, 167.7], ["M9", 11.08, 169.7], ["M9", 11.08, 171.7], ["M9", 11.08, 173.7], ["M9", 11.08, 175.7],
    ["M9", 11.08, 199.7], ["M9", 11.08, 201.7], ["M9", 11.08, 203.7], ["M9", 11.08, 205.7], ["M9", 11.08, 207.7], ["M9", 11.08, 209.7], ["M9", 11.08, 211.7], ["M9", 11.08, 213.7], ["M9", 11.08, 215.7],
    ["M9", 11.08, 239.7], ["M9", 11.08, 241.7], ["M9", 11.08, 243.7], ["M9", 11.08, 245.7], ["M9", 11.08, 247.7],
    ["M9", 51.08, 3.7], ["M9", 51.08, 5.7], ["M9", 51.08, 7.7], ["M9", 51.08, 9.7], ["M9", 51.08, 11.7], ["M9", 51.08, 13.7], ["M9", 51.08, 15.7],
    ["M9", 51.08, 39.7], ["M9", 51.08, 41.7], ["M9", 51.08, 43.7], ["M9", 51.08, 45.7], ["M9", 51.08, 47.7], ["M9", 51.08, 49.7], ["M9", 51.08, 51.7], ["M9", 51.08, 53.7], ["M9", 51.08, 55.7],
    ["M9", 51.08, 79.7], ["M9", 51.08, 81.7], ["M9", 51.08, 83.7], ["M9", 51.08, 85.7], ["M9", 51.08, 87.7], ["M9", 51.08, 89.7], ["M9", 51.08, 91.7], ["M9", 51.08, 93.7], ["M9", 51.08, 95.7],
    ["M9", 51.08, 119.7], ["M9", 51.08, 121.7], ["M9", 51.08, 123.7], ["M9", 51.08, 125.7], ["M9", 51.08, 127.7], ["M9", 51.08, 129.7], ["M9", 51.08, 131.7], ["M9", 51.08, 133.7], ["M9", 51.08, 135.7],
    ["M9", 51.08, 159.7], ["M9", 51.08, 161.7], ["M9", 51.08, 163.7], ["M9", 51.08, 165.7], ["M9", 51.08, 167.7], ["M9", 51.08, 169.7], ["M9", 51.08, 171.7], ["M9", 51.08, 173.7], ["M9", 51.08, 175.7],
    ["M9", 51.08, 199.7], ["M9", 51.08, 201.7], ["M9", 51.08, 203.7], ["M9", 51.08, 205.7], ["M9", 51.08, 207.7], ["M9", 51.08, 209.7], ["M9", 51.08, 211.7], ["M9", 51.08, 213.7], ["M9", 51.08, 215.7],
    ["M9", 51.08, 239.7], ["M9", 51.08, 241.7], ["M9", 51.08, 243.7], ["M9", 51.08, 245.7], ["M9", 51.08, 247.7],
    ["M9", 91.08, 3.7], ["M9", 91.08, 5.7], ["M9", 91.08, 7.7], ["M9", 91.08, 9.7], ["M9", 91.08, 11.7], ["M9", 91.08, 13.7], ["M9", 91.08, 15.7],
    ["M9", 91.08, 39.7], ["M9", 91.08, 41.7], ["M9", 91.08, 43.7], ["M9", 91.08, 45.7], ["M9", 91.08, 47.7], ["M9", 91.08, 49.7], ["M9", 91.08, 51.7], ["M9", 91.08, 53.7], ["M9", 91.08, 55.7],
    ["M9", 91.08, 79.7], ["M9", 91.08, 81.7], ["M9", 91.08, 83.7], ["M9", 91.08, 85.7], ["M9", 91.08, 87.7], ["M9", 91.08, 89.7], ["M9", 91.08, 91.7], ["M9", 91.08, 93.7], ["M9", 91.08, 95.7],
    ["M9", 91.08, 119.7], ["M9", 91.08, 121.7], ["M9", 91.08, 123.7], ["M9", 91.08, 125.7], ["M9", 91.08, 127.7], ["M9", 91.08, 129.7], ["M9", 91.08, 131.7], ["M9", 91.08, 133.7], ["M9", 91.08, 135.7],
    ["M9", 91.08, 159.7], ["M9", 91.08, 161.7], ["M9", 91.08, 163.7], ["M9", 91.08, 165.7], ["M9", 91.08, 167.7], ["M9", 91.08, 169.7], ["M9", 91.08, 171.7], ["M9", 91.08, 173.7], ["M9", 91.08, 175.7],
    ["M9", 91.08, 199.7], ["M9", 91.08, 201.7], ["M9", 91.08, 203.7], ["M9", 91.08, 205.7], ["M9", 91.08, 207.7], ["M9", 91.08, 209.7], ["M9", 91.08, 211.7], ["M9", 91.08, 213.7], ["M9", 91.08, 215.7],
    ["M9", 91.08, 239.7], ["M9", 91.08, 241.7], ["M9", 91.08, 243.7], ["M9", 91.08, 245.7], ["M9", 91.08, 247.7],
    ["M9", 131.08, 3.7], ["M9", 131.08, 5.7], ["M9", 131.08, 7.7], ["M9", 131.08, 9.7], ["M9", 131.08, 11.7], ["M9", 131.08, 13.7], ["M9", 131.08, 15.7],
    ["M9", 131.08, 39.7], ["M9", 131.08, 41.7], ["M9", 131.08, 43.7], ["M9", 131.08, 45.7], ["M9", 131.08, 47.7], ["M9", 131.08, 49.7], ["M9", 131.08, 51.7], ["M9", 131.08, 53.7], ["M9", 131.08, 55.7],
    ["M9", 131.08, 79.7], ["M9", 131.08, 81.7], ["M9", 131.08, 83.7], ["M9", 131.08, 85.7], ["M9", 131.08, 87.7], ["M9", 131.08, 89.7], ["M9", 131.08, 91.7], ["M9", 131.08, 93.7], ["M9", 131.08, 95.7],
    ["M9", 131.08, 119.7], ["M9", 131.08, 121.7], ["M9", 131.08, 123.7], ["M9", 131.08, 125.7], ["M9", 131.08, 127.7], ["M9", 131.08, 129.7], ["M9", 131.08, 131.7], ["M9", 131.08, 133.7], ["M9", 131.08, 135.7],
    ["M9", 131.08, 159.7], ["M9", 131.08, 161.7], ["M9", 131.08, 163.7], ["M9", 131.08, 165.7], ["M9", 131.08, 167.7], ["M9", 131.08, 169.7], ["M9", 131.08, 171.7], ["M9", 131.08, 173.7], ["M9", 131.08, 175.7],
    ["M9", 131.08, 199.7], ["M9", 131.08, 201.7], ["M9", 131.08, 203.7], ["M9", 131.08, 205.7], ["M9", 131.08, 207.7], ["M9", 131.08, 209.7], ["M9", 131.08, 211.7], ["M9", 131.08, 213.7], ["M9", 131.08, 215.7],
    ["M9", 131.08, 239.7], ["M9", 131.08, 241.7], ["M9", 131.08, 243.7], ["M9", 131.08, 245.7], ["M9", 131.08, 247.7],
    ["M9", 171.08, 3.7], ["M9", 171.08, 5.7], ["M9", 171.08, 7.7], ["M9", 171.08, 9.7], ["M9", 171.08, 11.7], ["M9", 171.08, 13.7], ["M9", 171.08, 15.7],
    ["M9", 171.08, 39.7], ["M9", 171.08, 41.7], ["M9", 171.08, 43.7], ["M9", 171.08, 45.7], ["M9", 171.08, 47.7], ["M9", 171.08, 49.7], ["M9", 171.08, 51.7], ["M9", 171.08, 53.7], ["M9", 171.08, 55.7],
    ["M9", 171.08, 79.7], ["M9", 171.08, 81.7], ["M9", 171.08, 83.7], ["M9", 171.08, 85.7], ["M9", 171.08, 87.7], ["M9", 171.08, 89.7], ["M9", 171.08, 91.7], ["M9", 171.08, 93.7], ["M9", 171.08, 95.7],
    ["M9", 171.08, 119.7], ["M9", 171.08, 121.7], ["M9", 171.08, 123.7], ["M9", 171.08, 125.7], ["M9", 171.08, 127.7], ["M9", 171.08, 129.7], ["M9", 171.08, 131.7], ["M9", 171.08, 133.7], ["M9", 171.08, 135.7],
    ["M9", 171.08, 159.7], ["M9", 171.08, 161.7], ["M9", 171.08, 163.7], ["M9", 171.08, 165.7], ["M9", 171.08, 167.7], ["M9", 171.08, 169.7], ["M9", 171.08, 171.7], ["M9", 171.08, 173.7], ["M9", 171.08, 175.7],
    ["M9", 171.08, 199.7], ["M9", 171.08, 201.7], ["M9", 171.08, 203.7], ["M9", 171.08, 205.7], ["M9", 171.08, 207.7], ["M9", 171.08, 209.7], ["M9", 171.08, 211.7], ["M9", 171.08, 213.7], ["M9", 171.08, 215.7],
    ["M9", 171.08, 239.7], ["M9", 171.08, 241.7], ["M9", 171.08, 243.7], ["M9", 171.08, 245.7], ["M9", 171.08, 247.7],
    ["M9", 211.08, 3.7], ["M9", 211.08, 5.7], ["M9", 211.08, 7.7], ["M9", 211.08, 9.7], ["M9", 211.08, 11.7], ["M9", 211.08, 13.7], ["M9", 211.08, 15.7],
    ["M9", 211.08, 39.7], ["M9", 211.08, 41.7], ["M9", 211.08, 43.7], ["M9", 211.08, 45.7], ["M9", 211.08, 47.7], ["M9", 211.08, 49.7], ["M9", 211.08, 51.7], ["M9", 211.08, 53.7], ["M9", 211.08, 55.7],
    ["M9", 211.08, 79.7], ["M9", 211.08, 81.7], ["M9", 211.08, 83.7], ["M9", 211.08, 85.7], ["M9", 211.08, 87.7], ["M9", 211.08, 89.7], ["M9", 211.08, 91.7], ["M9", 211.08, 93.7], ["M9", 211.08, 95.7],
    ["M9", 211.08, 119.7], ["M9", 211.08, 121.7], ["M9", 211.08, 123.7], ["M9", 211.08, 125.7], ["M9", 211.08, 127.7], ["M9", 211.08, 129.7], ["M9", 211.08, 131.7], ["M9", 211.08, 133.7], ["M9", 211.08, 135.7],
    ["M9", 211.08, 159.7], ["M9", 211.08, 161.7], ["M9", 211.08, 163.7], ["M9", 211.08, 165.7], ["M9", 211.08, 167.7], ["M9", 211.08, 169.7], ["M9", 211.08, 171.7], ["M9", 211.08, 173.7], ["M9", 211.08, 175.7],
    ["M9", 211.08, 199.7], ["M9", 211.08, 201.7], ["M9", 211.08, 203.7], ["M9", 211.08, 205.7], ["M9", 211.08, 207.7], ["M9", 211.08, 209.7], ["M9", 211.08, 211.7], ["M9", 211.08, 213.7], ["M9", 211.08, 215.7],
    ["M9", 211.08, 239.7], ["M9", 211.08, 241.7], ["M9", 211.08, 243.7], ["M9", 211.08, 245.7], ["M9", 211.08, 247.7],
    ["M9", 251.08, 3.7], ["M9", 251.08, 5.7], ["M9", 251.08, 7.7], ["M9", 251.08, 9.7], ["M9", 251.08, 11.7], ["M9", 251.08, 13.7], ["M9", 251.08, 15.7],
    ["M9", 251.08, 39.7], ["M9", 251.08, 41.7], ["M9", 251.08, 43.7], ["M9", 251.08, 45.7], ["M9", 251.08, 47.7], ["M9", 251.08, 49.7], ["M9", 251.08, 51.7], ["M9", 251.08, 53.7], ["M9", 251.08, 55.7],
    ["M9", 251.08, 79.7], ["M9", 251.08, 81.7], ["M9", 251.08, 83.7], ["M9", 251.08, 85.7], ["M9", 251.08, 87.7], ["M9", 251.08, 89.7], ["M9", 251.08, 91.7], ["M9", 251.08, 93.7], ["M9", 251.08, 95.7],
    ["M9", 251.08, 119.7], ["M9", 251.08, 121.7], ["M9", 251.08, 123.7], ["M9", 251.08, 125.7], ["M9", 251.08, 127.7], ["M9", 251.08, 129.7], ["M9", 251.08, 131.7], ["M9", 251.08, 133.7], ["M9", 251.08, 135.7],
    ["M9", 251.08, 159.7], ["M9", 251.08, 161.7], ["M9", 251.08, 163.7], ["M9", 251.08, 165.7], ["M9", 251.08, 167.7], ["M9", 251.08, 169.7], ["M9", 251.08, 171.7], ["M9", 251.08, 173.7], ["M9", 251.08, 175.7],
    ["M9", 251.08, 199.7], ["M9", 251.08, 201.7], ["M9", 251.08, 203.7], ["M9", 251.08, 205.7], ["M9", 251.08, 207.7], ["M9", 251.08, 209.7], ["M9", 251.08, 211.7], ["M9", 251.08, 213.7], ["M9", 251.08, 215.7],
    ["M9", 251.08, 239.7], ["M9", 251.08, 241.7], ["M9", 251.08, 243.7], ["M9", 251.08, 245.7], ["M9", 251.08, 247.7],
    ["M9", 291.08, 3.7], ["M9", 291.08, 5.7], ["M9", 291.08, 7.7], ["M9", 291.08, 9.7], ["M9", 291.08, 11.7], ["M9", 291.08, 13.7], ["M9", 291.08, 15.7],
    ["M9", 291.08, 39.7], ["M9", 291.08, 41.7], ["M9", 291.08, 43.7], ["M9", 291.08, 45.7], ["M9", 291.08, 47.7], ["M9", 291.08, 49.7], ["M9", 291.08, 51.7], ["M9", 291.08, 53.7], ["M9", 291.08, 55.7],
    ["M9", 291.08, 79.7], ["M9", 291.08, 81.7], ["M9", 291.08, 83.7], ["M9", 291.08, 85.7], ["M9", 291.08, 87.7], ["M9", 291.08, 89.7], ["M9", 291.08, 91.7], ["M9", 291.08, 93.7], ["M9", 291.08, 95.7],
    ["M9", 291.08, 119.7], ["M9", 291.08, 121.7], ["M9", 291.08, 123.7], ["M9", 291.08, 125.7], ["M9", 291.08, 127.7], ["M9", 291.08, 129.7], ["M9", 291.08, 131.7], ["M9", 291.08, 133.7], ["M9", 291.08, 135.7],
    ["M9", 291.08, 159.7], ["M9", 291.08, 161.7], ["M9", 291.08, 163.7], ["M9", 291.08, 165.7], ["M9", 291.08, 167.7], ["M9", 291.08, 169.7], ["M9", 291.08, 171.7], ["M9", 291.08, 173.7], ["M9", 291.08, 175.7],
    ["M9", 291.08, 199.7], ["M9", 291.08, 201.7], ["M9", 291.08, 203.7], ["M9", 291.08, 205.7], ["M9", 291.08, 207.7], ["M9", 291.08, 209.7], ["M9", 291.08, 211.7], ["M9", 291.08, 213.7], ["M9", 291.08, 215.7],
    ["M9", 291.08, 239.7], ["M9", 291.08, 241.7], ["M9", 291.08, 243.7], ["M9", 291.08, 245.7], ["M9", 291.08, 247.7],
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
