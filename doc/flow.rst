Flow
====

Genista-RPC is built in two levels. The bank partition ``rpc_bank`` is taken to its final
database first and handed to the top as a LEF view and one timing view for each corner. The
top ``genista_rpc`` places its four copies (``u_bank0`` to ``u_bank3``) with its own logic
and macros, and merges the bank's layout into its GDS. Both levels run the same make file,
``flow/flow.mk``, with their settings in ``flow/rpc_bank.mk`` and ``flow/genista_rpc.mk``. The
tools behind each step are named in ``tools/``.

::

    make final                  # both levels to GDS, the bank first
    make handoff                # views of both levels in build/handoff
    make signoff                # the above, then the sign-off of both levels and the own checks
    make -f flow/flow.mk LEVEL=genista_rpc check modes image

The top's first step makes the bank's views if they are missing or out of date. A synthesis
of the top alone may read the views of the placed bank instead (``BANK_SOURCE=7_place``),
which CI does so that it needs no routed bank.

Stages
------

Each stage reads the database of the one before it and writes its own into
``build/<level>/``, with its log under ``logs/``. The bank is the exception: the released
bank's stages 1 to 12 run in ``build/rpc_bank_base/``, and its spare stage writes the level's
final database, views and chains into ``build/rpc_bank/``, which the top and the sign-off read
(section "Spare cells").

=====  ===================  ==============================================  ====================================================
stage  name                 script                                          writes
=====  ===================  ==============================================  ====================================================
1      synthesis            ``tools/synth.tcl``                             ``1_synth.v``
2      floorplan            ``flow/<level>_floorplan.tcl``                  ``2_floorplan.odb`` (outline, macros, pins, taps)
3      power grid           ``flow/<level>_pdn.tcl``                        ``3_pdn.odb``
4      scan flops           ``flow/scan_swap.tcl``                          ``4_scan.odb``
5      global placement     ``flow/global_place.tcl``                       ``5_global_place.odb``, ``.def``, ``.v``
5a     spare groups (top)   ``flow/top_spares.tcl``                         ``5_spares.odb``, ``reports/5_spares.txt``
6      scan chains          ``flow/scan_chains.tcl`` and ``.py``            ``6_chains.odb``, ``.def``, ``scan_chains.json``
7      placement repair     ``flow/repair.tcl``                             ``7_place.odb``, ``.def``, ``.v``, ``reports/``
8      clock tree           ``flow/<level>_clock.tcl``                      ``8_cts.odb``, ``.def``, ``.v``
9      global routing       ``flow/global_route.tcl``                       ``9_global_route.odb``, congestion report
10     detailed routing     ``flow/detailed_route.tcl``                     ``10_route.odb``, ``.def``, ``.spef``
11     ECO                  ``flow/eco.tcl``                                ``11_eco.odb``, ``.def``, ``.spef``
12     final                ``flow/final.tcl``, ``flow/gds.py``             ``final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
12a    spare stage (bank)   ``flow/rpc_bank_spare.tcl``                     ``final.odb``, ``.def``, ``.v``, ``.spef`` and ``scan_chains.json`` of the bank
13     views (bank)         ``flow/abstract.tcl``                           ``abstract/rpc_bank.lef``, ``rpc_bank_SS.lib`` and so on
=====  ===================  ==============================================  ====================================================

A stage runs again when the content of one of its inputs changes: its scripts, constraints,
settings, the tools' versions, or the database of the stage before. Before each stage
``flow/stamp.py`` writes a record of their SHA-256 sums, and touches it only when a sum
differs, so a stage that writes the same database again leaves the later ones alone.

Every layout stage fails where its constraints name an object that the design lacks. Global
placement also stops on a macro outside the core, off the manufacturing grid or over another,
on a supply pin that is on no net, and on a register end without a constraint (the scan inputs
aside, which the chains join in stage 6). Stage 7 holds every end, the scan inputs too.

