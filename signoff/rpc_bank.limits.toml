# rpc_bank: the bank partition of Genista-RPC, placed four times in the top
kind = "block"
kit = "asap7"

# ceiling at twice the bank's own estimate of 24,000 cells
cells = 48000

[limits]
# 3% per rail at 1.25 times full-load power is 2.4% at full-load power,
# shared as 0.25% in the bank and 2.15% in the top, because the drops add;
# the shares follow the first routed levels, where the bank dropped 0.20%
ir_drop_pct = 0.25

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0 }

# core_clk at 1.1 GHz in the functional and MBIST modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift and capture at 100 MHz on core_clk
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the outline at 54% utilization, set at RTL freeze from the frozen RTL's
# standard-cell area and the four word macros
[[goal]]
figure = "die_area_um2"
max = 18500
