Claims away from the ports' banks
=================================

The Specification (Figures) asks for 1.0 accesses a cycle on each port and 0.25 lines a cycle in
the workload and in the ``one_port`` run, now with each port sending its READ and WRITE to one
bank for the whole window, whether a requester sends its next ACTIVATE before or after the
answered ray's two requests. The Specification (Allocation) asks that a refill not compete with
port traffic for the same macros.

What missed
-----------

The bench's steady window now keeps each port on one bank (two different banks drawn from the
seed), alternates the ACTIVATE order every 1,000 requests, and fails when a ray placed in the
window lands in a port's bank. On the sources of commit 9b859c4 both runs fail in every seed
(run ``claim.bench-0``, Verilator, this bench)::

    ===========  ===========  =======  ====================  ====================  ==============
    run          queue depth  seeds    traversal per cycle   shader per cycle      placed in a
                                                                                   port's bank
    ===========  ===========  =======  ====================  ====================  ==============
    one_port     4            1 to 7   0.9975 to 0.9995      0.9998 to 1.0         83 to 104
    one_port     12           1 to 3   0.9988 to 0.9995      1.0                   83 to 89
    workload     4            1 to 3   0.9998 to 1.0         0.9992 to 1.0         87 to 105
    ===========  ===========  =======  ====================  ====================  ==============

of about 590 rays placed in each window. Two causes:

* The activation unit preferred a bank outside the ports' banks only among the banks offering
  in that cycle, and took any offering bank when none of those offered. The preference sends
  every refill to the two other banks, whose offers therefore lapse often, so about one ray in
  six went into a port's bank, and its refill words and the port's accesses met on the macros.
* The activation unit's two-entry ACTIVATE queue of a port filled when ACTIVATEs came one a
  cycle, as a requester sends them when answers arrive together, while the unit's command slot
  served the engine's events and the merge entries in turn. The ACTIVATE then waited a cycle in
  the port's input register, and the port lost that cycle of accesses.

The mend
--------

* A bank outside the ports' banks takes every claim while one of them has not reported its
  sweep exhausted, spilling is enabled and ``quiesce`` is low; only those banks count as
  offering, and only they are asked to sweep for a waiting claim (``bank_alloc_wait`` has one
  bit a bank).
* A port's bank in use is the last bank that took 16 of its requests in a row. With the bank of
  the last request alone, the READ and DEACTIVATE of an answered ray in another bank moved the
  port's bank there for a cycle or two, and under the rule above that opened the port's own
  bank to claims.
* The ACTIVATE queues hold eight entries.

With the first and third of these alone, the workload and ``one_port`` runs at seed 1 stopped
on the bench's request watchdog: in the set-up phase, where only one bank offers, a merge entry
waited in WAIT_SLOT from cycle 11,225 to 13,990, tried only five times by the scheduler, because
new ACTIVATEs in P2 took each offer before the scheduler's command for it arrived. So:

* While any merge entry waits for a slot, an ACTIVATE or SPILL_DONE in P2 does not claim itself
  but waits in its entry, and only the scheduler's round robin claims.

The ``review`` run at seed 1 then stopped on the same watchdog in its held-victim case, where
L2 gives one write response in 8 cycles: the bench's L2 model picked the next write response at
random among 56, and one spill write waited over 3,000 cycles. The model now answers first a
burst that has been due for 1,000 cycles; the RTL is not involved.

Results with the mend (run ``claim.bench-1``, Verilator, commit cb9cbc7)::

    ===========  ===========  ======================  =======  ===============  ==============
    run          queue depth  ACTIVATE order          seeds    lines per cycle  placed in a
                                                                                port's bank
    ===========  ===========  ======================  =======  ===============  ==============
    one_port     4            alternating             1 to 10  0.2655 to 0.2742  0
    one_port     12           alternating             1 to 10  0.2615 to 0.2790  0
    one_port     4, 12        after, and ahead        1 to 6   0.2622 to 0.2742  0
    workload     4, 12        alternating             1 to 6   0.2585 to 0.2765  0
    workload     4, 12        after, and ahead        1 to 6   0.2632 to 0.2760  0
    ===========  ===========  ======================  =======  ===============  ==============

Both ports take 1.0 requests a cycle in every one of these runs. Every other run of the bench
passes at seed 1, ``random`` at seeds 1 and 2, and ``review`` at seeds 1 to 3 at depth 4 and 2
and 3 at depth 12. The allocation run still places its fresh rays 0 0 50 50, 50 50 0 0 and
0 50 50 0. The port's unit bench checks the 16-request rule after every request, and a copy
that sets the bank after 15 requests fails it (``port 0 shows a bank before 16 requests in a
row to one bank``); the bench stops later on its known CONFIG miss (README). The Murphi model of
the activation unit takes the waiting rule, and its three checks pass.

Layout and sign-off
-------------------

``make final THREADS=8`` laid the top out again from these sources (run ``claim.layout-1``, 6
minutes for the top); the bank's final DEF is release 1.3's. The flow's own timing gave +25.1 ps
of setup at SS and +13.1 ps of hold at FF, and the worst cut of the spine takes 64.2% of its
tracks (``flow/spine_cuts.py`` every 0.25 um on the placed top).

