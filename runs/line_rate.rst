Line rate with the pooled line buffer
=====================================

The top's third sign-off (run ``top.signoff-3``, RTL of commit d00ce94) missed the goal of 0.25 lines a cycle with 0.2375 in the workload run at read 203 and write 242 cycles. Both directions were at their Little's-law limit. Spill held 32 lines for about 255 cycles each (0.125), and refill was held to about 0.115 by 16 owed ACTIVATE answers a port over about 278 cycles.

::

    fail bench_lines_per_cycle: 0.2375 (at least 0.25)

The stated latencies had been derived as break-even points, so nothing was left. This failing goal is the reason for the RTL change after the freeze. The specification now keeps 203 and 242 cycles as fixed figures, and the design review (R15 to R19) gives the change and its review.

The RTL now pools the 64 buffer lines (commit c721248), with 8 kept for refill data, owes 32 ACTIVATE answers a port, and pins the waiters of a merged refill from a burst register so that the merge entry is freed at once (commit dab84a0). The spill line is held until its final write response, and its index is the write ID.

Testbench runs
--------------

The testbench as committed rejects the new design on two AXI checks of its L2 model, in every run:

::

    BENCH ERROR at cycle 2931: write ID 0 is not a spill ID (32 to 63)

The write ID is now the line (0 to 63), and the pool lets up to 56 writes be outstanding, against the bench's limit of 32 (``more than 32 writes outstanding``). Every run was therefore repeated on a copy of the testbench, outside the repository, with these two checks lifted (the ID range removed, the limit raised to 56) and with probes on the port front ends and the control unit. All eleven runs of the bench then pass on the RTL of commit dab84a0: workload, latency, random with seeds 1 and 2, spill_errors, config, core_reset, tap_reset, review, quiesce and mbist. They pass again on the RTL of commit bbc4864, with the same workload figures.

The workload keeps as many ACTIVATEs outstanding on each port as the port's answer queue holds, so the steady window now runs with 32 a port. The copy also takes the steady window's limit from a plusarg of its own, because ``+act_limit`` changes the first phase of the run as well.

=============================  =============  ==========  ==========  ==========  ==========
figure                         d00ce94        dab84a0     dab84a0     dab84a0     dab84a0
=============================  =============  ==========  ==========  ==========  ==========
ACTIVATEs outstanding a port   16             32          16          20          24
``lines_per_cycle``            0.2375         0.3207      0.2372      0.2397      0.3110
``trv_accesses_per_cycle``     1.0            0.4390      1.0         1.0         1.0
``shd_accesses_per_cycle``     1.0            0.4280      1.0         0.9998      0.9323
refill entry's own cycles      53 (unit)      22.9        19.8        19.9        22.3
port cycles with an ACTIVATE   not measured   2,244 and   0 and 0     0 and 0     0 and 271
held at the activation unit                   2,288
=============================  =============  ==========  ==========  ==========  ==========

The own cycles are the entry's hold from the claim until it is freed, less the time from AR to the last read beat, averaged over the 4,000-cycle steady window. The first column's 53 cycles is the earlier unit-bench figure.

With 32 a port, 64 refill ACTIVATEs meet 32 merge entries. Those that find the table full are answered RETRY and sent again at once (1,252 of the 1,991 ACTIVATE answers in the window are RETRY), so the command pipeline takes a command in every cycle of the window (729 spill grants, 552 refill completions, 729 write results and 1,990 port requests in 4,000 cycles). An ACTIVATE then waits at the head of its port for the activation unit, and the READs and WRITEs behind it wait too, which cuts both ports to about 0.43. With 16 a port the ports stay at 1.0 but refill is held by the 32 ACTIVATEs in flight, as before. At 24 a port the line rate passes the goal while the shader port falls to 0.93.

Review of the change
--------------------

A review of the specification at commit be7ca2b reported seven findings (V1 to V7). Three called for checks in the control unit bench, which were added in commit a299abb and pass with seeds 1 and 2 in both simulators.

