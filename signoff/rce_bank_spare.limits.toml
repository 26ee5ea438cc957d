kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

[[goal]]
figure = "bench_rate_loop_cycles"
max = 18

[[goal]]
figure = "die_area_um2"
max = 6600

[[goal]]
figure = "power_mw"
max = 39.0
