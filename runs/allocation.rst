Allocation preference
=====================

In release 1.3 the activation unit preferred, for a new slot, a bank other than the banks of the
last OK ACTIVATE answer of each port. A port's READ, WRITE, DEACTIVATE and RELEASE never set that
bank, so a port streaming to one bank left it preferred as soon as its last ACTIVATE answer named
another, and a port that sent no ACTIVATE kept the bank of its last one. The Specification
(Allocation) asks for a bank that neither port is using. Each port now registers the bank of its
last request sent to a bank (``last_bank`` and ``last_bank_valid`` of ``rpc_port``), and the
activation unit prefers an offering bank that is neither port's; the answer-based registers are
gone. The bank is unchanged.

The bench's new run ``allocation`` pins two rays in every bank, has the ports read one bank each
for 4,200 cycles, and sends an ACTIVATE of a fresh ray in every 40th traversal request, 100 in
all, for three pairs of banks. Every bank offers slots throughout. On the RTL of release 1.3 the
run fails (runs ``alloc.bench-0``, Verilator, QUEUE_DEPTH 4)::

    NOTE cycle 4822: ports reading banks 0 and 1 over 4200 cycles: fresh rays placed in banks 0 to 3 34 33 33 0
    BENCH ERROR at cycle 4822: 67 of 100 fresh rays placed in bank 0 or 1, which the ports were reading
    NOTE cycle 9504: ports reading banks 2 and 3 over 4200 cycles: fresh rays placed in banks 0 to 3 34 33 33 0
    BENCH ERROR at cycle 9504: 33 of 100 fresh rays placed in bank 2 or 3, which the ports were reading

and with the repair it passes with seeds 1 to 3 at depth 4 and seed 1 at depth 12, placing the
fresh rays 0 0 50 50, 50 50 0 0 and 0 50 50 0. The port's unit bench checks the registered bank
after every request (``tests/unit/top``), and that check failed on a copy of ``rpc_port`` that
stored the wrong bank (``port 1 shows bank 3 valid 1, last request went to bank 2``).

The ``one_port`` run
--------------------

The ``one_port`` run is now held to both access rates as well as the line rate. It misses the
traversal port's rate on both RTLs (Verilator, window of 4,000 cycles, runs ``alloc.bench-0``)::

    ==============  ===========  =======  ====================  ====================  =======
    RTL             queue depth  seed     traversal per cycle   shader per cycle      lines
    ==============  ===========  =======  ====================  ====================  =======
    release 1.3     4            1 to 4   0.9972 to 0.9992      0.9992 to 0.9998      0.269 to 0.277
    repaired        4            1 to 4   0.9982 to 0.9995      0.9998 to 1.0         0.278 to 0.280
    repaired        12           1 to 4   0.9980 to 0.9992      1.0                   0.275 to 0.279
    ==============  ===========  =======  ====================  ====================  =======

The repair removes most of the shader port's stalls and raises the line rate. A probe in a copy
of ``rpc_port`` (run ``alloc.probe-1``, seed 1, depth 4) found each of the traversal port's lost
cycles in the window where an ACTIVATE stood in the port's input register with room in the
port's answer queue but ``act_ready`` low::

    PROBE 14198000 act wait space=1 ready=0 ready_q=1 skid=0
    PROBE 14199000 notready main=1 act=1 to_bank=0 credit=1 space=1

``act_ready`` falls when the activation unit's two-entry ACTIVATE queue of that port is full,
which happens when answers come back in a burst, the bench sends an ACTIVATE for each at once,
and the unit serves spill and refill events ahead of them. In a copy with four-entry queues
(``alloc.probe-2``) the traversal port reached 1.0 with seeds 1 to 4, and the shader port then
missed one cycle in three seeds (0.9998). Those stalls were not traced. A likely cause is the
follow-up access to a refilled ray, which goes to the refill's bank, and the bench's ports, moving
between banks every 16 to 64 requests, may be using that bank by then. Neither change is made. The miss stands: the run fails, and since the sign-off's
coverage and mutant checks need every run of the bench to pass, they measure nothing at the top
and stand on the pending list.

Layout
------

The top was laid out again from the repaired sources by release 1.3's flow (run
``alloc.layout-1``, 6.3 minutes at ``THREADS=8``); the bank's final DEF keeps release 1.3's
SHA-256 (2f940f68). A metal-only change on release 1.3's routed top, from its spare cells, was not
made: the patch flow for spare cells, the level and its sign-off configuration would have had to
be built first. The top keeps release 1.2's footprint, and its spare cells are placed anew.

==========================================  ======================  ======================
figure                                      release 1.3             repaired top
==========================================  ======================  ======================
setup, SS, flow's final report              +27.4 ps                +27.3 ps
hold, FF, flow's final report               +12.4 ps                +12.7 ps
flat setup and hold, flow's extraction      +10.7 and +10.6 ps      +10.7 and +10.6 ps
``core_clk`` insertion and skew, SS         532.7 and 25.7 ps       525.2 and 30.4 ps
worst spine cut, placed top                 69.8%                   69.9%
top cells, synthesized                      55,478                  55,519
workload: traversal, shader, lines          1.0, 1.0, 0.2795        1.0, 1.0, 0.2823
==========================================  ======================  ======================