==========================================  ==================================================  ==================================================
finding                                     outcome                                             check
==========================================  ==================================================  ==================================================
V1, a failed refill leaks its line          the RTL of c721248 already frees it with the        70 refills answered SLVERR or DECERR, then 64 lines
                                            second beat, now stated                             free, a 56-line spill burst and idle under quiesce
V2, acknowledge before a late victim        the four-cycle wait covers the banks' registers,    no AWVALID or ARVALID once the unit is quiesced
                                            now stated
V3, interleaved first beats hold R          L2 must not interleave read data, stated in the     56 spill lines, B held while any read is
                                            interface and the integration chapter               outstanding, 32 refills
V4 to V7                                    documents only                                      none
==========================================  ==================================================  ==================================================

With whole read bursts at a read latency of 203, the 32 refills are answered within 380 to 388 cycles of the first ACTIVATE. With ``+interleaved_l2``, where the stand-in sends every first beat ahead of any second beat, the refills hang as the finding describes (``no answer for ray 760 on port 0``). The failed-refill test stops on an engine that never frees a failed refill's line (``no answer for ray 660 on port 0``), and the quiesce assertion fires on an engine whose idle flag is held high.

Round trip of a refill ACTIVATE
-------------------------------

The refill's round trip at 16 ACTIVATEs a port (``+window_act_limit=16``) was taken apart with probes on the ports, the command arbiter, the AXI read channel and the answer paths, in a copy of the testbench outside the repository. Each ACTIVATE answered OK after a refill of its ray in the 4,000-cycle steady window counts once, from its request handshake to its response handshake. The probes' mean matches the bench's ``refill_hold_cycles``.

Behind the ports' in-order answers, an ACTIVATE answer waited about 43 cycles at the port output. An answer that waits there still counts as owed, and with a port taking a request every cycle the output is free only in the cycles that the port's own ACTIVATEs leave, so answers that came close together queued until the 16-cycle rule let each one out. Commit 60a86a6 serves an ACTIVATE answer first while the response buffer keeps two free entries, so the deferred in-order answers never close the input.

With that change alone the ``spill_decerr`` run failed:

::

    BENCH ERROR at cycle 4536: ACTIVATE waiting on a failed  spill answered 0, shd ACTIVATE handle=000 word=0 data=ac2e7d792d85ed3d0202c3eddb4000cc (id 5502, accepted at 4514)

The ACTIVATE was accepted in the cycle of the ray's fourth failed write response but reached P2 17 cycles later, behind the drain's entry commands and pin results, after the last waiter had been answered LOST, and so it saw a free ray. Commit 1835761 lets a waiting port request go in turn with the unit's own work (bursts, entry commands and pin results) instead of after it, and the run passes again. The workload's arbiter wait is unchanged by it (1.4 cycles).

===========================================  ==========  ==========  ==========
segment, mean cycles                         2fc7c45     60a86a6     1835761
===========================================  ==========  ==========  ==========
handshake to the control unit's queue        1.0         1.0         1.0
queue to command arbiter pick                1.4         1.4         1.4
pick to P2                                   3.0         3.0         3.0
P2 to refill start (merge claim)             1.0         1.0         1.0
refill start to AR handshake                 3.0         3.1         3.1
AR to first read beat (L2)                   204.0       204.6       204.6
first to last beat                           1.0         1.0         1.0
last beat to ``refill_done`` taken           12.8        15.1        15.2
``refill_done`` to answer at the port        5.0         5.0         5.0
wait at the port output                      42.8        1.0         1.0
output register to handshake                 1.0         1.0         1.0
round trip                                   276.0       237.2       237.3
===========================================  ==========  ==========  ==========

The remaining 31 cycles besides L2 are mostly the refill's path from the last beat through the bank to ``refill_done`` (about 15), which the probes did not split further.

