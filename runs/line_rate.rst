Line rate after the first routed pass
=====================================

The top's whole sign-off on the frozen RTL (run ``top.signoff-3``, RTL of commit d00ce94) missed
one goal of the specification. The workload run gave 0.2375 lines a cycle against at least 0.25,
at the L2 latencies that the specification states (read 203, write 242 cycles), with both ports at
one access a cycle.

::

    fail bench_lines_per_cycle: 0.2375 (at least 0.25)
    figures: ... bench_trv_accesses_per_cycle=1 bench_shd_accesses_per_cycle=1 bench_lines_per_cycle=0.2375 ...

Both directions sat at their Little's-law limit. The 32 spill lines of the line buffer were each
held about 255 cycles, from the bank's beats to the write response, which allows 0.125. Refill
was held by the 16 ACTIVATE answers that a port may owe, over about 278 cycles from handshake to
answer (0.115), and behind that by the 32 merge entries over 203 cycles plus the entry's own
53 to 75 cycles. The stated latencies had been derived as break-even points, so nothing was left.

This failing goal is the reason for the RTL change after the freeze. The specification now keeps
203 and 242 cycles as fixed figures, pools the 64 line-buffer lines, cuts the refill entry's own
cycles and lets a port owe 32 answers. The specification's chapter on spill and refill and the
design review (R15 to R19) give the change and its review.