The release 1.3 column is run ``release-1.3-3`` and, for flat timing with the flow's extraction,
``top.fix-2``; the other column is ``alloc.layout-1`` with the own checks ``flat-timing`` and
``clock-tree`` on the flow's extraction and ``flow/spine_cuts.py`` every 0.25 um on
``7_place.def``, and the bench's workload run of ``alloc.bench-1``.

Sign-off
--------

The bank and the top were judged in the working build first, and their figures recorded
(``alloc.bank-1``, ``alloc.phys-1`` and ``alloc.rest-1``). Before ``tb/pending`` held its rows,
the top's coverage and mutant checks ended in ERROR on the ``one_port`` run (``alloc.cm-1``).
Commit 0af990b then went through ``make signoff THREADS=8`` from a clean clone beside the lock
folder with an empty build folder (run ``alloc-signoff-1``, 144.0 minutes, exit 0)::

    SIGNOFF PASS rpc_bank: 32 passed; not applicable: antenna, levels
    SIGNOFF OPEN genista_rpc (not signed off): 31 passed; open: coverage, mutants; not applicable: antenna

The top's open items are the two rows of ``tb/pending``::

    OPEN  coverage     1 of 2 items passed, 575 s
    OPEN  mutants      0 of 1 items passed, 1938 s

The bank's sign-off keeps release 1.3's setup and hold (+4.0 and +10.0 ps), and its bench
figures follow the repaired RTL of the top that its bench runs. The own checks on the final
netlists::

    PASS  scan-sim rpc_bank: 16 chains, 7147 flops, 449 shifts, load 0, capture 0 (384 unknown, 0 held), unload 0 mismatches
    PASS  scan-sim genista_rpc: 90 chains, 40276 flops, 450 shifts, load 0, capture 0 (1037 unknown, 0 held), unload 0 mismatches
    PASS  reset-sim genista_rpc netlist: 11 control outputs read in 318 cycles from cycle 2 of reset, 0 unknown, ports ready 131 cycles after release
    PASS  reset-sim rpc_bank netlist: 14 control outputs read in 318 cycles from cycle 2 of reset, 0 unknown
    PASS  reset-sim genista_rpc RTL: 11 control outputs read in 318 cycles from cycle 2 of reset, 0 unknown, ports ready 131 cycles after release
    PASS  reset-sim rpc_bank RTL: 14 control outputs read in 318 cycles from cycle 2 of reset, 0 unknown
    PASS  mbist-sim genista_rpc netlist: 3828 core cycles from start to done (limit 50000), 1 status reads, fail flags 000000 (expected 000000)
    PASS  mbist-sim genista_rpc netlist with u_bank2.u_word1.u_macro stuck: 3828 core cycles from start to done (limit 50000), 1 status reads, fail flags 000200 (expected 000200)
    PASS  slvt-share genista_rpc: 27203 SLVT of 272396 cells in the whole design, 10.0% (limit 32%)
    PASS  clock-tree genista_rpc: insertion 534.7 ps (limit 595), skew 26.1 ps (limit 100) over 40304 flops at SS
    PASS  flat-timing genista_rpc: worst setup 15.2 ps (func, SS), worst hold 10.0 ps (func, FF), in 10 mode and corner sessions (slack in ps)
    PASS  utilization rpc_bank: 55.8% against 54% +- 2
    PASS  utilization genista_rpc: 38.3% (the top has no target)
    PASS  spares rpc_bank: 20 groups, every figure within the plan
    PASS  spares genista_rpc: 57 groups, every figure within the plan

==========================================  ======================  ======================
figure                                      release 1.3             ``alloc-signoff-1``
==========================================  ======================  ======================
setup, top, every mode, SS/TT/FF            +27.4 ps                +25.4 ps
hold, top, every mode, SS/TT/FF             +12.4 ps                +12.6 ps
flat setup and hold                         +15.2 and +10.0 ps      +15.2 and +10.0 ps
``core_clk`` insertion and skew             532.7 and 25.7 ps       534.7 and 26.1 ps
static IR drop, top, VDD / VSS              1.740% / 1.531%         1.740% / 1.530%
power on the workload, TT                   295.3 mW                295.4 mW
top cells, synthesized                      55,478                  55,509
top coverage and mutants                    99.0%, 98.9%, 26/30     not measured (pending)
==========================================  ======================  ======================

The release 1.3 column is ``release-1.3-3``. CI (``.ci/run`` with an empty home folder on a clean
clone of 0af990b, run ``ci-alloc-1``) passed 9 of 9 steps in 19.5 minutes, the top's sources with
coverage and mutants open. The excerpts are ``runs/excerpts/alloc.phys-1.txt``,
``alloc.bank-1.txt``, ``alloc.rest-1.txt`` and ``alloc-signoff-1.txt``.

Not checked or not met
----------------------

* The top's coverage and mutants are not measured while ``one_port`` fails, so the new registers
  and the preference logic have no mutant figure. The ``allocation`` run and the port's unit
  bench are their tests.
* ``one_port`` misses the traversal port's 1.0 requests a cycle; the cause is known and not
  mended. The shader port's single stall with four-entry queues was not traced.
* The change is a new layout of the top, not a metal-only change on release 1.3.
* ``make figures`` was not run; its ``one_port`` run misses at depth 12 in ``alloc.bench-0``.
* ``make unit``: the control unit's bench and the port bench fail on main and on release 1.3,
  since both predate the outstanding AXI limits.
