Release 1.2
===========

Release 1.2 is commit d5f85c3. It adds the programmable limits of outstanding AXI writes and
reads (``max_writes`` and ``max_reads`` in CONFIG) as ECO 1 on release 1.1's routed top (run
record "ECO 1"), and signs off as the level ``genista_rpc_eco1`` beside the bank and the
released top. It was built and judged by one ``make signoff`` run (run ``release-1.2``) from a
clean checkout with an empty build folder and ``SIGNOFF_FLAGS=--release THREADS=8``. The run
built the bank, the top and the ECO level to GDS, ran the sign-off of the three levels with the
release bars, and then the own checks on the final netlists at the top and at the ECO level. It
took 136 minutes and ended with exit status 0::

    SIGNOFF PASS rpc_bank: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS genista_rpc: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS genista_rpc_eco1: 33 passed; not applicable: antenna

The final DEFs had these SHA-256s, the same as in the working build of ``eco1-11``: the bank
``e6e62907...`` (that of releases 1.0 and 1.1), the top ``f9475d65...`` (release 1.1's), and the
ECO level ``1cf3497c...``. The ECO level's frozen check found no change of ports, pins, pin order,
outline, placement or clock tree beyond its listed exceptions (10 removed cells, 26 new clock
sinks), and its goals held: 289 cells added (at most 310), none moved, die 112,970 um2 (at most
113,000). Its release-only faults (a flop off the clock tree, a period of 700 ps for flat timing,
and release 1.1's extraction read as the ECO's) each failed their own check as expected. The
record check found every main figure of each level within 2% of ``runs/signoff.csv``.
``make handoff`` then wrote the views of the bank and of the ECO level to ``build/handoff`` in
the same checkout in 59 seconds. The excerpt is ``runs/excerpts/release-1.2.txt``.

The first release run (``release-1.2-1``, commit 1b40080) passed the bank and failed the top's
``faults``: the top's two release-only faults of clock tree and flat timing listed no layouts
among the files of their clean copies, and those checks now hold each level's parasitics against
its layout, so the clean runs found no layout. Commit d5f85c3 adds the layouts; that run was
stopped during the ECO level's sign-off (excerpt ``runs/excerpts/release-1.2-1.txt``).

Figures
-------

==========================================  ======================  ======================
figure                                      release 1.1             release 1.2 (ECO 1)
==========================================  ======================  ======================
setup, top level, every mode, SS/TT/FF      +21.3 ps                +24.0 ps
hold, top level, every mode, SS/TT/FF       +12.4 ps                +12.4 ps
setup and hold, bank                        +0.3 and +13.3 ps       +0.3 and +13.3 ps
flat setup and hold over both levels        +3.2 and +12.4 ps       +4.0 and +12.4 ps
``core_clk`` insertion and skew, SS         549.0 and 30.4 ps       549.0 and 30.1 ps
static IR drop, top, VDD / VSS              1.718% / 1.511%         1.720% / 1.511%
power on the workload, TT                   291.0 mW                292.2 mW
routed wire length, top                     1.075 m                 1.082 m
top standard-cell area                      9,801.9 um2             9,836.6 um2
top cells, synthesized                      55,265                  55,725
SLVT share                                  8.9%                    8.9%
coverage, lines and branches                98.8% and 98.7%         98.96% and 98.85%
mutants, all and control                    26/30 and 17/20         26/30 and 18/20
scan chains, flops, shifts                  90, 39,976, 445         90, 40,002, 446
die                                         112,970 um2             112,970 um2
==========================================  ======================  ======================

Both columns come from this run: release 1.1's top was rebuilt and signed off in it, and its
figures equal those of ``release-1.1``. The flat and clock-tree figures read the sign-off's
extraction of each level. The ECO level's worst setup path is ``axi_rvalid`` to
``u_control.u_engine.u_read_data.storage[225]``; release 1.1's was ``axi_rdata[119]`` to
``storage[119]``, and why that path gained was not examined. Its worst flat path at SS is
``scan_in[55]`` into a scan input of ``u_bank1`` (+4.0 ps, run ``flat.awvalid-1``), through
released cells only.

The own checks passed on the ECO level's final netlist: scan shift and capture through 90 chains
with ``handoff/genista_rpc_eco1.scandef`` (40,002 flops, 446 shifts, no mismatch), the four-state
reset at both levels (ports ready 131 cycles after release), MBIST through the TAP in 3,828 cycles
with flags ``000000`` and ``000200`` with one stuck bit in ``u_bank2``, SLVT 8.9%, bank
utilization 55.4%.

.. image:: ../doc/images/genista_rpc_eco1_cells.png
   :width: 320

The ECO level as placed, with the 289 cells that the ECO added marked (run record "ECO 1").

What stays weak
---------------

* Flat setup is +4.0 ps. The ``axi_awvalid`` register's path to its port fell from 135.7 to
  5.2 ps with the flow's extraction (20.3 ps with the sign-off's), since one new gate 95 um away
  loads its SDFHx1 (run ``flat.awvalid-1``); the ECO's repair judges that port by the top's
  budget and did not see it.
* The ECO level's RTL equivalence is not a full proof: 3 of 39,357 compare points
  (``u_control.u_activation.slot_pending[0..2]``) rest on 20,000 random cycles.
* The mutant figure of 26 of 30 is exactly the bar at both top levels.
* The bank's setup slack of +0.3 ps has no margin.
* The DRC deck ran on 238 of the 1,188 windows of the die, and markers in the 17 classes that
  stock blocks break too were not judged.
* The macros' Liberty views are typical only, so paths, power and IR drop through them are
  estimates.
* 289 cells added against the goal of 310 leaves 21 cells for a later change.
