# Primula-MSU 16-bank derivative (primula16) sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling at twice the 16-bank estimate of about 190,000 cells after synthesis
# (the eight-bank netlist plus eight banks of about 7,600 cells each)
cells = 380000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full access rate (estimates)
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0

# clk, 1.35 GHz in func and 100 MHz in scan_shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# west edge, match-action stage
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "verdict_*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# east edge, packet buffer
[[timing.port]]
name = "pb_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# north edge, egress scheduler; tready takes the edge's output budget
[[timing.port]]
name = "mir_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# south edge, host DMA; tready takes the edge's output budget
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# reset and scan pins in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# throughput over the 1,024-flow workload, from FIGURE descriptor_rate
[[goal]]
figure = "bench_descriptor_rate"
min = 1.0

# largest uncontended verdict latency over all banks, from FIGURE verdict_latency_cycles
[[goal]]
figure = "bench_verdict_latency_cycles"
max = 14

# one mirror beat per cycle while complete copies wait, from FIGURE mirror_burst_rate
[[goal]]
figure = "bench_mirror_burst_rate"
min = 1.0

# every one of the 16 banks has its uncontended verdict latency measured, from FIGURE latency_banks
[[goal]]
figure = "bench_latency_banks"
min = 16
max = 16

# outline 2:1 with its long edges north and south
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
