Release 1.3
===========

Release 1.3 is the next base: ECO 1 is rolled into the sources, the top is laid out again from
them by the released flow, and both levels carry spare cells for later metal-only changes. The
function, ports, pins, pin order, outline, bump plan and power grid are release 1.2's. Release
1.3 is commit e0964f6, and it is **signed off**: the release run ``release-1.3-3`` (``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout of e0964f6 with an empty build folder,
104.5 minutes, exit 0) rebuilt the released bank, ran the bank's spare stage on it, built the top
and ran both sign-offs with the release bars, then the project's own checks on the final
netlists::

    SIGNOFF PASS rpc_bank: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS genista_rpc: 32 passed; not applicable: lock, antenna
    PASS  flat-timing genista_rpc: worst setup 15.2 ps (func, SS), worst hold 10.0 ps (func, FF), in 10 mode and corner sessions (slack in ps)

The clone of that run stood outside the project's folder, where the sign-off finds no lock folder
beside it, so it marked the lock check not applicable at both levels. The lock check was then run
on its own on a clone of the same commit beside the lock folder (run ``lock-1.3``,
``signoff run signoff/{level}.toml --only lock``) and passed at both levels, 3 of 3 items each,
as it did in ``release-1.3-2``. A second release run of e0964f6, from a clean clone beside the
lock folder with an empty build folder (``release-1.3-4``, 109.6 minutes, exit 0), then gave::

    SIGNOFF PASS rpc_bank: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS genista_rpc: 33 passed; not applicable: antenna

with the lock check passing at both levels in the same run, the same three final DEFs by
SHA-256 (e6e62907 for the released bank, 2f940f68 for the bank with spares, 099dbbd2 for the
top), and the same verdict and figure in every line of the sign-off and the own checks as
``release-1.3-3`` (excerpt ``runs/excerpts/release-1.3-4.txt``). Every own check passed in
``release-1.3-3``: scan shift and capture, the four-state reset, MBIST through the TAP, SLVT
share, the clock tree, flat timing, utilization and the spare plan at both levels. ``make
handoff`` then wrote the views of both levels in 62 seconds (excerpt
``runs/excerpts/release-1.3-3.txt``).

Two release runs failed before it. In ``release-1.3-2`` (commit e032c76, 97 minutes) the bank
passed and the top failed::

    SIGNOFF PASS rpc_bank: 32 passed; not applicable: antenna, levels
    SIGNOFF FAIL genista_rpc (not signed off): 31 passed; failed: faults, record; not applicable: antenna
    FAIL  flat-timing genista_rpc: worst setup -16.3 ps (func, SS), worst hold 10.0 ps (func, FF); 3 failures

The top's worst path in its own sign-off was ``scan_in[56]`` into ``u_bank1/scan_in[14]`` at
+2.5 ps. Flat timing, which counts the port budgets from the banks' clock arrival about 13 ps
after the top's own, read the same path into the chain's first flop (``u_slots.ray[163][5]``) at
-16.3 ps. The top's repair saw the request and AXI inputs 15 ps late for this reason, but not the
scan inputs, which carry a budget of 40% of the period in the functional modes too. The record
check then found the top's setup 18.8 ps from the recorded 21.3 ps (the bound is 18.2), and the
fault of the flat check with a 700 ps period failed already on the clean design. Commit ab8517c
gives the scan inputs the same allowance. Laid out again with it, the top reads +25.2 ps of setup
and +12.3 ps of hold in the flow's final report and +10.7 ps and +10.6 ps in flat timing with the
flow's extraction (run ``top.fix-1``). Its sign-off timing then passed with +18.0 ps of setup and
+31.6 ps of hold at SS (run ``top.timing-14``), but flat timing with the sign-off's extraction of
the top (and the flow's of the bank) reads only +0.06 ps, on ``scan_in`` into ``u_bank1``'s first
chain flop ``u_slots.ray[166][7]``. The flow's extraction reads this long path about 10 ps more
kindly than the sign-off's, so the scan inputs need more room than the allowance gives, for
example a wider allowance or a stage of buffers nearer the bank's pins. Neither the rest of the
sign-off nor a release run was made on that layout.

The sign-off's view of the top, which times each bank by its Liberty view, read that path 17.9 ps
more kindly than flat timing on the same extraction, more than the 15 ps allowance. Commit 7faa4a0
gives the scan inputs an allowance of their own, 30 ps (``SCAN_PORT_LATE``), and keeps 15 ps for
the request and AXI inputs. Laid out again from synthesis (run ``top.fix-2``, 4 minutes), the top
reads +27.7 ps of setup and +12.5 ps of hold in the flow's final report; spares (57 groups, reach
20.0 um), utilization, SLVT share and the clock tree pass, and the worst spine cut is still 69.8%.
Its sign-off timing (run ``top.timing-15``, ``--only timing``) passed with +27.4 ps of setup and
+12.4 ps of hold at FF; ``scan_in[46]`` into ``u_bank1`` has +35.8 ps there (+18.0 ps before).
Flat timing with the sign-off's extraction of the top reads +10.7 ps of setup and +10.6 ps of
hold, both on paths inside the banks, and the scan inputs are no longer among its worst paths.