``flow/clock_repair.tcl`` ends the clock tree stage of both levels. From the clock tree on, every stage loads the slow and the fast corner together, repairs
setup and hold with margins of 10 ps, and counts the port budgets from the tree's mean arrival.
At the top, stages 8, 9 and 11 also see the request and AXI inputs 15 ps later than the
constraints give them (``PORT_LATE``), because flat timing counts their budgets from the banks'
clock arrival, about 13 ps after the top's own, and the scan inputs 30 ps later
(``SCAN_PORT_LATE``). The layout constraints add the allowance once the tree is built, so those
stages' reports include it, and the routed and final stages' reports, the hand-off constraints
and the sign-off do not. The scan inputs carry a budget of 40% of the period in the functional
modes too. Without an allowance a scan input into a bank's first chain flop missed flat setup by
16.3 ps (run ``release-1.3-2``); with 15 ps it had +0.06 ps in flat timing on the sign-off's
extraction, where the sign-off's view of the top, which times the bank by its Liberty view, read
17.9 ps more and the flow's extraction about 10 ps more again (run ``top.timing-14``). With 30 ps
the scan inputs are no longer among the worst flat paths (run ``top.timing-15``).
Global routing stops on overflow. The ECO stage reads the routed parasitics, repairs what is
left, legalizes only the new and resized cells and routes again; where the router leaves a
marker, the wires of the nets at the markers are taken up and routed once more. The final stage
adds filler and writes the database, DEF, netlist and parasitics, and ``flow/gds.py`` merges
the cells' layouts (and, at the top, the bank's GDS) in KLayout. The word, ray table and line
buffer macros have no layout in the kit and stay empty cells in the GDS.

The views of each level are written in sessions of their own from its final database and
parasitics: the LEF with every layer that the level uses closed over its outline (M1 to M6 in
the bank, M1 to M9 at the top), and each corner's Liberty view (SS, TT and FF) with only that
corner's libraries loaded, because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the parent. The views are written from
``constraints/<level>.abstract.sdc``, which has neither drivers nor derates, because the parent
(the top for the bank, the ray-tracing core for the top) applies its own.

The final stage also writes the chains of the level as a DEF ``SCANCHAINS`` section to
``build/<level>/<level>.scandef``. The sign-off compares it with ``handoff/<level>.scandef``,
which is kept in the repository for hand-off, and ``make -f flow/flow.mk LEVEL=<level> scan_def``
renews the kept copy. ``make handoff`` collects the views of both levels in ``build/handoff``,
with the constraints of every mode as the layout tool resolves them on the final database.

``make -f flow/flow.mk LEVEL=<level> modes`` reads every mode's constraints on the placed level
and fails on an unconstrained or unclocked end. ``make check LEVEL=<level>`` holds the placed level
to the floorplan and scan targets below (``flow/check_floorplan.py``). The placed bank is kept in
``build/rpc_bank_base``, so the flow's own targets at the bank take ``OUT=build/rpc_bank_base``,
which ``make check`` gives. ``tests/cases/check_floorplan`` holds a bank that breaks
them, with a macro turned the wrong way and another off the edge, a pin on the north edge, chains
of unequal length and a clock change without a lockup latch. The check reports twelve faults on
it, and ``make -f flow/flow.mk LEVEL=rpc_bank OUT=build/rpc_bank_base check-fault`` fails unless
it finds them.

Bank floorplan
--------------

The bank's outline follows from its first synthesis with scan flops mapped, at the
specification's utilization of 54%. Utilization is the placed standard-cell area, taps included
and fill excluded, over the core less the macros.

=============================================  ============
item                                           area (um2)
=============================================  ============
standard cells after synthesis                 5,402
scan flops in place of plain ones (7,107)      +518
taps                                           +64
port buffers and placement repair              +627
placed standard cells                          6,612
core less macros at 54%                        12,245
four ``fakeram_256x128``                       5,618
core                                           17,863
=============================================  ============

The figures are those of ``QUEUE_DEPTH`` = 4. The core is 150.17 by 118.80 um (17,841 um2),
with 0.54 um to the die on every side, so the bank's outline is 151.25 by 119.88 um. The height
is the macros' 84 um plus a strip of 34.8 um along the pin edge for the registers at the pins.
The width leaves two logic columns of 41.6 um between the macro pairs.

The four word macros stand against the north edge, away from the pins, in two facing pairs.
``u_word0`` (MY) and ``u_word1`` (R0) face the west column, and ``u_word2`` (MY) and
``u_word3`` (R0) the east one. The backs of ``u_word1`` and ``u_word2`` touch, and the backs of
the outer two face the die edge. A halo of 2.16 um around each macro is free of rows.

Top floorplan
-------------

