kind = "block"
kit = "asap7"
cells = 148000                     # twice the base estimate of 74,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# PORTS
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "resp_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_accepts_per_cycle"     # sustained hit workload, all banks requested each cycle
min = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"    # acceptance to response, hits without contention
max = 7

[[goal]]
figure = "die_area_um2"                # outline fixed at RTL freeze: 603.72 x 142.29 um, base netlist at 53%
max = 85904
