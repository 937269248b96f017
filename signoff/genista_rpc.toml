include = "signoff/genista_rpc.limits.toml"
design = "design.json"

[files]
synth = "build/genista_rpc/1_synth.v"
def = "build/genista_rpc/final.def"
gds = "build/genista_rpc/final.gds"

# the first mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/genista_rpc.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/genista_rpc.mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/genista_rpc.tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/genista_rpc.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/genista_rpc.capture.sdc"]

# the bank partition, placed four times
[[macro]]
name = "rpc_bank"
lef = "build/rpc_bank/abstract/rpc_bank.lef"
gds = "build/rpc_bank/final.gds"
lib = { slow = "build/rpc_bank/abstract/rpc_bank_SS.lib", typical = "build/rpc_bank/abstract/rpc_bank_TT.lib", fast = "build/rpc_bank/abstract/rpc_bank_FF.lib" }

# the banks' word macros, the ray table and the line buffer
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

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
reason = "the layout swaps the flops for scan flops and stitches the top's own chains by placement"

# asynchronous inputs and the TAP crossings
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_awburst", "axi_arlen", "axi_awlen", "axi_arsize", "axi_awsize", "axi_arlock", "axi_awlock", "axi_arregion", "axi_awregion", "axi_wstrb"]
reason = "every burst moves one 64-byte line as two full 32-byte INCR beats, never locked and in region 0, as the interface states"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the master makes no exclusive access, and SLVERR and DECERR both count as a failure, so only bit 1 of a response is read"

[[crossing]]
scheme = "synchroniser"
from = ["quiesce_req"]
reason = "asynchronous pin, two-flop synchronizer u_quiesce_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives every synchronous reset from the pin through the synchronizer's bypass"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously, released through the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously; trst_n is released while tck is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_req*"]
reason = "MBIST start request from tck, synchronized in u_mbist.u_request_sync and answered by an acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_ack*", "u_mbist.mbist_active*", "u_mbist.status_done*", "u_mbist.status_fail*"]
reason = "acknowledge and held MBIST status to tck, each through its own synchronizer in u_tap"

# the bumps on a 50 um grid, each fed onto the M9 straps of its net under its pad
[power]
sources.VDD = [
    ["M9", 19.45, 25.0],
    ["M9", 30.25, 25.0],
    ["M9", 127.45, 25.0],
    ["M9", 224.65, 25.0],
    ["M9", 73.45, 75.0],
    ["M9", 170.65, 75.0],
    ["M9", 181.45, 75.0],
    ["M9", 267.85, 75.0],
    ["M9", 278.65, 75.0],
    ["M9", 19.45, 125.0],
    ["M9", 30.25, 125.0],
    ["M9", 127.45, 125.0],
    ["M9", 224.65, 125.0],
    ["M9", 73.45, 175.0],
    ["M9", 170.65, 175.0],
    ["M9", 181.45, 175.0],
    ["M9", 267.85, 175.0],
    ["M9", 278.65, 175.0],
    ["M9", 19.45, 225.0],
    ["M9", 30.25, 225.0],
    ["M9", 127.45, 225.0],
    ["M9", 224.65, 225.0],
    ["M9", 73.45, 275.0],
    ["M9", 170.65, 275.0],
    ["M9", 181.45, 275.0],
    ["M9", 267.85, 275.0],
    ["M9", 278.65, 275.0],
    ["M9", 19.45, 325.0],
    ["M9", 30.25, 325.0],
    ["M9", 127.45, 325.0],
    ["M9", 224.65, 325.0],
]
sources.VSS = [
    ["M9", 70.85, 25.0],
    ["M9", 81.65, 25.0],
    ["M9", 168.05, 25.0],
    ["M9", 178.85, 25.0],
    ["M9", 276.05, 25.0],
    ["M9", 27.65, 75.0],
    ["M9", 124.85, 75.0],
    ["M9", 222.05, 75.0],
    ["M9", 232.85, 75.0],
    ["M9", 70.85, 125.0],
    ["M9", 81.65, 125.0],
    ["M9", 168.05, 125.0],
    ["M9", 178.85, 125.0],
    ["M9", 276.05, 125.0],
    ["M9", 27.65, 175.0],
    ["M9", 124.85, 175.0],
    ["M9", 222.05, 175.0],
    ["M9", 232.85, 175.0],
    ["M9", 70.85, 225.0],
    ["M9", 81.65, 225.0],
    ["M9", 168.05, 225.0],
    ["M9", 178.85, 225.0],
    ["M9", 276.05, 225.0],
    ["M9", 27.65, 275.0],
    ["M9", 124.85, 275.0],
    ["M9", 222.05, 275.0],
    ["M9", 232.85, 275.0],
    ["M9", 70.85, 325.0],
    ["M9", 81.65, 325.0],
    ["M9", 168.05, 325.0],
    ["M9", 178.85, 325.0],
    ["M9", 276.05, 325.0],
]
