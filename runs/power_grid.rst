Bank power grid for M4.W.3 and the top's drop
=============================================

These runs rebuilt the bank's power grid and then both levels, to clear the top's DRC rule
``M4.W.3`` at its cause and to give the top's drop at the banks more margin. They decided the
width of the bank's M5 straps and the pitch of its M6 straps.

M4.W.3
------

The top's sign-off (run ``top.signoff-3``) found 882 markers of ``M4.W.3`` in its windows, all on
the word macros of the banks::

    fail rule/M4.W.3: 882 of 'M4 vertical width may not be an even integer multiple of its
    minimum width' at (67.22, 44.78) in genista_rpc, (67.01, 44.78) in genista_rpc ...

The bank's M5 straps were 0.216 um wide, the one width of the kit's wide via rule
``M5_M4widePWR0p864``. The grid tool fills the crossing of such a strap with a macro's M4 supply
bar with the via's metal, so every via onto a bar (``via4_5_216_96_2_1``, 5,367 in the bank)
carried an M4 pad of 0.216 x 0.096 um. The bar is 0.096 um tall in the macro's LEF, four times
the M4 width, and the macros have no layout, so each pad stood alone in the top's GDS. The
bank's own DRC draws the macros' pins from their LEF, where the pads merge with the bars, and
checks a fifth of its windows, so it never saw one.

The bank's M5 straps are now 0.12 um wide, as in the spine. The vias onto the bars are then
arrays of the kit's single-cut ``VIA45`` (``VIA45_1_2_58_58``) with M4 pads of 0.104 x 0.024 um,
one track tall. The grid stage now stops on any grid via whose M4 pad is an even multiple of the
M4 width. Run on the former grid script, it stopped as it should::

    Error: pdn_old_check.tcl, 46 grid via via4_5_216_96_2_1_250_58 has an M4 pad 96 nm tall,
    an even multiple of the M4 width

The strap offset moved from 0.3 to 0.35 um, so that no strap edge ends on the end of a bar,
where the grid tool had left 109 crossings without a via.

Drop
----

The bank's M6 straps, which are its supply pins, stood at 5.4 um, so only every second M7 strap
of the top crossed one of each net. They now stand at 2.7 um, the pitch of the top's M7, at
0.16 um width (44 pin shapes a net instead of 22). The pair takes 15% of M6 over the macros,
against 12% before. In the bank the narrower M5 straps have half the cuts in each stack onto the
rails, and the drop rose from 0.20% to 0.22%. Its worst points are single high-current cells
(clock buffers) spread over the whole bank, with a median drop of 0.09 mV, so it is set by the
rails and stacks near those cells, not by the straps.

A variant with the M5 straps at 1.35 um was built to halve the rail length between stacks. It
routed without a router violation but closed at -8.0 ps of setup at SS after the ECO stage (flow
report), against +2.6 ps at 2.7 um, and was not taken. Its drop was not measured.

Results
-------

The layout of commit 8902d51 was run as ``bank.pdn-1`` (drc, ir, routing), ``bank.power-1`` and
``top.pdn-1`` (drc, ir).

========================  ======================  ======================  =====================
item                      before                  after                   run
========================  ======================  ======================  =====================
top M4.W.3 markers        882 (top.signoff-3)     0                       ``top.pdn-1``
bank drop, VDD / VSS      0.19% / 0.20%           0.22% / 0.21%           ``bank.pdn-1``
bank routing              0 violations            0 violations, no open   ``bank.pdn-1``
bank utilization          55.4%                   55.4%                   floorplan check
bank setup at SS (flow)   +8.4 ps                 +2.6 ps                 final report
top setup at SS (flow)    +18.7 ps                +7.4 ps                 final report
========================  ======================  ======================  =====================

The top's DRC ran on 251 of its 1,254 windows, and ``M4.W.3`` was the only rule outside the
stock set in ``top.signoff-3``. The bank's own DRC shows ``V4.M5.AUX.2`` among its stock rules
now, from the single-cut arrays, as the spine always had.

The top's drop in ``top.pdn-1`` is not a result. The sign-off takes each bank's power from the
bank's own whole run under the sign-off folder, and with only partial bank runs there it counted
the banks at 0 W (78 mW in all, against 289 mW in ``top.signoff-3``), which gave 1.30%.
