Layouts of the line-rate RTL
============================

These runs built both levels from the line-rate RTL with the bank's new power grid and the top's
repair without crosstalk buffering, and decided the top's scan-chain count and the balancing of
its clock tree. They end at commit ca2543c, whose layouts the whole runs ``bank.signoff-5`` and
``top.signoff-4`` passed.

Scan chains
-----------

The line-rate RTL gave the top 11,548 chained flops, so its 22 chains grew to 524 and 525 flops
against the banks' 444 and 445, 18% apart where 5% is allowed. ``TOP_SCAN_CHAINS`` is now 26
(commit 99ea8d2), which gives 444 and 445 at the top too, and the ports ``scan_in`` and
``scan_out`` are 90 bits wide.

Clock balancing
---------------

The own check ``clock-tree`` failed on the layout of commit 9c428fd::

    FAIL  clock-tree genista_rpc: insertion 612.5 ps (limit 595), skew 31.1 ps (limit 100) over 40004 flops at SS

The clock script brings the top's registers to the banks' mean register arrival by buffer chains
of about 24 ps, ahead of the register tree's root or, where the top is the later, ahead of every
branch. It stopped only at a gap under 8 ps. The gap went 105.6, 81.5, 57.6, 33.0, 9.0 and then
alternated between -15 and +8.6 ps, so six chains went to each side and every register came
about 80 ps later. The loop now also stops at a gap under half the last chain's delay (commit
ca2543c), and stopped at 9.0 ps. The flat timing check's -0.1 ps in mbist at SS on the same
layout went with it.

======================  =====================  =====================
figure                  9c428fd                ca2543c
======================  =====================  =====================
insertion, SS           612.5 ps (fails 595)   519.5 ps
skew                    31.1 ps                27.4 ps
flat setup, worst       -0.1 ps (mbist, SS)    +10.5 ps (func, SS)
flat hold, worst        +2.1 ps (func, FF)     +12.7 ps (func, FF)
======================  =====================  =====================

Runs on commit ca2543c
----------------------

``make signoff`` was started from a clean checkout with ``SIGNOFF_FLAGS="--release --record"``.
It built both levels to GDS and ran the own checks, which all passed (``checks.final-2``,
excerpt ``runs/excerpts/checks.final-2.txt``), but both sign-off runs stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record of main figures was then renewed by partial runs of each level on the same layouts
in the working build (``bank.record`` and ``top.record``, excerpt ``runs/excerpts/record-1.txt``).
Both passed bench, size, placement, routing, power, slack, exceptions and constrained. Setup is
+0.3 ps in the bank and +20.5 ps at the top, hold +13.3 and +12.1 ps.

Whole runs on the layouts of ca2543c
------------------------------------

The bank and then the top were run whole, one at a time,
on the layouts of ca2543c in the working build and the configuration of commit a36f702, which
changed no RTL, constraint or flow file since ca2543c. Both gave ``SIGNOFF PASS``::

    SIGNOFF PASS rpc_bank: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS genista_rpc: 31 passed; not applicable: frozen, antenna, record

The top ran with ``--record``, because its power in the record had left the banks out. That
was the only figure that moved (excerpts ``runs/excerpts/bank.signoff-5.txt`` and
``runs/excerpts/top.signoff-4.txt``).

=========================  ===============  ===============
figure                     bank.signoff-5   top.signoff-4
=========================  ===============  ===============
setup slack, worst         +0.3 ps          +20.5 ps
hold slack, worst          +13.3 ps         +12.1 ps
IR drop VDD / VSS          0.221% / 0.214%  1.915% / 1.568%
limit                      0.25%            2.15%
power, TT, workload        52.56 mW         291.2 mW
mutants, all / control     27/30, 19/20     26/30, 16/20
DRC markers judged         0                0
=========================  ===============  ===============

What failed or was not run
--------------------------

* These passes are in the working build, not from a clean checkout, so they are not the
  release. The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout.
* The top's IR drop on VDD, 1.915%, is the first figure on the line-rate RTL. It is within the
  limit of 2.15% by 0.24 points.
* The bank's setup slack of +0.3 ps has no margin.
* The top's mutant figure, 26 of 30, is exactly the bar of 85%, and 86.7% came from the
  design's own bench alone. The survivors of both levels are listed in the bench's README.
* The top's mutant run could not try its survivors for equivalence, because the proof was
  killed for memory (``yosys exited with -9``), so none of them is shown to be equivalent.
