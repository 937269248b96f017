ECO 1
=====

These runs made release 1.2, the outstanding AXI limits, as an ECO on the routed top of release
1.1 (Flow chapter, section "Functional ECO"). Each started from ``build/genista_rpc/final.odb``
as make rebuilds it from the released sources, whose final DEF has release 1.1's SHA-256
(``f9475d65cad0...``) in every one of them, and each was built at ``THREADS=8``. The stage takes
about ten minutes: five for the patch and five for placement, routing and repair. The figures
of a layout run are its own stage report at SS and FF, and the cell counts are
``flow/eco_cells.py`` against release 1.1's final DEF.

Timing and the frozen placement
-------------------------------

At 66a6cba (run ``eco1-1``) the stage ended at -10.3 ps of setup. Its worst path ran from
``u_control.u_activation.entry_phase[15]`` to ``u_shd_port.u_response.entry_data[332]`` through
the AO21 that adds ``max_writes`` bit 4 to the CONFIG answer. The AO21 stood 54 um from its
register, at the mean of the cells it connects, and read a copy of the answer's select that a
buffer 115 um away drove (``reports/eco_paths.txt``)::

         1   25.0   23.7   27.3 1264.7 ^ load_slew22426/Y (BUFx12f_ASAP7_75t_SL)
                   112.4   36.7 1301.4 ^ eco1_g212/A1 (AO21x2_ASAP7_75t_SL)
         1   17.2  108.4   49.9 1351.4 ^ eco1_g212/Y (AO21x2_ASAP7_75t_SL)
                   134.4   28.9 1380.2 ^ u_shd_port.u_response.entry_data[332]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
                                 -10.3   slack (VIOLATED)

Each such AO21 now starts at its register and reads the copy driven nearest to it. Repair of the
new cells may move them while every released cell is locked, and released cells may then take
another size. At a setup margin of 25 ps that second round drew 402 buffers to released paths
that already met timing (``eco1-2``, 433 repair cells); at 10 ps the stage met +12.7 ps of setup
(``eco1-3``). The frozen check then found 22 released cells moved by a site or a row, every one
of them resized. With threshold swaps alone the repair could not close and drew 493 buffers
(``eco1-4``). In ``eco1-5`` each resized cell goes back to its released place and orientation,
and one that no longer fits among its released neighbours takes its released size again: no
released cell moved, and setup was +9.8 ps.

Flat timing over both levels then read -0.4 ps on ``axi_rlast`` to
``u_control.u_engine.u_read_data.storage[521]``. The new read handshake register took
``axi_rlast`` from the input buffer at the port, whose wire already runs into the spine, and its
branch cost that path 13 ps. Each new cell now reads the copy of its input that a released buffer
tree drives nearest to it (``eco1-6``, flat +3.6 ps).

Functional check
----------------

The first sign-off run of the level (``eco1.signoff-1``, on ``eco1-6``) passed the bench,
coverage, frozen, slack, electrical, corners, LVS and the rest that it reached, and failed
gate-level simulation and equivalence::

    FAIL  gatesim      13 of 24 items passed, 502 s
        fail final/test=core_reset: ... BENCH ERROR at cycle 192: response data
        00000000000004000000000000000000 should be zero, shd DEACTIVATE handle=302 ...
    FAIL  equiv        5 of 6 items passed, 1015 s
        fail registers: 31 of 11678 registers' next states differ from the synthesised netlist:
        u_config.cfg_max_reads[0], u_config.cfg_max_reads[1], ... and 26 more

Bit 74, ``max_writes`` bit 2, was set in answers that are not CONFIG. The patch had matched nets
of the two netlists by signatures of 512 random patterns, and some nets whose signatures matched
differ where a wide AND turns. The run was stopped after 20 minutes. The signatures now take
16,384 patterns in eight sets with their own share of ones, and the edited netlist is simulated
on a second such set and compared with the new synthesis at every sink. On the 512-pattern patch
that check finds 13 sinks that differ, among them ``entry_data[74]``; on the present one none.

