kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["pq_*"]
modes = ["func"]
input_ns = [0.0, 0.546]
output_ns = [0.0, 0.546]

[[timing.port]]
name = ["pa_*"]
modes = ["func"]
output_ns = [0.0, 0.546]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.2

[[goal]]
figure = "bench_event_rate"
min = 1.0

[[goal]]
figure = "bench_query_rate"
min = 1.0

[[goal]]
figure = "bench_pacing_latency_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 46950

[[goal]]
figure = "power_mw"
max = 184.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