Roll-in
-------

Everything that ECO 1's patches changed replaced the released copy: ``rtl/``, ``tb/``, the
reference and Murphi models in ``model/`` and ``tests/`` (commit 286730a). The lock holds the new
``rtl/`` and ``tb/`` byte for byte, and ``signoff lock`` passed. The model tests, with the new
CONFIG answer in ``tests/cases/trace_good.log``, pass (37 tests). The ECO level
``genista_rpc_eco1``, its patches, chain file, scripts and CI steps left main and stay buildable at
d5f85c3. CI on a clean clone of b18ccab, the roll-in with the top's source checks in place of the
ECO level's, passed 9 of 9 steps in about 19 minutes.

The bank's synthesis reads every RTL file, and with the merged package it gave the released
netlist byte for byte. The released bank then rebuilt unchanged in ``build/rpc_bank_base``: its
final DEF keeps release 1.2's SHA-256 ``e6e62907...`` in this run and in the working build.

Top
---

The top was synthesized from the merged RTL (55,478 cells, 55,725 in the ECO's own synthesis)
and laid out by the released flow with three changes: the spare stage after global placement, the
repair behind the tree seeing the request and AXI inputs 15 ps late, as ECO 1's did, since flat
timing counts their budgets from the banks' clock arrival, and from commit 7faa4a0 the same repair
seeing the scan inputs 30 ps late, for the reason given at the start of this record. The layout
took about 5 minutes. Global routing had no overflow and the router ended without a violation.

ECO 1 left the ``axi_awvalid`` register's path to its port at +20.3 ps, because a new gate 95 um
away loaded its flop. Placed again, the register drives its port buffer through one inverter, and
the path has +142.2 ps in flat timing (run ``top.timing-13``, an earlier layout of the same
scripts with the released bank, which had 55 groups).

The spine cuts were counted again on the new placement with ``flow/spine_cuts.py`` every 0.25 um.
The worst is still the cut at x = 89.5 um, east of the ray table, with 1,786 nets on 69.8% of its
tracks against the target of 70% (release 1.1: 1,771 nets and 69.2%). The earlier layout of
``top.timing-13`` had 1,806 nets there (70.6%), so the figure moves by a point with small
changes of the placement, and the cut has room for about 5 nets more.

Spare cells
-----------

=============================================  ================  ================
figure                                         bank              top
=============================================  ================  ================
groups                                         20                57
cells (16 a group)                             320               912
spare area and share of standard-cell area     40.2 um2, 0.59%   114.7 um2, 1.14%
worst distance, logic cell to nearest group    20.0 um           20.0 um
limit                                          30 um             25 um
spare flops on the clock tree and on chains    40 and 40         114 and 114
cells the stage added in all                   323, 40.5 um2     (laid out with the top)
=============================================  ================  ================

The figures come from ``make -f checks/checks.mk spares STAGE=final`` in ``release-1.3-3``, where
it passed at both levels. At the top, 39 groups stand on a lattice of 20 um over the logic cells, 9 more
where a logic cell was farther than 20 um from a group, mostly where macros pushed lattice groups
off their points, and three more each at the configuration decoder, the shader response buffer
and the spill engine's AXI side. That is 57 groups against the plan's "about 50"; with two more in
each region instead of three it would be 54.

In the bank the spare stage added the 320 spare cells and 3 hold buffers, and changed one released
cell's threshold voltage. No released cell moved or was removed. Each group's two flops hang on one
of 20 leaves whose flops keep 10 ps of setup and hold on their paths, and their clock-pin slew
rose from 33.3 to 37.4 ps to 34.4 to 38.2 ps in the flow, against the limit of 60 ps. The
stage takes about a minute at 8 threads and repeats its final DEF byte for byte (SHA-256
``2f940f68...`` in the working build, in ``bank.spare-1`` and in ``release-1.3-2`` and ``release-1.3-3``). Two of four trials
failed before the stage took its present form: with the default hold repair, 35 of 43 hold
buffers went to released paths that already met the margin, and the next trial missed setup by
0.54 ps on ``shd_req_slot[4]``, because the new sinks moved the register that the port budgets
count from, 0.8 ps later, while the repair still read the constraints from before the spares.
The stage now reads the constraints again after each extraction.

At the top the placement repair sized 5 spare flops up to ``SDFHx2`` in the first integrated
layout, so the spare flops are dont_touch from placement on, except while the clock stage builds
the tree.

The sign-off needs no entry for the spares: equivalence and RTL equivalence passed at both
levels with them in the netlists (runs ``bank.equiv-1`` and ``top.equiv-1``).

.. image:: ../doc/images/genista_rpc_placed.png
   :width: 320

The top as placed, with placement density in 5 um bins and the spare cells marked in magenta.

.. image:: ../doc/images/rpc_bank_placed.png
   :width: 320

The bank's final layout without its wires, with the 20 spare groups marked in magenta.

Figures
-------

==========================================  ======================  ======================
figure                                      release 1.2 (ECO 1)     ``release-1.3-3``
==========================================  ======================  ======================
setup, bank, every mode, SS/TT/FF           +0.3 ps                 +4.0 ps
hold, bank, every mode, SS/TT/FF            +13.3 ps                +10.0 ps
setup, top, every mode, SS/TT/FF            +24.0 ps                +27.4 ps
hold, top, every mode, SS/TT/FF             +12.4 ps                +12.4 ps
flat setup and hold over both levels        +4.0 and +12.4 ps       +15.2 and +10.0 ps
``core_clk`` insertion and skew, SS         549.0 and 30.1 ps       532.7 and 25.7 ps
static IR drop, bank                        0.221%                  0.221%
static IR drop, top, VDD / VSS              1.720% / 1.511%         1.740% / 1.531%
power on the workload, TT                   292.2 mW                295.3 mW
routed wire length, top                     1.082 m                 1.083 m
top standard-cell area                      9,836.6 um2             9,955.0 um2
bank standard-cell area                     6,709.8 um2             6,750.3 um2
top cells, synthesized                      55,725                  55,478
bank utilization                            55.4%                   55.8%
SLVT share                                  8.9%                    9.3%
worst spine cut, x = 89.5 um                69.2% (release 1.1)     69.8%
coverage, lines and branches (top)          98.96% and 98.85%       98.96% and 98.85%
mutants, all and control (top)              26/30 and 18/20         26/30 and 18/20
scan chains, flops, shifts                  90, 40,002, 446         90, 40,276, 450
top chain lengths                           445 to 446              449 to 450
bank chain lengths                          444 to 445              445 to 449
die                                         112,970 um2             112,970 um2
==========================================  ======================  ======================

The own checks in ``release-1.3-3`` passed scan shift and capture through all 90 chains with the
spare flops (40,276 flops, 450 shifts, no mismatch), the four-state reset at both levels on the
netlists and the RTL (ports ready 131 cycles after release), MBIST through the TAP in 3,828 cycles
with fail flags ``000000``, and ``000200`` with one stuck bit in ``u_bank2``, the SLVT share, the
clock tree, flat timing, utilization and the spare plan. The bank's frozen check found no change
of ports, pins, pin order, outline, placement or clock tree beyond the 40 spare flops, and the
top's found its ports, pins, pin order and outline equal to release 1.2's footprint. The DRC deck
ran on 238 of the top's 1,188 windows and 39 of the bank's 192 with no violation outside the
classes that stock blocks also break, LVS passed, and the die goals held. The final DEFs'
SHA-256 are ``e6e62907...`` for the released bank (release 1.2's), ``2f940f68...`` for the
spared bank and ``099dbbd2...`` for the top, the same as in the working build of ``top.fix-2``.
The top's power is 295.3 mW on the workload at TT (292.2 mW in release 1.2), within 2% of the
record's 291.2 mW, which release 1.0's run wrote.

Runs
----

The first release run (``release-1.3-1``, commit a624cfe) failed the bank's ``faults``: its
floorplan fault still named the placed bank in ``build/rpc_bank``, which now holds only the spare
stage's outputs, so its clean copy found no ``7_place.def``. Commit e032c76 points it to
``build/rpc_bank_base``. That run was stopped during the top's sign-off (excerpt
``runs/excerpts/release-1.3-1.txt``). The second is ``runs/excerpts/release-1.3-2.txt``, the
top laid out again with the first fix is ``runs/excerpts/top.fix-1.txt`` (sign-off timing
``top.timing-14.txt``), and with the scan inputs' own allowance ``top.fix-2.txt`` (sign-off timing
``top.timing-15.txt``). The third release run, ``release-1.3-3``, is
``runs/excerpts/release-1.3-3.txt``, with the lock run ``lock-1.3`` and the hand-off at its end.
Before it, CI (``.ci/run``) passed 9 of 9 steps on a clean clone of e0964f6 with an empty home
folder in 21 minutes. A fourth run, ``release-1.3-4``, of the same commit from a clean clone beside the lock folder,
so that one run holds the lock check too, was first started when ``release-1.3-3`` had ended and
was cut off by a restart of the machine during the top's sign-off, after the bank's ``SIGNOFF
PASS`` with the lock (32 passed). Started again on the restarted machine from the same clean
clone with an empty build folder, it ran to its end: ``runs/excerpts/release-1.3-4.txt``, with
``make handoff`` (71 seconds) at its end.

What stays weak
---------------

* ``release-1.3-3``'s clone stood outside the project's folder, so its sign-off marked the lock
  check not applicable; ``release-1.3-4`` ran the lock check in the release run itself.
* The scan inputs' allowance of 30 ps is read from one path (``scan_in[46]`` into ``u_bank1``,
  17.9 ps between the sign-off's top view and flat timing) and is not derived; flat timing, not
  the sign-off, is what shows a scan input into a bank falling short.
* Flat setup is +15.2 ps and flat hold +10.0 ps, both on paths inside the banks.
* The worst spine cut uses 69.8% of its tracks against 70%, and an earlier layout of the same
  scripts reached 70.6%, so the target holds by chance of placement.
* The top has 57 groups against the plan's "about 50".
* The bank's setup is +4.0 ps and its hold at FF +10.0 ps, the latter 3.3 ps below release 1.2's.
* The top's RTL equivalence is not a full proof: 3 of 39,456 compare points
  (``u_control.u_activation.slot_pending[0..2]``) rest on 20,000 random cycles.
* The mutant figure of 26 of 30 is exactly the bar at the top.
* The macros' Liberty views are typical only, so paths, power and IR drop through them are
  estimates.