The banks stand in a 2x2 array at the corners of the core: ``u_bank0`` and ``u_bank1`` as
drawn in the north row, ``u_bank2`` and ``u_bank3`` mirrored about the horizontal axis in the
south row, so that every bank's pin edge faces the spine. The columns are 11.75 um apart, and
the channel between them has no rows. The die extends 4.05 um beyond the core on every side.

The spine's height is set by the nets that cross each vertical cut of it. The banks close M1 to
M6, so every net that runs east or west does so in the spine on M2, M4 and M6. Over a spine
macro, whose obstructions cover M1 to M4, only M6 is left. M2 counts at half of its seven tracks
a row for the cells' own wiring, and M6 loses 14% to its supply straps. ``flow/spine_cuts.py``
counts the nets of a placed top that cross each cut, against the tracks there, and the spine
must keep every cut at 70% or less. Cuts 0.25 um apart, on the placed top of release 1.0 and of
the smaller outline (run ``outline-3``):

===========================================  ====================  ====================
cut                                          release 1.0           smaller outline
===========================================  ====================  ====================
x = 89.5 um, ray table's east column         1,763 nets, 45.8%     1,771 nets, 69.2%
x = 140 um                                   2,357 nets, 52.0%     2,331 nets, 48.3%
x = 167.8 to 170 um, centre                  3,146 nets, 69.4%     2,626 nets, 54.4%
x = 206 um, western line-buffer half         2,612 nets, 42.7%     1,837 nets, 56.6%
x = 255.5 um, eastern line-buffer half       1,763 nets, 28.8%     1,630 nets, 50.2%
worst cut                                    69.4% at x = 170 um   69.2% at x = 89.5 um
===========================================  ====================  ====================

The spine of release 1.0 was 129.6 um. Its worst cuts ran through the two line-buffer halves at
the centre, where both ports' traffic to the far banks, the refill bus and the AXI data meet, and
each half took M2 and M4 out of 46.8 um of those cuts. The halves now stand with the spill
engine at the east end, where the AXI nets and the east banks' shader pins end, so fewer nets
cross them, and the centre's cuts run through open rows. The worst cut is now the ray table's
east column, whose pair of macros leaves 32 um of the spine open for M2 and M4. Turning the
halves in place was not taken, because the cut at x = 170 um keeps its nets whichever way a
half stands. On release 1.3's placement (run ``top.fix-2``) that cut carries 1,786 nets, 69.8% of
its tracks, with the limits' configuration bits and the spare cells in place.

=========================  ============================
item                       size (um)
=========================  ============================
bank                       151.25 x 119.88
core                       314.50 x 342.09
die                        322.60 x 350.19 (112,970 um2)
vertical channel           11.75
spine                      314.50 x 102.33 (379 rows)
=========================  ============================

The die width follows from the two banks and the channel. The die's height keeps seven rows of
the 50 um bump grid: below 350 um a row is lost, and the drop rises by about a sixth.

The two halves of the line buffer (``fakeram7_64x256``, the low half holding beat 0) face each
other across a 16.2 um column for the spill engine, centred at x = 247.2 um
(``LINE_BUFFER_X``), and the eastern half ends 30 um from the core's east edge, which leaves a
strip for the AXI registers under the AXI pins. The four ray table macros
(``fakeregfile_128x64``) stand in two columns of two from x = 62.19 um (``RAY_TABLE_X``), facing
a 10.8 um column for the activation unit. The floorplan stops if a spine macro and its halo
leave the spine.

Pins
----

=======================================  =====================  ==========  ==========================================
pins                                     edge                   layers      order
=======================================  =====================  ==========  ==========================================
bank: every signal                       south                  M3, M5      test, traversal, allocation and pins,
                                                                            refill, ``core_clk``, spill, shader, sweep
top: ``trv_*``                           north, over u_bank0    M7          request, then response
top: ``shd_*``                           north, over u_bank1    M7          request, then response
top: ``axi_*``                           east, spine only       M4, M6      write address, write, response, read
top: clock, reset, TAP, scan, quiesce    south, west corner     M7          ``core_clk`` first
=======================================  =====================  ==========  ==========================================

The bank's pins are spread evenly over its south edge, alternating between M3 and M5, with
``core_clk`` at the middle and the refill and spill buses on either side of it, so that the
four banks' line buses converge on the line buffer. The test and configuration pins sit at the
west end, toward the TAP, the MBIST controller and the configuration decoder in the west of the
spine. At the top the north and southwest pins reach the spine over the banks on M7, where no
buffer can stand, so the port registers of ``trv_`` and ``shd_`` belong at the spine's north
edge under their pins.

