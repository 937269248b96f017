# rpc_bank: the bank partition of Genista-RPC, placed four times in the top
kind = "block"
kit = "asap7"

# ceiling at twice the bank's own estimate of 24,000 cells
cells = 48000

[limits]
# 3% per rail at 1.25 times full-load power is 2.4% at full-load power,
# shared as 0.6% in the bank and 1.8% in the top, because the drops add
ir_drop_pct = 0.6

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