The top's sign-off at commit 256804d (``claim.top-1``, ``--record``) passed every check but
``levels``, which found the bank's sign-off older than the top's sources, because the bank's
bench is the top's. The bank's sign-off then ran again (``claim.bank-1``) and passed, with 28 of
its 30 mutants caught. The new survivor, ``claim_hit`` stuck at 0 as the condition of
``busy[s] <= claim_refill`` for slot 220, had been caught by the config run in every earlier bank
run. From the RTL, a refill that claims that slot leaves it not busy, so if the refill's read
fails, the DROP that returns the slot is refused and the slot is lost. The ``spill_errors`` run
now fails a refill into each slot number of every bank in turn, with all other slots pinned, and
claims each slot again; it fails on a copy with that mutant planted (run ``claim.mut22-1``). The
top's second run was stopped for that bench change. ``claim.bank-2`` at commit 1fe4b25 caught the
mutant (29 of 30, release 1.3's survivor left). The top's run that followed was stopped when two
comments of the activation unit were found still naming the bank of the last request, and both
levels were signed off again at commit c736c90, which changes those comments alone
(``claim.bank-3``, ``claim.top-4``).

The project's own checks ran on the same layout (``claim.checks-1`` and ``claim.checks-2``):
scan through 90 chains (40,441 flops, 456 shifts), the four-state reset on the netlists and
RTL, MBIST through the TAP with and without a stuck bit (3,828 cycles), SLVT 9.3%, the bank's
utilization 55.8%, spares (20 and 59 groups, reach 20.0 and 19.9 um), ``core_clk`` insertion
541.0 ps and skew 26.4 ps, and flat timing +15.2 ps of setup and +10.0 ps of hold. A first
flat-timing run (``claim.flat-0``) read the flow's extraction of the bank while the bank's
sign-off folder was being rebuilt and gave +10.7 and +10.6 ps, since the check takes a level's
sign-off extraction where it finds one and the flow's otherwise; ``claim.checks-2`` found both.

Those runs reused the stages of ``claim.layout-1`` in the working build folder, so they did not
show that the committed files rebuild the layouts that they judged.

Sign-off from a clean checkout
------------------------------

Commit 329c863 then went through ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone beside the lock folder, with an empty build folder (run ``claim-signoff-1``, 132.0 minutes,
exit 0)::

    SIGNOFF PASS rpc_bank: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS genista_rpc: 32 passed; not applicable: antenna, record

and every own check passed::

    PASS  scan-sim rpc_bank: 16 chains, 7147 flops, 449 shifts, load 0, capture 0 (384 unknown, 0 held), unload 0 mismatches
    PASS  scan-sim genista_rpc: 90 chains, 40441 flops, 456 shifts, load 0, capture 0 (1334 unknown, 0 held), unload 0 mismatches
    PASS  mbist-sim genista_rpc netlist with u_bank2.u_word1.u_macro stuck: 3828 core cycles from start to done (limit 50000), 1 status reads, fail flags 000200 (expected 000200)
    PASS  slvt-share genista_rpc: 25582 SLVT of 273702 cells in the whole design, 9.3% (limit 32%)
    PASS  clock-tree genista_rpc: insertion 541.0 ps (limit 595), skew 26.4 ps (limit 100) over 40469 flops at SS
    PASS  flat-timing genista_rpc: worst setup 15.2 ps (func, SS), worst hold 10.0 ps (func, FF), in 10 mode and corner sessions (slack in ps)
    PASS  utilization rpc_bank: 55.8% against 54% +- 2
    PASS  spares genista_rpc: 59 groups, every figure within the plan

The run rebuilt the same final DEFs as the working build: the bank's with and without spares are
release 1.3's (SHA-256 2f940f68 and e6e62907), and the top's is byte for byte that of
``claim.layout-1`` (SHA-256 8426584d), so the pictures in ``doc/images`` that ``make image``
drew again from this build folder are unchanged. Its figures equal those of ``claim.bank-3``,
``claim.top-4``, ``claim.checks-1`` and ``claim.checks-2`` in every digit given: setup +4.0 and
+27.7 ps, hold +10.0 and +12.6 ps, static IR drop 0.221% in the bank and 1.718% / 1.519% at the
top, 291.9 mW on the workload at TT, 56,415 cells in the top's synthesis, coverage 99.0% and
98.7% and mutants 26 of 30 and 18 of 20 at the top, 100% and 99.5% and 29 of 30 and 20 of 20 in
the bank. The ``--record`` run wrote the same figures to ``runs/signoff.csv``, which therefore
did not change. ``flow/spine_cuts.py`` every 0.25 um on the run's placed top gives a worst cut of
64.2% of its tracks (limit 70%). ``make figures THREADS=4`` on another clean clone of 329c863
(run ``claim.figures-2``) passed at depths 8 and 12 with the figures of ``claim.figures-1``.

As before, the sign-off's equivalence try on the top's six mutant survivors was killed for memory,
and the top's RTL equivalence rests for 3 of 39,946 compare points (the activation unit's
``slot_pending``) on 20,000 random cycles. The excerpt is ``runs/excerpts/claim-signoff-1.txt``.
