# Pontefract-RSQ, flat on ASAP7: the specification's limits

kind = "block"
kit = "asap7"

# about 82,000 cells planned, and all cell figures are estimates: the
# ceiling is twice that, 164,000 (size_ratio 1.0 below makes this figure the
# size check's bar itself)
cells = 164000

[limits]
ir_drop_pct = 2.5
size_ratio = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# no SRAM power model exists: assumed figures at 1.05 GHz
[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.2

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "mbist"]
period_ns = 1.904
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# ports: drive and load everywhere, budgets by interface
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cls_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ae_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "sw_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# the traffic manager sits across the die
[[timing.port]]
name = "tm_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput, latency and memory test, from the testbench
[[goal]]
figure = "bench_stream_gbps"
min = 268.8

[[goal]]
figure = "bench_decisions_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_fast_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_held_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_mbist_cycles"
max = 19999

# outline frozen with the RTL: 62% starting utilization at 1.6:1 gives a
# die of 345.708 x 217.620 um
[[goal]]
figure = "die_area_um2"
max = 75233.0
