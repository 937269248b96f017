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

The bank's M6 straps, which are its supply pins, stood at 5.4 um, so the top's M7 straps met
them at half as many crossings as they meet the M7 pitch of 2.7 um. They now stand at 2.7 um,
0.16 um wide (44 pin shapes a net instead of 22), which doubles the V6 vias into each bank. The pair takes 15% of M6 over the macros,
against 12% before. In the bank the narrower M5 straps have half the cuts in each stack onto the
rails, and the drop rose from 0.20% to 0.22%. Its worst points are single high-current cells
(clock buffers) spread over the whole bank, with a median drop of 0.09 mV, so it is set by the
rails and stacks near those cells, not by the straps.

A variant with the M5 straps at 1.35 um was built to halve the rail length between stacks. It
routed without a router violation but closed at -8.0 ps of setup at SS after the ECO stage (flow
report), against +2.6 ps at 2.7 um, and was not taken. Its drop was not measured.

Results
-------

The layout of commit 8902d51 was run as ``bank.pdn-1`` (drc, ir, routing), ``top.pdn-1`` (drc,
ir), ``bank.signoff-4`` (whole) and ``top.ir-2`` (ir, with the banks' power from
``bank.signoff-4``).

========================  ======================  ======================  =====================
item                      before                  after                   run
========================  ======================  ======================  =====================
top M4.W.3 markers        882 (top.signoff-3)     0                       ``top.pdn-1``
top drop, VDD / VSS       2.07% / 1.63%           1.91% / 1.57%           ``top.ir-2``
bank drop, VDD / VSS      0.19% / 0.20%           0.22% / 0.21%           ``bank.signoff-4``
bank power                52.52 mW                52.58 mW                ``bank.signoff-4``
bank setup at SS          +8.8 ps                 +0.3 ps                 ``bank.signoff-4``
bank hold                 +12.0 ps                +13.3 ps                ``bank.signoff-4``
bank routing              0 violations            0 violations, no open   ``bank.signoff-4``
bank utilization          55.4%                   55.4%                   floorplan check
top setup at SS (flow)    +18.7 ps                +7.4 ps                 final report
========================  ======================  ======================  =====================

The top's worst points on VDD are still the banks' centres (``u_bank1`` at 0.6866 V). The
top's DRC ran on 251 of its 1,254 windows, and ``M4.W.3`` was the only rule outside the stock
set in ``top.signoff-3``. The bank's own DRC shows ``V4.M5.AUX.2`` among its stock rules now,
from the single-cut arrays, as the spine always had.

The bank's setup slack at SS fell from +8.8 ps to +0.3 ps (``shd_req_slot[4]`` to the shader
queue's head), which the narrower M5 straps and the denser M6 straps leave to the routing. It
passes, but with no margin. ``bank.signoff-4`` failed only ``rtl``, whose reader was killed for
memory (exit -9) while other runs shared the machine, with the RTL unchanged since
``bank.signoff-3``; it was not run again.

The top's drop in ``top.pdn-1`` is not a result. The sign-off takes each bank's power from the
bank's own whole run under the sign-off folder, and with only partial bank runs there it counted
the banks at 0 W (78 mW in all, against 289 mW in ``top.signoff-3``), which gave 1.30%. Not run
on this layout: the top's timing, electrical, LVS and the other checks of a whole top run.
