# genista_rpc: the top level of Genista-RPC, with the four bank partitions
kind = "block"
kit = "asap7"

# the top's own cells, the banks aside: the first synthesis gave 45,986
# against an estimate of 16,000, so the planned size is corrected to 48,000
cells = 48000

[limits]
# 3% per rail at 1.25 times full-load power is 2.4% at full-load power,
# shared as 2.15% in the top and 0.25% in each bank, because the drops add;
# the shares follow the first routed levels, where the bank dropped 0.20%
ir_drop_pct = 2.15

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeregfile_128x64 = 3.0 }

# core_clk at 1.1 GHz in the functional, MBIST and TAP modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist", "tap"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift and capture at 100 MHz on core_clk
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# tck at 50 MHz, asynchronous to core_clk, in every mode
[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift", "capture", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# traversal port, where the neighbour abuts
[[timing.port]]
name = ["trv_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# shader port
[[timing.port]]
name = ["shd_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# AXI4 master to L2, across the core
[[timing.port]]
name = ["axi_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# TAP at 40% of the tck period, at the port's own clock pin
[[timing.port]]
name = ["tms", "td*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

# scan at 40% of the core_clk period
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other data port in the scan modes, at 40% of the 10 ns test period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# the core's clock spine drives the clock pins
[[timing.port]]
name = ["core_clk", "tck"]
driver = "BUFx8_ASAP7_75t_L"

# a mid-size buffer drives each input, and each output sees one
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# throughput, from the bench's workload run
[[goal]]
figure = "bench_trv_accesses_per_cycle"
min = 1.0

[[goal]]
figure = "bench_shd_accesses_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lines_per_cycle"
min = 0.25

# uncontended read latency, from the bench's latency run
[[goal]]
figure = "bench_read_latency_cycles"
max = 8

# the outline at RTL freeze: four banks at 54% utilization, the 12 um
# channel and the spine that the routing needs
[[goal]]
figure = "die_area_um2"
max = 123500
