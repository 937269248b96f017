Smaller top outline
===================

These runs took the top from a 129.6 um spine (die 322.6 x 377.46 um, 121,767 um2) to a
102.33 um spine (322.6 x 350.19 um, 112,970 um2) for release 1.1, with the RTL, the bank and
the limits unchanged. They decided the line buffer's position, the spine's M6 strap offset and
the place of the south pins' buffers. Every layout was built at ``THREADS=8`` or 4, which gave
the same DEF.

Line-buffer position
--------------------

Run ``outline-1`` placed and globally routed the top with the halves' column at three positions
near the east end, on the 102.33 um spine. Every one ended global routing with no overflow and
kept every cut under 70% of its tracks (counted every 5 um, before the counter took M2 at seven
tracks a row).

==========================  ==============  ==============  ==============
``LINE_BUFFER_X``           247.2 um        257.2 um        265.2 um
==========================  ==============  ==============  ==============
setup at SS, placement      +26.6 ps        +26.7 ps        +21.1 ps
setup at SS, global route   +18.1 ps        +10.7 ps        +13.2 ps
wire length, global route   1.228 m         1.222 m         1.236 m
worst cut through a half    54.6%           51.6%           55.1%
==========================  ==============  ==============  ==============

Detailed routing then left 340 and 328 router violations at 247.2 and 257.2 um, every one on
M5 at y = 226.1 um, between the ends of the spine's M5 straps and the wires into the north
banks' M5 pins::

    violation type: Corner Spacing
        srcs: net:VSS net:net43
        bbox = (6.9840, 226.0940) - (6.9900, 226.1170) on Layer M5

The M5 straps end on the last M6 strap below the north banks. With the M6 straps at an offset
of 0.5 um from the core, that strap ended 0.17 um below the banks' edge on the new spine, and
0.44 um on the old one. The M6 offset is now 0.23 um, which restores the 0.44 um. Run
``outline-2`` rebuilt both positions from the grid: 0 router violations, and setup at SS after
the ECO stage of +25.0 ps at 247.2 um against +14.5 ps at 257.2 um (hold at FF +12.3 and
+12.6 ps). The column was set at 247.2 um.

Sign-off of the trial outline
-----------------------------

``bank.signoff-6`` ran the whole bank sign-off in the working build (SIGNOFF PASS, lock not
applicable there) so that the top could count the banks at their signed-off power. The whole
top run ``top.signoff-5`` with ``--record`` on the layout of ``outline-2`` passed every check
but electrical, with the drop on the trial outline at VDD 1.719% and VSS 1.511% against 2.15%::

    fail slew/func/SS: 1 pins over; worst input10990/A 0.3257 ns (at most 0.32)

``input10990`` buffers ``scan_in[25]``. The placer had drawn it 39 um east of its pin toward its
chain's first flop, so the wire from the pin ran 33 um along the die's south edge on M6 and then
123 um over ``u_bank2`` on M7. The layout now places the buffers of the 190 south pins at the
spine's bottom row straight above their pins and keeps them there (run ``outline-3``). The
bank's final DEF did not change. ``top.timing-6`` (slack, electrical, placement, with
``--record``) then passed on the layout of ``outline-3``, with the worst slew at 0.31 ns.

Results
-------

=============================================  ======================  ======================
figure                                         release 1.0             ``outline-3``
=============================================  ======================  ======================
die                                            322.6 x 377.46 um       322.6 x 350.19 um
die area                                       121,767 um2             112,970 um2
spine height                                   129.6 um                102.33 um
worst cut, at 70% or less                      69.4% at x = 170 um     69.2% at x = 89.5 um
global routing overflow                        0                       0
global route wire length                       1.331 m                 1.227 m
setup at SS, sign-off                          +20.5 ps                +21.3 ps (``top.timing-6``)
hold, worst corner, sign-off                   +12.1 ps                +12.4 ps (``top.timing-6``)
hold in the shift mode at FF                   not read                +12.4 ps (``top.timing-6``)
static IR drop VDD / VSS                       1.915% / 1.568%         1.719% / 1.511% (``top.signoff-5``)
``core_clk`` insertion and skew at SS          529.5 ps and 33.4 ps    548.1 ps and 22.8 ps (``checks.outline-3``)
flat setup and hold                            +8.7 and +12.1 ps       +15.0 and +12.2 ps (``checks.outline-3``)
power on the workload, TT                      291.2 mW                291.2 mW (``top.signoff-5``)
routed wire length                             1.180 m                 1.076 m (``top.signoff-5``)
=============================================  ======================  ======================

Release 1.0's column is from ``release-1.0``. The cut figures are from ``flow/spine_cuts.py``
every 0.25 um on each placed top. ``checks.outline-3`` ran the own checks on the final netlists
of ``outline-3`` (all passed, SLVT 8.9%), but with the sign-off's extraction of the earlier
layout of ``outline-2`` left in the build, so its clock and flat figures are not those of a
clean run; the release run gives them again. The floorplan and scan check passed on both
outlines.
