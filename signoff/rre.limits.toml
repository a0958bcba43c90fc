kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated macro power
[power.macro_mw]
fakeram_256x64 = 1.2
fakeregfile_128x64 = 1.8
fakeregfile_64x64 = 1.8
fakeregfile_32x46 = 1.8

# clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# port budgets
[[timing.port]]
name = "mac_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "dec_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "buf_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "sts_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

[[timing.port]]
name = "time_base*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]

# throughput, latency and test time
[[goal]]
figure = "bench_segment_rate"
min = 1.0

[[goal]]
figure = "bench_pdu_latency_cycles"
max = 14

[[goal]]
figure = "bench_mbist_cycles"
max = 50000

# outline fixed at RTL freeze: 1.5:1 at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35047.1

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.48
max = 1.52
