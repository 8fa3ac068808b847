# ----------------------------------------------------------------------------
# smj_top.limits.toml  Top level limits from the specification
# ----------------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Functional port budgets
# The outside takes the period less the engine's own budget.
[[timing.port]]
name = "rw_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rr_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tin_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pw_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pe_*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Drivers and loads of all other ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and pair loop
[[goal]]
figure = "bench_ingest_peak_per_cycle"
min = 4.0

[[goal]]
figure = "bench_result_peak_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_pair_issue_cycles"
max = 7

# Die frozen at RTL freeze: 320.166 x 250.560 um, about 1.3:1, long side
# east-west
[[goal]]
figure = "die_area_um2"
min = 80220.0
max = 80222.0

# Release 1.1 area and power recovery of the top: standard-cell area and
# workload power (release 1.0: 11,243.8 um2 and 198.2 mW)
[[goal]]
figure = "cell_area_um2"
max = 9500.0

[[goal]]
figure = "power_mw"
max = 195.0