The exact patch needs 315 cells (26 flops) and frees 56. Its repair drew 223 buffers in one
buffering pass for 8 ps at ``axi_awvalid`` (``eco1-7``, 553 cells added in all); with repair a
few cells at a time it drew 14 (``eco1-8``, 329 added, against the goal of 310). Of the freed
cells, 47 are the AND4 and AND5 gates of the write-data queue's decoder, which the new synthesis
rebuilt around the queue's changed pointer logic, and the new patch has 52 such gates. A freed
cell of the same function within 20 um of a new cell's place now serves as it: 46 are reused,
and the layout adds 269 cells and removes 10 (``eco1-9``). Flat timing then missed by 1.7 ps on
``axi_wready`` to ``u_control.u_engine.axi_wdata[163]``: the flat check counts the port budgets
from the mean clock arrival over the banks' registers too, 13 ps after the top's own at SS. A
setup margin of 20 ps drew 271 buffers (``eco1-10``). The repair now sees the request and AXI
inputs 15 ps late (``eco1-11``).

==============  ========  ========  ========  =======  =======  =======  =============
run             setup SS  hold FF   flat      added    removed  moved    repair cells
==============  ========  ========  ========  =======  =======  =======  =============
``eco1-1``      -10.3     +7.6                274      3                 21
``eco1-2``      +25.2     +11.7               686      3                 433
``eco1-3``      +12.7     +12.4               278      3        22       25
``eco1-4``      +15.0     +12.4               769      3                 516
``eco1-5``      +9.8      +12.4     -0.4      279      3        0        26
``eco1-6``      +11.0     +12.4     +3.6      282      3        0        29
``eco1-7``      +13.1     +12.4               553      56                238
``eco1-8``      +10.1     +12.4               329      56                14
``eco1-9``      +10.7     +12.4     -1.7      284      10       0        15
``eco1-10``     +17.9     +12.4               558      10                289
``eco1-11``     +10.8     +12.4     +5.1      289      10       0        20
==============  ========  ========  ========  =======  =======  =======  =============

Slacks are in ps; flat is the own flat-timing check's worst setup, where it was run. The runs
``eco1-1`` to ``eco1-6`` used the 512-pattern patch, whose netlists are wrong at 13 sinks.

Sign-off of the level
---------------------

A second run on ``eco1-11`` (``eco1.signoff-2``) used all 15 cores, and the kernel killed its
12.7 GB main process for memory after 10 minutes, with every check it had ended passing. Run
``eco1.signoff-3`` (``signoff run signoff/genista_rpc_eco1.toml -j 8 --record``) then judged
the same layout in 63 minutes::

    PASS  equiv        6 of 6 items passed, 234 s
    PASS  frozen       7 of 7 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 1343 s
    PASS  slack        111 of 111 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 3287 s
    PASS  mutants      2 of 2 items passed, 3317 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail rpc_bank: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL genista_rpc_eco1 (not signed off): 31 passed; failed: levels; not applicable: antenna, record

The bank had no sign-off run of its own in this build, which a release run makes first, so the
banks' power was left out: the run read 82.0 mW. The bank's sign-off then gave ``SIGNOFF PASS``
with its record matched (run ``bank.signoff-7``), and a run of the ECO level's power, IR drop and
levels with ``--record`` passed all three (run ``eco1.power-1``): 292.2 mW, each bank counting
with its own 52.56 mW, and a drop of 1.720% on VDD and 1.511% on VSS. That run rewrote the
level's power figure in ``runs/signoff.csv``; the other 22 figures are those of
``eco1.signoff-3``.
The frozen check counts 289 cells added, 10 removed, 38 resized, none moved and 1,795 nets
rerouted. The mutant check caught 26 of 30 and 18 of 20 control mutants, the released survivors;
its proof of the survivors was killed for memory (``yosys exited with -9``), as at the top in
release 1.1. Coverage was 98.96% of lines (1,708 of 1,726) and 98.85% of branches.

Before and after
----------------