Power grid
----------

=======  ==========  ==============  ============  =============================================
level    layers      width (um)      pitch (um)    use
=======  ==========  ==============  ============  =============================================
bank     M1, M2      0.018           0.54          rails at every row boundary
bank     M5          0.12            2.7           straps, joined to the word macros' M4 bars
bank     M6          0.16            2.7           straps, which are the bank's supply pins
top      M1, M2      0.018           0.54          rails in the spine
top      M5          0.12            2.7           straps in the spine, joined to the macros' M4
top      M6          0.288           5.4           straps in the spine
top      M7          0.544           2.7           straps over the whole die, joined to the banks
top      M8, M9      1.6             5.4           straps over the whole die, fed by the bumps
=======  ==========  ==============  ============  =============================================

Each pitch holds one VDD and one VSS strap. The bank's M6 straps, which the top's M7 straps
join at every crossing, stand at 2.7 um, which gives twice the crossings of 5.4 um. They are
narrow because M6 is the only horizontal layer over the bank's macros, where every bus
between its two logic columns crosses, and the pair takes 15% of M6 there.

The vias onto the macros' M4 supply bars are arrays of the kit's single-cut V4 with M4 pads one
track (0.024 um) tall. The macros have no layout, so these pads stand alone in the GDS, and a pad
whose height is an even multiple of the M4 width fails the kit's rule ``M4.W.3``. The M5 straps
of both levels are therefore 0.12 um wide. The kit's wide via rule for 0.216 um straps would fill
the whole crossing with a pad as tall as the bar (0.096 um), and the grid script refuses any grid
via with such a pad.

The M6 to M7 and M8 to M9 vias are placed at the kit's cut spacing. The M7 straps stand at half
the pitch of the spine's M6 straps and feed them and the banks' M6 straps at every crossing. M8
and M9 carry nothing but the supplies, so their straps stand at 5.4 um and take most of it. The
bumps stand on a 50 um grid over the die, VDD and VSS alternating, and each joins the M9 straps of its net under its pad, taken as 16 um square, along the pad's whole height.
``flow/bumps.py`` gives these feed points, five on each strap under a pad, from a routed top
for the sign-off configuration's power sources.

The bank's own drop, fed over its M6 straps, is 0.22% at the sign-off's workload power of
52.6 mW (run ``bank.signoff-4``), against the specification's 0.25% for the bank. The top's is
given with the sign-off results below. Both are estimates, since the macros count at their
Liberty power and the specification's figures, not at a model of their own.

Clock
-----

``core_clk`` enters at the die's southwest corner. At the top its wire runs up over
``u_bank2``, where no buffer can stand, to the second row of the spine, east along the spine's
south edge and up its middle to the centre, with a ``BUFx16f`` every 50 um (345 um and six
buffers). From the centre four branches of one length (144 um, four buffers each) run up or
down the middle of the spine and along its edge to the banks' clock pins at the middle of each
bank's pin edge. The top's own registers hang on a tree built from a root buffer at the same
centre with a skew bound of 30 ps. The trunk and branch buffers are fixed, and their wires
carry a rule of double width and spacing.

The banks' registers lie behind their clock pins by the clock tree path of the bank's slow
timing view (about 150 ps). The top measures the mean arrival at its registers against the
banks' pins plus that path, and adds buffers ahead of its register tree's root, or ahead of
each branch where the top is the later, until the two agree within 8 ps at SS. Five such
buffers brought the gap from 102 ps to 6 ps.

The tree builder would put the SRAMs on a tree of their own, clocked apart from the registers,
so at both levels their clock pins leave the clock net while the tree is built. Each then gets
a copy of the nearest leaf buffer of the register tree, fed from the same net. The bank's own
tree runs from its clock pin with a skew bound of 30 ps. The TAP's ``tck`` gets a tree of its
own. Until the tree is built the flow times with ideal clocks, and it estimates clock wires on
M5.

Scan
----

After the power grid every ``DFFHQNx1`` of any Vt is replaced by the ``SDFHx1`` of the same
Vt under the same name, with SE on ``scan_en``. Synthesis maps every flop to ``DFFHQNx1`` for
this. The reset synchronizer, the TAP and the other synchronizers (``u_tap.*``, ``*_sync.*``)
stay off the chains, and any other flop without a scan twin stops the stage.

