First routed pass of both levels
================================

These runs took both levels from placement through the clock tree, global and detailed routing,
the ECO stage, fill and the GDS merge, and ran the sign-off on the results. They decided the
placement of the banks at the top, the names of the macros' clock nets, the top's layout
constraint for ``core_rst_n``, the port buffers and the GDS merge of the mirrored banks.

Bank
----

The bank routed with no router violation on its first run. Its whole sign-off (run
``bank.signoff-1``) passed 26 checks, among them every mode's setup and hold at SS, TT and FF,
DRC, LVS, IR drop and the bench on the final netlist. It failed two: ``record``, since
``runs/signoff.csv`` had no row yet, and ``mutants``, whose pending row no longer applied because
the testbench by then caught enough mutants.

::

    PASS  slack        72 of 72 items passed, 592 s
    PASS  clocks       20 of 20 items passed, 1242 s
    PASS  ir           2 of 2 items passed, 1327 s
    figures: ... setup_slack_ns=0.00404 hold_slack_ns=0.012982 ... ir_drop_pct=0.1907 ...

The bank was routed again with its port buffers kept (commit 4e6392d) and passed its whole
sign-off (run ``bank.signoff-2``), with setup +8.8 ps and hold +12.0 ps, 0.20% drop, 90% of
all mutants and 95% of those in control logic caught, and 100% of lines and 99.5% of branches
covered. The RTL change that followed (commit d00ce94) touches only the top's reset
synchronizer, but the top's ``levels`` check asks for a bank run on the same RTL, so the bank
was run again as ``bank.signoff-3``.

Top
---

Detailed routing of the top stopped at once with DRT-0073 on 3,638 bank pins. The banks stood
at x = 4.05 um, the core margin, so their pins, which lie on the bank's own M3 and M5 tracks,
missed the top's. The bank origins now keep to 0.144 um, the common pitch of M3 (0.036) and M5
(0.048), and the top routed with no violation.

The first timing sign-off of the routed top stopped on a syntax error in the extracted SPEF.
The clock buffers of the macros are named after the macro instance, and the database's escaped
brackets (``gen_macro\[0\]``) left a backslash in the net name. The names now drop it.

