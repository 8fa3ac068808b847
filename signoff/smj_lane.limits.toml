# ----------------------------------------------------------------------------
# smj_lane.limits.toml  Lane partition limits from the specification
# ----------------------------------------------------------------------------
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Outline frozen at RTL freeze: 150.012 x 81.000 um, from the 54% starting
# utilization
[[goal]]
figure = "die_area_um2"
min = 12150.0
max = 12152.0