After the first global placement ``flow/scan_chains.py`` orders the flops. The flops nearest the
scan ports begin and end the chains, so that a scan output leaves its last flop next to its
pin and a scan input reaches its first flop there, since both carry port budgets in the
functional modes too. The rest are walked in bands of 2.16 um, left to right and back, one clock
branch (the clock net at the flop) after another, and cut into chains that differ by one flop
at most. Wherever a chain passes from one clock branch to another a ``DLLx1`` lockup latch,
open while the clock of the flop before it is low, holds the bit for half a period. Neither
level has clock gates today, so no lockup latch was needed.

``SDFHx1`` has only QN, so every flop inverts the shifted value. The chain definition,
``build/<level>/scan_chains.json``, lists for each chain its scan ports, its length and its
cells in shift order (flops and lockup latches, with their clock nets), and states that the
chains invert.

Every chain of both levels must be within 5% of every other in length, so the chain counts
follow the flop counts: ``TOP_SCAN_CHAINS`` = ``BANK_SCAN_CHAINS`` x top flops / bank flops,
rounded.

Results at placement
--------------------

In the first placement of the design (run ``place-1``, commit 273bec0, before the line-rate
RTL and the spares), both levels were placed at SS with scan flops, 5% derates on cells and nets,
10% on the macros, 27 ps of setup uncertainty and ideal clocks, on placement parasitics. The top reads the bank
through its timing view, so its slack leaves out paths inside the banks. These figures are
estimates.

==================  ==========  ===========  =========  ===========  ==============
level               cells       scan flops   WNS (ps)   TNS (ps)     utilization
==================  ==========  ===========  =========  ===========  ==============
``rpc_bank``        50,764      7,107        +21.0      0            54.1%
``genista_rpc``     64,170      9,634        +19.1      0            24.3% (spine)
==================  ==========  ===========  =========  ===========  ==============

The cell counts hold taps, port buffers and, at the top, the four banks and six macros. The
bank's worst path runs from ``refill_valid`` into the refill buffer (``u_refill.beat_data``),
and the top's from ``axi_arready``, which arrives 500 ps into the period, through nine gates to
``u_control.u_engine.refill_state`` about 170 um from the east edge. SLVT makes up 8% of the
bank's cells and 7% of the top's. From run to run of the changing RTL the worst slack moved
between -66 and +46 ps in the bank and between -5 and +35 ps at the top.

Results after routing
---------------------

Both levels route with no router violation and no global routing overflow. Slack is the
sign-off's, at SS, TT and FF in every mode with extracted parasitics, or the flow's own report
where no sign-off has run on the layout yet.

====================  =========================  ==========  =========  ==========  =====================
level                 run                        setup (ps)  hold (ps)  IR drop     placed cells
====================  =========================  ==========  =========  ==========  =====================
``rpc_bank``          ``bank.signoff-3``         +8.8        +12.0      0.20%       50,317
``genista_rpc``       ``top.signoff-2``          +16.7       +12.4      2.35%       see the run records
``genista_rpc``       ``top.signoff-3``          +27.4       +12.5      2.07%       see the run records
``rpc_bank``          ``bank.signoff-4``         +0.3        +13.3      0.22%       see the run records
``genista_rpc``       ``top.ir-2``               not run     not run    1.91%       see the run records
``rpc_bank``          ``bank.signoff-5``         +0.3        +13.3      0.221%      see the run records
``genista_rpc``       ``top.signoff-4``          +20.5       +12.1      1.915%      see the run records
``rpc_bank``          ``release-1.0``            +0.3        +13.3      0.221%      see the run records
``genista_rpc``       ``release-1.0``            +20.5       +12.1      1.915%      see the run records
``rpc_bank``          ``bank.signoff-6``         +0.3        +13.3      0.221%      see the run records
``genista_rpc``       ``top.signoff-5``          +28.8       +12.2      1.719%      electrical failed
``genista_rpc``       ``top.timing-6``           +21.3       +12.4      not run     see the run records
``rpc_bank``          ``release-1.1``            +0.3        +13.3      0.221%      see the run records
``genista_rpc``       ``release-1.1``            +21.3       +12.4      1.718%      see the run records
``rpc_bank``          ``release-1.2``            +0.3        +13.3      0.221%      see the run records
``genista_rpc``       ``release-1.2``            +21.3       +12.4      1.718%      see the run records
``genista_rpc_eco1``  ``release-1.2``            +24.0       +12.4      1.720%      see the run records
``rpc_bank``          ``release-1.3-2``          +4.0        +10.0      0.221%      50,643 with 320 spares
``genista_rpc``       ``release-1.3-2``          +2.5        +12.4      1.740%      flat setup failed
``rpc_bank``          ``release-1.3-3``          +4.0        +10.0      0.221%      50,643 with 320 spares
``genista_rpc``       ``release-1.3-3``          +27.4       +12.4      1.740%      flat +15.2 and +10.0
``rpc_bank``          ``alloc-signoff-1``        +4.0        +10.0      0.221%      50,643 with 320 spares
``genista_rpc``       ``alloc-signoff-1``        +25.4       +12.6      1.740%      flat +15.2 and +10.0
``rpc_bank``          ``claim-signoff-1``        +4.0        +10.0      0.221%      50,643 with 320 spares
``genista_rpc``       ``claim-signoff-1``        +27.7       +12.6      1.718%      flat +15.2 and +10.0
====================  =========================  ==========  =========  ==========  =====================