==========================================  ======================  ======================
figure                                      release 1.1             ECO 1 (release 1.2)
==========================================  ======================  ======================
setup, top, every mode, SS/TT/FF            +21.3 ps                +24.0 ps
hold, top, every mode, SS/TT/FF             +12.4 ps                +12.4 ps
flat setup and hold, flow's extraction      +9.6 and +12.4 ps       +5.1 and +12.4 ps
``core_clk`` insertion and skew, SS         528.3 and 26.4 ps       527.3 and 24.9 ps
static IR drop, top, VDD / VSS              1.718% / 1.511%         1.720% / 1.511%
power on the workload, TT                   291.2 mW                292.2 mW
routed wire length, top                     1.076 m                 1.082 m
top standard-cell area                      9,801.9 um2             9,836.6 um2
top cells, synthesized                      55,275                  55,735
top cells in the layout                                             289 added, 10 removed,
                                                                    38 resized, none moved
SLVT share                                  8.9%                    8.9%
die                                         112,970 um2             112,970 um2
==========================================  ======================  ======================

The release 1.1 column is run ``release-1.1`` for the sign-off's figures and run ``checks.top-1``
for flat timing and the clock tree, which read release 1.1's top as make rebuilt it here with the
flow's own extraction, as the own checks now do wherever the sign-off has not extracted the layout
they judge. With the sign-off's extraction, ``release-1.1`` read +3.2 ps of flat setup and
549.0 ps of insertion. The ECO column is runs ``eco1.signoff-3``, ``eco1.power-1`` and
``checks.eco1-1``. The ECO's flat setup is worse by 4.5 ps, on the path from the
register ``u_control.u_engine.axi_awvalid`` to its port. A session of the flat check's timer with
only the func mode at SS and the flow's extraction (run ``flat.awvalid-1``) reported that path
on both layouts. In release 1.1 the register's QN drives 0.5 fF (one buffer beside it), its delay
is 62 ps, and the path has 135.7 ps of slack. The patch added ``eco1_g186``, an AND5 of the
write-count gate, which reads the register's QN directly and stands 95 um west of it beside the
logic that it feeds: the QN net now carries 18.5 fF of wire, the SDFHx1's delay is 165 ps and the
buffer after it slows from 65 to 108 ps, which leaves 5.2 ps. No nearer copy of the signal
existed (the buffer ``rebuffer683`` stands beside the register), and the ECO's repair judged the
port by the top's budget, where ``output_setup`` reads +47.6 ps, so it resized nothing there. With
the sign-off's extraction of ``eco1.signoff-3`` the same session read +20.3 ps on that path, and
its worst path was then ``scan_in[55]`` into a scan input in ``u_bank1`` at +4.0 ps, through
released cells only.

.. image:: ../doc/images/genista_rpc_eco1_cells.png
   :width: 320

The ECO level with the 289 cells that it added highlighted: the configuration registers and the
read-back AO21s at the shader port's response buffer in the spine's middle, and the counters and
the write-data queue's decoder at the spill engine's east end.

What stays weak
---------------

* The patch matches nets of the two netlists by random simulation, and only the second set of
  16,384 patterns, the sign-off's equivalence check and gate-level simulation stand behind it.
  A match that all of them miss would be a wrong patch that passes.
* Flat setup over both levels is +5.1 ps with the flow's extraction, the least margin of any
  timing figure. The repair sees the inputs 15 ps late to keep it there, a figure read from one
  layout. The path is the ``axi_awvalid`` register's, slowed by the 95 um load of one new gate on
  its weak flop; the repair does not see it, since it judges the port by the top's budget.
* 289 cells added against the goal of 310 leaves 21 cells for a later change.
* The mutant check's proof of its survivors was killed for memory in every whole run of the
  level, and its whole run needs eight cores or fewer: on 15 it ran out of memory.
* The release run was made afterwards (run record "Release 1.2", run ``release-1.2``): the
  three levels passed sign-off and every own check passed on the ECO level's final netlist.
