include = "signoff/rpc_bank.limits.toml"
design = "designs/rpc_bank.json"

# the final layout is the released bank with its spare cells, and its netlist comes from the
# released bank's synthesis
[files]
synth = "build/rpc_bank_base/1_synth.v"
def = "build/rpc_bank/final.def"
gds = "build/rpc_bank/final.gds"

# the spare stage on the released routed bank: its ports, pins, outline, placement and clock tree stay
[frozen]
start = "build/rpc_bank_base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_dff*"]
reason = "the two spare flops of each of the 20 spare groups join the clock tree's leaves as new sinks"

# the first mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/rpc_bank.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rpc_bank.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpc_bank.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rpc_bank.capture.sdc"]

# the bank's own port budgets, a share of each period at its pins
# The reset and the scan ports run to every register of the bank and, at the top, to and from
# the southwest corner, so the two sides share their period equally.
[[timing.port]]
name = ["core_rst_n", "scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every other input is registered at the pins and every output leaves a register, so the bank
# keeps 30% of the period on each side and the top's crossbars get the other 70%.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

# the top's clock tree drives the clock pin
[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_L"

# as at the top's ports: a mid-size buffer drives each input, and each output sees 4 fF
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the top's macros, which the top-level testbench that tests the bank in place also builds
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains by placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the bank has no clock gates and no reset bypass, so test mode changes nothing in it"

# the committed scan-chain definition is the one that the layout just stitched
[[rebuilt]]
committed = "handoff/rpc_bank.scandef"
built = "build/rpc_bank/rpc_bank.scandef"

# the project's own checks of the bank, each on a bad input
[[fault]]
name = "floorplan_bad_bank"
build = "cp tests/cases/check_floorplan/bad_bank.def build/rpc_bank_base/7_place.def && cp tests/cases/check_floorplan/bad_bank_chains.json build/rpc_bank_base/scan_chains.json"
command = "python3 flow/check_floorplan.py --level rpc_bank --def build/rpc_bank_base/7_place.def --chains build/rpc_bank_base/scan_chains.json --settings flow/rpc_bank.mk"
says = "FAIL  macro orientation: MY MY MY R0"
needs = ["build/rpc_bank_base/7_place.def", "build/rpc_bank_base/scan_chains.json"]

[[fault]]
name = "utilization_thin_bank"
build = "python3 tests/faults/thin_placement.py build/rpc_bank/final.def build/rpc_bank/final.def"
command = "python3 -B checks/utilization.py --level rpc_bank -- flow/check_floorplan.py --level rpc_bank --def build/rpc_bank/final.def --chains build/rpc_bank/scan_chains.json --settings flow/rpc_bank.mk"
says = "FAIL  utilization rpc_bank:"
needs = ["build/rpc_bank/final.def", "build/rpc_bank/scan_chains.json"]

[[fault]]
name = "slvt_share_over_limit"
build = "cp tests/cases/slvt_share/over_limit.v build/rpc_bank/final.v"
command = "python3 -B checks/slvt_share.py build/rpc_bank/final.v"
says = "FAIL  over_limit: 4 SLVT of 10 cells, 40.0%"
needs = ["build/rpc_bank/final.v"]