The release run ``release-1.0`` passed the layouts of release 1.0 with the release bars, and
``release-1.1`` rebuilt the smaller outline from a clean checkout of commit 3499f4e and passed it
with the same bars. There, flat timing over both levels' netlists and the sign-off's parasitics
gives +3.2 ps of setup and +12.4 ps of hold in the worst mode, and ``core_clk`` reaches every
register 549.0 ps after the corner pin at SS, with 30.4 ps of skew. The macros' Liberty
is one typical view, so paths that touch them are estimates.

``release-1.2`` rebuilt the bank, release 1.1's top and the ECO level from a clean checkout of
commit d5f85c3 and passed all three with the release bars. Over the ECO level, flat timing gives
+4.0 ps of setup and +12.4 ps of hold, and ``core_clk`` reaches every register 549.0 ps after the
corner pin with 30.1 ps of skew.

``release-1.3-3`` rebuilt the released bank, the bank's spare stage and the top of release 1.3
from a clean checkout of commit e0964f6 and passed both levels with the release bars. Flat timing
gives +15.2 ps of setup and +10.0 ps of hold, both inside the banks, and ``core_clk`` reaches
every register 532.7 ps after the corner pin with 25.7 ps of skew. ``release-1.3-4`` repeated
that run from a clone beside the lock folder, so that the lock check ran in it too, and gave the
same final DEFs and the same figures.

``alloc-signoff-1`` rebuilt both levels from a clean checkout of commit 0af990b, whose top has
the repaired allocation preference, with ``make signoff`` and no release bars. The bank's final
DEF is release 1.3's and the bank passed. The top passed every check but coverage and mutants,
which stand on the pending list because the ``one_port`` run misses the traversal port's access
rate (run record "Allocation preference"). Flat timing gives +15.2 ps of setup and +10.0 ps of hold, and ``core_clk`` reaches
every register 534.7 ps after the corner pin with 26.1 ps of skew.

``claim-signoff-1`` rebuilt both levels from a clean checkout of commit 329c863, whose top
waits for a bank outside the ports' banks and has eight-entry ACTIVATE queues (run record
"Claims away from the ports' banks"), with ``make signoff`` and no release bars. The bank's final
DEF is release 1.3's; its sign-off runs again because its bench is the top's. Both levels passed,
the top with coverage and mutants measured. Flat timing gives +15.2 ps of setup and +10.0 ps of
hold, and ``core_clk`` reaches every register 541.0 ps after the corner pin with 26.4 ps of skew.

Spare cells
-----------

Both levels carry the spare groups of the Specification chapter, section "Spare cells", each
made by ``create_spare_group`` in ``flow/spare_cells.tcl``. The top lays them in before its
chains and tree exist. The bank keeps its released layout and takes them in a stage of its own
on the routed database, in the manner of release 1.2's ECO.