=================================================  ==============  ==============  ==============
figure (``+test=workload``)                        2fc7c45         60a86a6         1835761
=================================================  ==============  ==============  ==============
``lines_per_cycle``, 16 a port                     0.2372          0.2805          0.2825
``trv_accesses_per_cycle``, 16 a port              1.0             1.0             1.0
``shd_accesses_per_cycle``, 16 a port              1.0             1.0             1.0
``spill_lines_per_cycle``, 16 a port               0.1253          0.1477          0.1497
``refill_lines_per_cycle``, 16 a port              0.1120          0.1328          0.1328
verdict, 16 a port                                 fails 0.25      pass            pass
``lines_per_cycle``, 32 a port (bench default)     0.3207          0.3245          0.3265
both ports' accesses, 32 a port                    0.44, 0.43      0.43, 0.43      0.43, 0.43
``one_port`` lines per cycle                       0.1185          0.2765          0.2735
``one_port`` both ports' accesses                  1.0, 0.9998     0.9982, 1.0     0.9990, 0.9995
=================================================  ==============  ==============  ==============

All fifteen runs of the bench and the extra bench pass at commit 1835761 on the copy with the probes, and ``make unit`` passes. The sign-off's bench step (``--only bench``) passes its 16 items on the same RTL, with the workload at the bench's default of 32 a port (``bench_lines_per_cycle=0.3265``, ``bench_trv_accesses_per_cycle=0.431``), so the accesses goal of 1.0 is still missed there. The port unit bench's new check of the output rule fails on the RTL of commit 2fc7c45 (``port 0 kept an ACTIVATE answer waiting 14 cycles with room 1``).

The workload's ACTIVATE count
----------------------------

The two ports share the 32 merge entries, so the workload now keeps 16 ACTIVATEs outstanding a port, and 32 on the traversal port alone in ``one_port`` (commit 97a9f42). Beyond the table every further ACTIVATE is answered RETRY, which adds no line rate and, sent again at once, takes the activation unit's commands from the ports.

Waiting allocations at queue depths 8 and 12
--------------------------------------------

``make figures`` at queue depths 8 and 12 on commit 3aa4fe3 hung in the workload's first phase, where every allocation waits for bank 0::

    BENCH ERROR at cycle 11971: a request has waited 3001 cycles for its response: trv ACTIVATE handle=000 word=0 data=...0422 (id 2934, accepted at 8970)

The ray's merge entry (20) was scheduled about 20 times from cycle 9288 and found no slot offered each time. Bank 0 offered a slot about once in 20 cycles, and on each offer the scheduler sent three waiting entries' commands before the first claim withdrew it. The round robin then stepped past the two that missed, and with 28 entries waiting the same ones kept missing. The command arbiter's new turns (commit 1835761) only changed the spacing enough to show it. Commit 815e398 sends no more waiting entries' commands than banks offer slots, counted from a register. The control unit's ``test_waiting_turns`` keeps 27 allocations waiting on one bank that offers a slot every 20 cycles and fails at a wait over 1,200 cycles (1,722 before the fix, 796 after).

=====  ========  =================  =================
depth  run       before (3aa4fe3)   after (815e398)
=====  ========  =================  =================
4      workload  0.2825, pass       0.2795, pass
4      one_port  0.2735, pass       0.2692, pass
8      workload  hang               0.2802, pass
8      one_port  hang               0.2720, pass
12     workload  hang               0.2802, pass
12     one_port  hang               0.2720, pass
=====  ========  =================  =================

Both ports stay at 1.0 accesses a cycle in every workload run above, and both random seeds pass at every depth.

What is open
------------

* The peak number of owed ACTIVATE answers with two waiters a ray on one port has not been measured.
* In ``one_port`` the traversal port loses about 5 cycles in 4,000 (0.9988), and the shader port, which sends no ACTIVATE there, about 1. Neither loss was traced.
* A requester that keeps more ACTIVATEs outstanding than the merge table holds and sends each RETRY again at once cuts both ports to about 0.43 accesses a cycle (32 a port on both ports). The specification states the workload's count, and the design does not hold its ports up under that requester.
* The new regression of the waiting allocations depends on the number of entries waiting: with 28 or 30, or a shorter renewal gap, the design before the fix also passes it.
