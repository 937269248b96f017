Release 1.0
===========

Release 1.0 is commit 5c95cbd. It was built and judged by one ``make signoff`` run (run
``release-1.0``) from a clean checkout, with an empty build folder under ``/var/cache`` and
``SIGNOFF_FLAGS=--release THREADS=8``. The run built both levels to GDS, ran the sign-off of the
bank and then of the top with the release bars, and then the own checks on the final netlists.
It took 102 minutes and ended with exit status 0::

    SIGNOFF PASS rpc_bank: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS genista_rpc: 32 passed; not applicable: frozen, antenna

At a release nothing may be open and only the design's own bench counts for mutants. The top
also planted the two faults that are kept for a release (a flop moved off the clock tree, and a
period cut to 700 ps for flat timing), and both own checks failed on them as expected. The
record check compared every main figure with ``runs/signoff.csv`` and found all within 2%.

``make handoff`` then ran in the same checkout and wrote the hand-off views of both levels to
``build/handoff`` (databases, GDS, netlists, SPEF, the SDC of every mode, LEF, Liberty at SS and
FF, and the scan-chain definitions) in 1.5 minutes from the built layouts. The bank's FF view
gives 144 ps from clock to ``trv_rsp_valid`` at the smallest load, against 246 ps at SS.

The layouts are the same as those of commit ca2543c that ``bank.signoff-5`` and
``top.signoff-4`` passed in the working build. The final DEF and netlist of each level had the
same SHA-256 in both builds, and every main figure matched the record.

Figures
-------

=========================================  ================  ================
figure                                     ``rpc_bank``      ``genista_rpc``
=========================================  ================  ================
setup slack, worst of all modes, SS/TT/FF  +0.3 ps           +20.5 ps
hold slack, worst of all modes, SS/TT/FF   +13.3 ps          +12.1 ps
static IR drop ``VDD`` / ``VSS``           0.221% / 0.214%   1.915% / 1.568%
power on the workload, TT                  52.56 mW          291.2 mW
synthesized cells                          41,494            55,265
die area                                   18,132 um2        121,767 um2
mutants caught, all / control              29/30, 20/20      26/30, 17/20
line and branch coverage                   100%, 99.5%       98.8%, 98.7%
=========================================  ================  ================

The own checks on the final netlists all passed (excerpt ``runs/excerpts/release-1.0.txt``).

=========================================  =============================================
own check                                  result
=========================================  =============================================
scan shift and capture                     90 chains, 39,976 flops, 445 shifts, no mismatch
four-state reset                           no unknown control output at either level
MBIST through the TAP                      3,828 cycles, flags ``000000``
MBIST with one stuck bit                   3,828 cycles, flags ``000200`` (``u_bank2`` word 1)
SLVT share                                 8.5% (limit 32%)
``core_clk`` insertion and skew, SS        529.5 ps and 33.4 ps (limits 595 and 100)
flat setup and hold over both levels       +8.7 ps (func, SS) and +12.1 ps (func, FF)
bank utilization                           55.4% (54% +- 2)
=========================================  =============================================

The clock and flat timing figures differ from ``checks.final-2`` (519.5 ps, 27.4 ps, +10.5 ps,
+12.7 ps) on the same layouts because the checks take the sign-off's own extraction where a
sign-off run has left it, and ``checks.final-2`` ran without one, on the flow's parasitics.

What stays weak
---------------

* The bank's setup slack of +0.3 ps has no margin.
* The top's mutant figure of 26 of 30 is exactly the bar of 85%. The eight survivors of both
  levels and the reason each one remains are listed in the bench's README.
* The sign-off could not try the top's survivors for equivalence, because that proof was killed
  for memory (``yosys exited with -9``) with nothing heavier than a layout drawing beside the
  top's run, so none of them is shown to be equivalent.
* The macros' Liberty views are typical only, so paths and power through the macros, and the
  IR drop that rests on that power, are estimates.
* The DRC deck ran on a sample of windows (39 of 192 in the bank, 251 of 1,254 at the top), and
  markers in the classes that stock blocks break too were not judged.
* The SPEF at SS and FF in the hand-off is one extraction written under two names.
