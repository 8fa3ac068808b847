# ----------------------------------------------------------------------------
# smj_top.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/smj_top.limits.toml", "signoff/smj_top.common.toml"]
design = "design.json"

[files]
synth = "build/smj_top/synth.v"
def   = "build/smj_top/final.def"
gds   = "build/smj_top/final.gds"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["rr_req_beats[3]", "rr_req_beats[4]", "rr_req_beats[5]", "rr_req_beats[6]"]
reason = "a read request asks for at most the 5 beats of a lane's response buffer, so bits 6:3 of the 1 to 64 beat field stay 0"

# ============================================================================
# Goals of the project
# ============================================================================
[[goal]]
figure = "bench_old_stream_per_cycle"
min    = 1.0

# ============================================================================
# Extra runs
# ============================================================================
# design.json holds twelve runs of the bench, the most it may list. The
# power-on reset run and the two aborts with read beats still owed are the
# same bench with a plusarg of their own.
[[extra_bench]]
top       = "smj_tb"
files     = ["tb/smj_tb_pkg.sv", "tb/smj_fabric_model.sv", "tb/smj_tuple_source.sv", "tb/smj_pair_sink.sv",
             "tb/smj_csr_host.sv", "tb/smj_neighbor_bus.sv", "tb/smj_port_monitor.sv", "tb/smj_scoreboard.sv",
             "tb/smj_tb.sv"]
plusargs  = ["+test=por"]
timescale = "1ns/1ps"

[[extra_bench]]
top       = "smj_tb"
files     = ["tb/smj_tb_pkg.sv", "tb/smj_fabric_model.sv", "tb/smj_tuple_source.sv", "tb/smj_pair_sink.sv",
             "tb/smj_csr_host.sv", "tb/smj_neighbor_bus.sv", "tb/smj_port_monitor.sv", "tb/smj_scoreboard.sv",
             "tb/smj_tb.sv"]
plusargs  = ["+test=abort_por"]
timescale = "1ns/1ps"

[[extra_bench]]
top       = "smj_tb"
files     = ["tb/smj_tb_pkg.sv", "tb/smj_fabric_model.sv", "tb/smj_tuple_source.sv", "tb/smj_pair_sink.sv",
             "tb/smj_csr_host.sv", "tb/smj_neighbor_bus.sv", "tb/smj_port_monitor.sv", "tb/smj_scoreboard.sv",
             "tb/smj_tb.sv"]
plusargs  = ["+test=abort_wrap"]
timescale = "1ns/1ps"