The project's flat timing on the final netlists then found the reset synchronizer's removal
check 11.9 ps short in shift mode at SS, from ``core_rst_n``, which the layout had constrained
only as an asynchronous input. In the next sign-off (run ``top.signoff-1``) the ``crossings``
check failed: in the functional mode ``core_rst_n`` reached 1,822 registers and the banks'
reset pins, not only the synchronizer. Synthesis keeps logic behind an asynchronous input
glitch-free, so it built the scan bypass multiplexer of ``rpc_reset_sync`` as one OA222 with
the consensus term (``core_rst_n`` or the synchronizer's output), and ``scan_mode`` = 0 closes
no arc of that term. The layout now times ``core_rst_n`` as data of ``core_clk``, arriving with
the mean clock edge, which also gives hold repair the removal check. A first try with 40% of
the period outside missed by 50 ps on the 530 um from the southwest pin to the shader port's
registers.

``electrical`` failed on ``axi_arready`` and ``axi_awready``, which met logic with no buffer: a
timing repair after placement had taken out their port buffers. The port buffers are now
marked so that no repair removes them.

``drc`` failed on two items. The mirrored banks ``u_bank2`` and ``u_bank3`` lay outside the die
in the GDS: the GDS merge named the bank's LEF by a relative path, which the reader looks for
from the DEF's folder, so it placed an empty stand-in without its size. The merge now names
every LEF by its full path and stops on a master without a LEF view. The second item is
``M4.W.3`` (2,695 markers): the vias from the bank's M5 straps onto the word macros' M4 supply
bars carry M4 pads 0.096 um tall, the height of the bars in the kit's LEF and four times the
minimum width. The macros have no layout, so the pads stand alone in the GDS. The bank's own
DRC passed because it checks only a fifth of its 10 um windows, none of which held such a pad.
This item stays open.

The second sign-off of the top (run ``top.signoff-2``, layout of commit 629ddc8) passed 24
checks, among them every mode's setup and hold at SS, TT and FF (111 items), clocks, electrical,
LVS and routing. The mirrored banks were in place, and ``M4.W.3`` fell to 882 markers in the
windows that the check drew. ``crossings`` still failed: the synthesized netlist held the same
OA222, because synthesis keeps the glitch-free form for the reset multiplexer whatever the
layout constraints say. The RTL now builds the bypass from two kept wires, an AND with
``scan_mode`` for the pin's term and one with its inverse for the synchronizer's, so
``scan_mode`` low holds the pin's term at a constant (commit d00ce94). A synthesis of the
changed RTL gave the AND2 and OR2 in place of the OA222.

=====================  ===================  ===================  =======================================
check                  top.signoff-1        top.signoff-2        fix
=====================  ===================  ===================  =======================================
structure              68 constant outputs  pass                 AXI burst fields and response bits listed
crossings              1,822 ends           1,822 ends           reset bypass from kept terms in the RTL
electrical             2 ports unbuffered   pass                 port buffers kept
drc gds/cells          2 banks misplaced    pass                 LEF by full path in the GDS merge
drc M4.W.3             2,695 markers        882 markers          none (macro supply bars of the kit)
ir VDD                 6.53%                2.35%                M8 and M9 at 5.4 um, bumps along the pad
ir VSS                 4.84%                1.83%                then M7 at 2.7 um
=====================  ===================  ===================  =======================================

IR drop
-------

The first top run dropped 6.5% on VDD against the top's 1.8%. The median top-level cell already
lost 2.6%, so the grid above the cells was short, not the banks. M8 and M9 carry nothing but the
supplies, yet their straps stood at 10.8 um, and each bump fed one point on each strap under
it. The straps of M8 and M9 now stand at 5.4 um (1.6 um wide, at most 2.0 um is allowed), and
each bump joins its straps at five points along its 16 um pad. The second run dropped 2.35% on
VDD and 1.83% on VSS, with the median top-level cell at 0.3% and the worst points at the banks.
There the largest currents ran through the V6 vias from the top's M7 straps into the banks' M6
straps, one crossing each 5.4 um, so the M7 straps now stand at 2.7 um.

The sign-off process of the top ran out of memory once beside other runs (about 17 GB for the
command and 16 GB for one of its proofs), so whole runs now go one at a time.

The third sign-off of the top (run ``top.signoff-3``, layout of commit 987bb65 with the RTL of
d00ce94) passed ``crossings`` and every timing check, and ``levels`` against the bank's run
``bank.signoff-3`` on the same RTL. The drop on VSS passed; VDD dropped 2.07%, still over the
top's 1.8%, with the worst points at the banks. ``M4.W.3`` stayed at 882 markers. Both stay open
in the pending list.

RTL freeze
----------

The RTL is frozen at commit d00ce94, the reset bypass above, which the crossings check of
``top.signoff-2`` called for. It was the only RTL change that these runs asked for. Later RTL
changes need a reason from a report, a review or a failing test.

The project's own checks on the final netlists of that RTL (run ``checks.final-1``, layout of
commit 987bb65, with the flow's own parasitics) all pass:

=============================  =============================================================
check                          result
=============================  =============================================================
scan shift and capture         all 86 chains of both levels, 445 shifts, no mismatch
four-state reset               no unknown control output at either level, netlist and RTL
MBIST through the TAP          3,828 core cycles; a stuck bit in bank 2's word 1 gives flag 9
SLVT share                     10.0% of 272,582 cells
core_clk insertion and skew    529.2 ps and 22.4 ps over 38,096 flops at SS
flat timing, every mode        setup +11.4 ps (func, SS), hold +12.2 ps (func, FF)
bank utilization               55.4% against 54% +- 2
=============================  =============================================================
