Release 1.1
===========

Release 1.1 is commit 3499f4e. It makes the top smaller with the RTL, the bank and the
specification's limits unchanged: the line-buffer halves and the spill engine moved to the east
end of a 102.33 um spine, and the die went from 121,767 to 112,970 um2 (run record "Smaller top
outline"). It was built and judged by one ``make signoff`` run (run ``release-1.1``) from a clean
checkout with an empty build folder and ``SIGNOFF_FLAGS=--release THREADS=8``. The run built both
levels to GDS, ran the sign-off of the bank and then of the top with the release bars, and then
the own checks on the final netlists. It took 72 minutes and ended with exit status 0::

    SIGNOFF PASS rpc_bank: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS genista_rpc: 32 passed; not applicable: frozen, antenna

The top's goals held the die at 112,970 um2 against both the specification's 123,500 um2 and the
release's 113,000 um2. The top planted its two release-only faults (a flop taken off the clock
tree, and a period of 700 ps for flat timing), and both own checks failed on them as expected.
The record check found every main figure within its tolerance of ``runs/signoff.csv``, which
``top.signoff-5`` and ``top.timing-6`` had written. ``make handoff`` then wrote the views of both
levels to ``build/handoff`` in the same checkout in 54 seconds, with one SPEF a level.

The final DEF of each level has the same SHA-256 as in the working build of ``outline-3``. The
bank's is also that of release 1.0.

Before and after
----------------

=========================================  ======================  ======================
figure                                     release 1.0             release 1.1
=========================================  ======================  ======================
top die                                    322.6 x 377.46 um       322.6 x 350.19 um
top die area                               121,767 um2             112,970 um2
spine height                               129.6 um                102.33 um
worst spine cut, at 70% or less            69.4% at x = 170 um     69.2% at x = 89.5 um
global routing overflow                    0                       0
setup, top, every mode, SS/TT/FF           +20.5 ps                +21.3 ps
hold, top, every mode, SS/TT/FF            +12.1 ps                +12.4 ps
setup and hold, bank                       +0.3 and +13.3 ps       +0.3 and +13.3 ps
flat setup and hold over both levels       +8.7 and +12.1 ps       +3.2 and +12.4 ps
``core_clk`` insertion and skew, SS        529.5 and 33.4 ps       549.0 and 30.4 ps
static IR drop, top, VDD / VSS             1.915% / 1.568%         1.718% / 1.511%
static IR drop, bank, VDD / VSS            0.221% / 0.214%         0.221% / 0.214%
power on the workload, TT                  291.2 mW                291.0 mW
routed wire length, top                    1.180 m                 1.075 m
top standard-cell area                     9,756.5 um2             9,801.9 um2
SLVT share                                 8.5%                    8.9%
=========================================  ======================  ======================

Each column comes from its release run (``release-1.0`` and ``release-1.1``), except the cut
counts, which ``flow/spine_cuts.py`` took every 0.25 um on each placed top, and the overflow,
which is the router's final report. The hold of the shift mode at FF is +12.4 ps, on the same
scan path (``u_control.u_activation.exhausted_q[3]`` to ``u_control.u_engine.send_vector[25]``)
as the worst hold of every mode. The drop fell with the shorter die, most likely because the
seven bump rows now reach closer to the north banks, whose centres hold the worst points.

The own checks passed on the final netlists: scan shift and capture through 90 chains (39,976
flops, 445 shifts, no mismatch), the four-state reset at both levels, MBIST through the TAP in
3,828 cycles with flags ``000000`` and ``000200`` with one stuck bit in ``u_bank2``, SLVT 8.9%,
bank utilization 55.4%. The excerpt is ``runs/excerpts/release-1.1.txt``.

.. image:: ../doc/images/genista_rpc_placed_1.0.png
   :width: 300

.. image:: ../doc/images/genista_rpc_placed.png
   :width: 300

The top as placed in release 1.0 and in release 1.1, drawn as placement density in 5 um squares.
In release 1.1 the cells spread along the spine from the ray table to the line buffer, and the
line buffer's halves stand at the east end.

What stays weak
---------------

* Flat setup over both levels fell from +8.7 to +3.2 ps, though the top's own setup rose. The
  longer spill and refill buses of the west banks lie on the flat paths, and the flat figure is
  the one that has the least margin now.
* The worst spine cut, through the ray table's east column, uses 69.2% of its tracks against 70%.
* The die keeps seven bump rows by 0.19 um: one row less of spine loses a bump row.
* The bank's setup slack of +0.3 ps has no margin.
* The top's mutant figure is 26 of 30, exactly the bar, and the sign-off's equivalence try on its
  survivors was killed for memory (``yosys exited with -9``), with no other run beside the top's.
* The macros' Liberty views are typical only, so paths and power through the macros, and the
  IR drop that rests on that power, are estimates.
* The DRC deck ran on a sample of windows (39 of 192 in the bank, 238 of 1,188 at the top), and
  markers in the classes that stock blocks break too were not judged.
* Continuous integration now judges both levels' sources from its start. On clean clones with an
  empty HOME and an otherwise idle machine it took 19.2 to 19.5 minutes (19.4 on the commit after
  this release), against 20.3 in the old order, so it stays near the aim of about 20 minutes. The
  top's mutant check (about 17.4 minutes alone) sets its length. Its proofs can take about 31 GB
  together, and where other work holds more than about 15 GB the kernel kills them and the run
  ends early with its survivors untried.
