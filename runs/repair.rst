Buffers of the top's repair on the global routes
=================================================

The top synthesizes to 45,986 cells, yet its routed layout held 71,314, and 13,537 of the added
buffers came from the single ``repair_design`` that follows global routing. These runs traced
those buffers to their nets and causes, and decided that the repair on the routes and after them
no longer buffers against crosstalk. The layout of commit 2ae76d9 (the same as run route-3) is
the baseline. Each figure below comes from ``make -f flow/flow.mk LEVEL=genista_rpc figures``
on the named stage's database: parasitics from the global routes after global routing, the
extracted ones after the ECO, and power without simulated activity at each corner.

Cause
-----

The repair on the routes found 2 slew violations and 152 long wires, but 13,401 nets "into or
over blocks" that it wanted sharper edges on, and inserted 13,537 buffers in 12,599 nets while
resizing 7,313 cells. It named 725 pins whose edges neighbours could stretch beyond 113 ps, the
worst at 288 ps. The log's lines are kept with the tools (``repair_on_routes.txt``).

This is the place and route tool's own buffering against crosstalk. It aims at edges of about
113 ps, against the libraries' slew limit of 320 ps, and no limit of the specification or of the
sign-off asks for it. Placement estimates do not see wires over the blocks, so the same rule
found only 315 such nets at placement and 121 after the clock tree.

``flow/buffer_causes.tcl`` (``make ... buffer_causes``) repeats the stage's global route on the
clock tree's database, runs the repair, and traces every new buffer back to the net that it was
put on. The table sorts the nets by the blocks that their loads and their routes meet:

==========================================  ======  =============  ========
net                                         nets    nets buffered  buffers
==========================================  ======  =============  ========
into a bank's pins                          2,448   2,113          2,264
into a spine macro's pins                   615     323            343
over the banks or the spine macros only     5,240   3,179          3,631
neither                                     52,730  6,536          7,299
==========================================  ======  =============  ========

The script tests each net's route guides against the outlines of the blocks, and finds fewer
nets over blocks than the repair counted; the nets of the last row lie in the spine between the
blocks. Most of the buffered nets are short: 4,982 of them span under 50 um, and 4,923 buffers went on
nets with a single load. Neither the spine's pin and unit placement nor the long buses called for
them, since with the rule turned off for the trial (``REPAIR_TRIAL="hook_crosstalk_repair 0"``)
the same repair on the same routes inserted 10 buffers in 10 nets and left no violation of slew,
capacitance or fanout.

Fix
---

The first attempt turned the rule off from placement on. Setup repair at placement then removed
5,182 buffers and put in 5,902, with 5,100 more inverters, and the clock tree stage ended 13.0 ps
short at SS. The routed top met setup by only 3.1 ps in the flow, and the sign-off's timing
(run ``top.repair-1``) passed ``electrical`` but missed setup by 1.8 ps at SS in the functional,
MBIST and TAP modes (``axi_rdata[131]`` into the spill engine's read data register). That run
was stopped once these two checks had reported.

The rule's cuts of long wires at placement do serve timing, so it now stays on until the clock
tree and is turned off from global routing on (``CROSSTALK_REPAIR = 0`` in
``flow/genista_rpc.mk``). The setting is kept in the database, so the ECO's repair follows it.
The bank is unchanged.

Results
-------

================================  ============  ============  ==============
figure                            baseline      off from      off from
                                                placement     global route
================================  ============  ============  ==============
after global routing
cells (taps and fill apart)       70,805        59,876        58,055
buffers                           24,333        8,253         11,338
standard cell area (um2)          9,319.9       8,305.0       8,325.0
setup at SS (ps)                  +12.7         -14.6         +8.5
hold at FF (ps)                   +10.1         +10.6         +11.1
overflow                          0             0             0
after the ECO (extracted)
cells (taps and fill apart)       71,314        60,853        58,540
buffers                           24,842        9,230         11,823
standard cell area (um2)          9,358.9       8,384.4       8,362.9
power at SS (mW)                  99.31         94.43         96.41
power at FF (mW)                  139.09        132.11        134.13
setup at SS (ps)                  +18.7         +3.1          +18.7
hold at FF (ps)                   +12.9         +11.3         +12.2
router violations                 0             0             0
================================  ============  ============  ==============

The sign-off's timing of the chosen layout (run ``top.repair-2``, ``--only
timing,electrical,routing``) passed ``slack`` (111 of 111 items), ``electrical`` (31 of 31),
``routing`` (6 of 6) and every other check that it ran, 9 in all. Its worst setup slack is +28.2 ps (functional mode, SS) and its
worst hold slack +12.0 ps (FF), against +27.4 ps and +12.5 ps for the baseline in run
``top.signoff-3``.

The baseline's incremental route after the repair reported an overflow of 343 before its last
passes, which end without a count; the chosen layout's incremental route reported none. The detailed router
left 60 violations before the ECO in the first attempt and none in the chosen layout.

Not checked
-----------

Up to the clock tree the repair warns that neighbours could flip ``trst_n`` by 0.70 of the
supply. In the baseline the same warning named ``core_rst_n`` (0.77) after global
routing and after the ECO, so the crosstalk buffering did not cure these nets either. With the
buffering off the later repairs no longer look at them, and no check of the sign-off measures
it. The power above is without simulated activity, and the sign-off's ``power`` and ``ir``
checks were not run on the new layout.
