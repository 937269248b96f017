Layouts of the line-rate RTL
============================

These runs built both levels from the line-rate RTL with the bank's new power grid and the top's
repair without crosstalk buffering, and decided the top's scan-chain count and the balancing of
its clock tree. They end at commit ca2543c, which no whole sign-off run has judged yet.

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

What failed or was not run
--------------------------

* No whole sign-off run and no release run has been made of these layouts, so ``levels``,
  ``drc``, ``lvs``, ``ir``, ``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``electrical`` and the
  planted faults have not judged them. CI at commit 9c428fd passed the sources of both levels
  (lock, design, bench, coverage, mutants).
* ``top.record`` took the banks' power from an older whole bank run that it could not use for
  this layout, so its ``power_mw`` of 81.0 mW leaves the banks out, and a whole top run after a
  whole bank run will differ from the record by more than 2%.
* The bank's setup slack of +0.3 ps has no margin.