At the top, stage 5a reads the first global placement. Groups are set on a hexagonal lattice
with a radius of 20 um (``SPARE_RADIUS``) over the logic cells, each moved to the logic cell
nearest its lattice point. More groups then go to the logic cell farthest from any group until
none is beyond the radius, and three more each (``SPARE_REGION_GROUPS``) into the configuration
decoder (``u_config``), the shader port's response buffer (``u_shd_port.u_response``) and the
spill engine's AXI side. A group stands on two rows, about 4 um wide, in the nearest free sites
clear of taps, macros with their keep-out and blockages. Its gates and tie cells are placed FIRM
and dont_touch, so that no later placement or repair moves or sizes them. Its flops stay free,
with CLK on the clock net that the tree is built from, SE on the ``scan_en`` net whose buffer is
nearest and D on the group's low tie. Stage 6 then stitches them by placement with the other flops,
the tree clocks them as ordinary sinks, and every later repair sees them. From stage 7 on the spare
flops are dont_touch too, so that repair keeps them at ``SDFHx1``, except while the clock stage
moves the sinks to the register tree and builds it, since the tree builder stops on a dont_touch
sink.

The bank's released layout is rebuilt unchanged in ``build/rpc_bank_base/`` by the released
flow, and its final DEF keeps release 1.2's SHA-256. ``flow/rpc_bank_spare.mk`` holds the spare
stage's settings apart from ``flow/rpc_bank.mk``, whose content every released stage records.
``flow/rpc_bank_spare.tcl`` reads the released final database and its parasitics and removes the
fill. ``flow/spare_plan.py`` chooses the 20 group centres so that the farthest logic cell is as
near to a group as it can be, hangs each group's flops on the nearest clock leaf whose flops keep
10 ps of setup on the paths they launch and of hold on the paths they capture, and whose slew
stays 5 ps under the limit of 60 ps, one group a leaf, and takes the nearest net that already
drives scan flops' SE. Each spare flop is stitched after the nearest flop of a chain that is not
its tail and takes over that flop's place before the next one, so that every chain stays within
5% of the others. The groups are legalized among the released cells, which are locked, with a
free site on either side so that their pins stay reachable among the released wires. The
incremental global route takes up only the nets whose pins changed, and the router wires them.
Timing is repaired on the extracted wires in up to two rounds, to 4 ps of setup and 10 ps of hold
(``SPARE_SETUP_MARGIN``, ``SPARE_HOLD_MARGIN``). The constraints are read again in each round,
because the port budgets count from the register nearest the mean clock arrival, and the new
sinks can move that choice. Each round repairs the new cells with every released cell locked,
then lets released cells take another size in their places, and pads only the ends under the
hold margin, because by default hold repair also pads released ends that meet it. Fill, the
database, DEF, netlist and extraction end the stage.

The bank's sign-off holds the level to the released layout with a ``[frozen]`` table that starts
at ``build/rpc_bank_base/final.def`` and keeps its ports, pins and their order, the outline, the
placement and the clock tree, with the spare flops excepted as new sinks. Fill is not listed,
because the check does not count it. The top's ``[frozen]`` table keeps its ports, pins and their
order and the outline against ``signoff/genista_rpc.footprint.def``, which
``flow/footprint_def.py`` writes from release 1.2's final DEF: the die, the rows, the pins and the
ten blocks and macros, since the check reads the start as a netlist and needs at least one cell in
it. ``make -f checks/checks.mk spares STAGE=final`` reports the groups of both levels and fails on
a miss of the plan (checks notes, section "Spare cells").

Release 1.2 was made as an ECO on release 1.1's routed top, in a level of its own
(``genista_rpc_eco1``). Its stage and scripts are described at commit d5f85c3.

Pictures
--------

``make image LEVEL=<level>`` draws the placed and the routed level into ``doc/images/`` with
OpenROAD. The top is drawn at 0.45 um a pixel and the bank at 0.25 um. The top's placed picture
comes from ``7_place.def`` and shades the placement density of cells and macros together in 5 um
bins, with its scale beside the top right corner. A macro therefore reads as full, and a bin with
nothing placed in it is left black. The bank's placed picture is its final layout without wires
and without shading, since only the spare stage's output holds the spares. Both placed pictures
mark the spare cells in a colour of their own, and the routed pictures come from ``final.def``.

``genista_rpc_placed_1.0.png`` holds the top's placement of release 1.0 and stays beside
``genista_rpc_placed.png`` when a later release draws that one again, for comparison. It is made
by ``make image LEVEL=genista_rpc PLACED_IMAGE=doc/images/genista_rpc_placed_1.0.png`` from the
release's layouts. In it the cells fill the middle of the spine around the ray table and the
line buffer and run along its north edge to the east end, while the west end and the south of
the east end are nearly empty.
