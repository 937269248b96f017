First placement of both levels
==============================

The first runs of the flow on the full RTL placed both levels at SS with scan flops, 5% OCV derates and 27 ps of setup uncertainty, with ideal clocks. They decided the bank's reset register, the bank outline and the spine height.

Bank
----

The first placed bank missed by 47 ps. The failing paths all started at the ``core_rst_n`` pin, which fanned out unregistered to every register of the bank, so the input budget of the reset left too little time for its buffer tree. The bank now registers ``core_rst_n`` once at its pin, which adds one cycle to its reset and nothing to its function. A later run with the queue head fed from an unregistered ``trv_req_valid`` missed by 66 ps and was corrected in the RTL the same way.

The bank synthesized to 45,500 cells at a queue depth of 8, against the plan's 24,000, so the plan's outline of 130 x 102 um would have been about 90% full. The queue depth was set to 4 and the outline to 151.25 x 119.88 um, which the floorplan check measures at 54.0% after placement.

Top
---

The top first missed by 38 to 52 ps on paths from the line buffer's busy flags in the spill engine into the activation unit's first pipeline stage, about 16 gates. The run on the finished control unit, whose activation pipeline had changed in the meantime, met timing; the cause of the gain was not isolated. The worst path left is ``axi_arready`` through nine gates into the refill state of the spill engine, about 170 um from the east pins.

The spine's height was set by counting the nets that cross each vertical cut (``flow/spine_cuts.py``). At the plan's 85 um the cut through the line buffer needed 138% of its tracks; at 129.6 um the worst cut needs 65%.

=========  ============  ==========  =========  ==================================
level      before (ps)   after (ps)  TNS (ps)   what changed
=========  ============  ==========  =========  ==================================
rpc_bank   -47           +21.0       0          reset registered at the bank's pin
top        -52           +19.1       0          finished control unit (cause not isolated)
=========  ============  ==========  =========  ==================================

Not checked in these runs: hold, clock tree, routing and parasitics. The macros' Liberty is one typical view, so their delays carry the sign-off's 10% derate.
