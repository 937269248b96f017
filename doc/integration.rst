Integration
===========

Genista-RPC is placed as one hard block, ``genista_rpc``, in each of the GPU's 96 ray-tracing
cores. The block contains the four bank partitions (``rpc_bank``, instances ``u_bank0`` to
``u_bank3``) and the top's own logic and six macros, so the core sees a single cell with one
LEF view and one Liberty view for each corner. ``make handoff`` builds every view of both levels
into ``build/handoff``.

=====================================  ===============================================================
file                                   contents
=====================================  ===============================================================
``LEVEL.odb``                          final database of the level, for the layout tool that wrote it
``LEVEL.gds``                          layout, with the kit's cells and, at the top, the banks merged
``LEVEL.v``                            final netlist, without fill cells (the top's holds the banks
                                       as instances of ``rpc_bank``)
``LEVEL.spef``                         parasitics of the final layout, for every corner
``LEVEL.MODE.sdc``                     the constraints of each mode, as read on the final database,
                                       with every port budget tied to a register clock pin at the
                                       mean clock arrival (``-reference_pin``)
``LEVEL.lef``                          abstract with pins and obstructions
``LEVEL_SS.lib``, ``LEVEL_FF.lib``     timing view at the slow and at the fast corner
``LEVEL.scandef``                      scan chains in the SCANCHAINS form of DEF
=====================================  ===============================================================

``LEVEL`` is ``genista_rpc`` or ``rpc_bank``. The core needs only the top's views. The bank's
are for the top's own timing and for flat analysis.

Release 1.3 keeps release 1.2's function and footprint: the ports, pin shapes and their order,
the outline, the bump plan and the power grid are release 1.2's, and the top's sign-off holds the
first four to a DEF of release 1.2's top. A core that places release 1.2 takes release 1.3 in the
same place with the same connections. Its netlist, timing views, parasitics and scan-chain
definitions are new, because the top is laid out again and both levels carry spare cells for
later metal-only changes (Specification chapter, section "Spare cells"). The spare flops stand on
the scan chains, so scan patterns must be generated from release 1.3's chain definitions.

Main keeps that footprint too. Its top is laid out again from sources with the allocation rules
of the Specification chapter (section "Allocation") and eight-entry ACTIVATE queues, so its top's
netlist, timing views, parasitics and scan-chain definitions differ from release 1.3's, and scan
patterns must be generated from main's chain definitions (``handoff/genista_rpc.scandef``). The
bank is release 1.3's. The figures below are those of main's layout unless a row names a release.

The ASAP7 kit gives one set of wire resistance and capacitance values and no RC corners. Its
extraction rules for OpenRCX hold a single model, and its per-layer RC table for wire estimates
is likewise a single set. The kit's SS, TT and FF corners differ only in their cell libraries.
Each level therefore has one SPEF, which is read with the Liberty view of every corner, and the
wires have the same resistance and capacitance at SS and at FF.

Outline and pins
----------------

The block is 322.596 um wide and 350.190 um high (112,970 um2). Its signal wires use M1 to M7,
and M8 and M9 carry only the supplies. The LEF therefore blocks every layer from M1 to M9 over
the whole outline, and the core routes no wire across the block.

==============================================  =====  ======  ========================================
pins                                            edge   layers  place
==============================================  =====  ======  ========================================
``trv_*`` (traversal port)                      north  M7      over ``u_bank0``, the west half
``shd_*`` (shader port)                         north  M7      over ``u_bank1``, the east half
``axi_*`` (AXI4 master to L2)                   east   M4, M6  along the spine between the bank rows
``core_clk``, ``core_rst_n``, ``tck``,          south  M7      southwest corner, from x = 4.69 um,
``trst_n``, ``tms``, ``tdi``, ``tdo``,                         ``core_clk`` first
``tdo_en``, ``quiesce_req``, ``quiesce_ack``,
``scan_*``
==============================================  =====  ======  ========================================

The traversal unit abuts the north edge over the west half and the shader over the east half.
L2's port meets the east edge. The pins of the corner group stand at a pitch of 0.256 um on the
south edge, in the order of the table, with ``scan_in`` and ``scan_out`` in bit order, so
``core_clk`` is centred 4.69 um from the southwest corner. The supply pins ``VDD`` and ``VSS``
are the M9 straps.

The bank is 151.254 x 119.880 um with its pins on M3 and M5 along the edge that faces the spine.
``u_bank0`` and ``u_bank1`` are placed as drawn, and ``u_bank2`` and ``u_bank3`` mirrored about
the horizontal axis.

Clocks
------

``core_clk`` (1.1 GHz, period 909 ps) enters at the southwest corner, where the core's clock
spine arrives. A buffered trunk carries it to the centre of the spine between the bank rows,
where it splits into four branches to the banks' clock pins and the tree of the top's own
registers. The core must drive the pin with at least the strength of a ``BUFx8_ASAP7_75t_L``,
which the Liberty views assume.

===================================  ==============  ==========
figure, flat over both levels, SS    measured        limit
===================================  ==============  ==========
insertion delay from ``core_clk``    541.0 ps        595 ps
skew over 40,469 flops               26.4 ps         100 ps
===================================  ==============  ==========

The figures come from the project's clock-tree check on the final netlists and the sign-off's
extracted parasitics (run ``claim-signoff-1``, commit 329c863; release 1.3 gave 532.7 ps and
25.7 ps in ``release-1.3-3``). The timing
views include the insertion delay in their clock-to-output and setup arcs, so the core balances
its tree to the ``core_clk`` pin and not to a latency of its own choosing.

``tck`` (50 MHz) runs the TAP alone and is asynchronous to ``core_clk`` in every mode. Every
signal between the two clocks passes a synchronizer inside the block, so the core needs no
timing relation between them.

Reset and quiesce
-----------------

``core_rst_n`` is asserted asynchronously and released through a two-flop synchronizer. After its
release the block writes its ray table free in 128 cycles, and both ports hold ``*_req_ready`` low
and every AXI valid low until then. ``trst_n`` resets the TAP alone and can be asserted at any
time. It must be released while ``tms`` is 1, as IEEE 1149.1 recommends, or while ``tck`` is
stopped, because it is released straight into the TAP's state, instruction and ``tdo`` flops. At
power-up ``trst_n`` must be asserted with ``core_rst_n``, or the TAP must be taken to
Test-Logic-Reset with ``tms`` before its first use.

The AXI interface is reset with ``core_rst_n``. The integrator must either share that reset
with L2's port, as AXI requires, or reset the block alone only in this order:

#. Raise ``quiesce_req`` and hold it. Both ports stop accepting requests.
#. Wait for ``quiesce_ack``. It rises once no request, AXI burst or outstanding AXI transaction
   remains.
#. Assert ``core_rst_n``, then lower ``quiesce_req``.
#. Release ``core_rst_n``. The ports open 128 cycles later.

A core reset in the middle of a write burst otherwise leaves L2 out of step with every later
burst. ``quiesce_req`` is asynchronous and enters through a synchronizer. ``quiesce_ack`` leaves
a register and must be sampled through a synchronizer on the reset controller's clock.

An MBIST run writes every macro, so the ray payloads and the ray table are lost, and the request
ports stay closed from the start of the run to the next core reset. The core must quiesce the
block before a run and reset it afterwards. L2 must reserve 128 KiB at the spill base (2,048 rays
of 64 bytes), aligned to 64 bytes. Spilling stays disabled until CONFIG writes the base and
enables it.

AXI port
--------

The block is an AXI4 master with 6-bit IDs and two-beat INCR bursts of 256 bits, as the
Interface chapter gives. Write IDs are 0 to 63 and read IDs 0 to 31, and L2 may return
responses of different IDs in any order.

The configuration fields ``max_writes`` and ``max_reads`` limit the bursts that L2 must hold.
L2's port must accept ``max_writes`` outstanding writes and ``max_reads`` outstanding reads,
counted from the AW or AR handshake to the B handshake or the last R beat. A core reset sets
them to 56 and 32, the most that the block can issue, and CONFIG may change them at any time,
with spilling enabled or not. A lower limit cancels nothing, so L2 may hold up to the old limit
until the bursts issued before the change have completed. Spilling is disabled after a core
reset and no burst is issued before it is enabled. Where L2 has fewer trackers for the block
than 56 writes and 32 reads, both limits must therefore be written in the CONFIG that enables
spilling or in one before it.

L2 must not interleave read data. The two beats of a read burst must come with no beat of another
ID between them, which is a read data interleaving depth of 1. The block holds ``axi_rready`` low
only while the refill lines of its buffer wait for the banks, and never for a write response, so
L2 may order write responses behind earlier reads. With interleaved read data, the first beats of
nine bursts could hold R until a write response frees a line, and an L2 that holds that response
behind its reads would then stop.

The line rate is specified for read data 203 cycles after the AR handshake and write responses
242 cycles after the last W handshake, with no error responses. An L2 that is slower lowers the
line rate but not the function. Limits below the reset values lower it to about
min(``max_reads`` / 205, ``max_writes`` / 245) lines a cycle in each direction (Specification
chapter, section "Line rate with outstanding limits").

Port budgets
------------

The block's constraints leave each neighbour the share of the period below, as input and output
delay counted from the mean clock arrival at the block's registers. An input may change from
the clock edge on (a minimum delay of 0) and must settle within its budget after the edge. An
output changes no earlier than the edge and settles by the period less its budget.

===============================  ==============  ==============  ========================================
ports                            neighbour       period          input and output delay
===============================  ==============  ==============  ========================================
``trv_*``                        traversal unit  909 ps          365 ps
``shd_*``                        shader          909 ps          410 ps
``axi_*``                        L2              909 ps          500 ps
``scan_*``                       test control    10 ns           4 ns
``tms``, ``tdi``, ``tdo``,       TAP master      20 ns           8 ns, from the ``tck`` pin
``tdo_en``
===============================  ==============  ==============  ========================================

Every input is assumed driven by a ``BUFx2_ASAP7_75t_L`` and every output loaded with 4 fF.
``quiesce_req``, ``quiesce_ack``, ``core_rst_n`` and ``trst_n`` pass synchronizers and have no
budget. ``tdo`` changes on the falling edge of ``tck``.

Supply and IR drop
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal (0.63 V at the slow corner).
The bumps lie on a 50 um grid over the block, ``VDD`` and ``VSS`` alternating like a chessboard,
and each bump feeds the M9 straps under its 16 um pad. The top's straps run at a pitch of 5.4 um
on M8 and M9 and 2.7 um on M7, and meet the banks' M6 straps at every crossing.

The static drop on each rail may be at most 3% at 1.25 times full-load power, which is 2.4% at
full-load power. The two levels share it because their drops add.

=========  ======  ==========================  ==========================  ==================
level      share   measured ``VDD``            measured ``VSS``            run
=========  ======  ==========================  ==========================  ==================
bank       0.25%   0.221% (1.54 mV)            0.218% (1.53 mV)            ``claim-signoff-1``
top        2.15%   1.718% (12.0 mV)            1.519% (10.6 mV)            ``claim-signoff-1``
=========  ======  ==========================  ==========================  ==================

The worst point is in ``u_bank1`` on ``VDD`` and, on ``VSS``, at the write-clock buffer of a ray-table macro in the spine. The figures assume
ideal supplies at the bump sites and the power of the testbench's workload as the sign-off
computes it, which is 291.9 mW at the top, with each bank at 52.5 mW of its own run. The drop in the core's
own grid and in the package comes on top of these shares.

Timing views
------------

Each Liberty view is written from the final database and its extracted parasitics in a session
of its own, one corner at a time, from the layout constraints without drivers and derates.
The core applies its own drivers, loads and on-chip variation (5% early and late) to the block
as a cell. The views cover the functional paths with the scan controls free, so that one view
serves every mode. The TAP's arcs are on ``tck``.

The LEF is an abstract of the final database. Its pins are the layout's pin shapes and its
obstructions cover each layer that the block uses, so the block is placed and routed to as it
is. The GDS is the one to merge, and holds the ray table, line buffer and word macros as empty
cells, because the kit's macros have no layout.

Scan and MBIST
--------------

The 90 scan chains come out on ``scan_in[89:0]`` and ``scan_out[89:0]``. Bits 0 to 25 are the
top's own chains, and bit 26 + 16b + k is chain k of bank b. ``scan_en`` selects shift and
``scan_mode`` selects test mode, which routes ``core_rst_n`` from the pin to every register and
keeps both request ports closed. Shift and capture run on ``core_clk`` at up to 100 MHz. The chain
order and the inversion at every flop are in the ``.scandef`` files, and the Test chapter gives
the lengths and the sequence. In functional use ``scan_en`` and ``scan_mode`` must be tied low.

MBIST is started and read back through the TAP (``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
``trst_n``), with a 4-bit instruction register. ``tdo_en`` is high while ``tdo`` drives data, so
the core can chain the TAPs of several blocks or multiplex them. The IDCODE is a parameter of
``rpc_tap`` and is set by the integrator. The Test chapter gives the instructions and the
procedure.

Estimates
---------

The kit's macros (``fakeram_256x128``, ``fakeram7_64x256``, ``fakeregfile_128x64``) have one
typical Liberty view for every corner. Every figure that passes through a macro is therefore an
estimate: the macro paths in the block's SS and FF views, the slack of the block's own sign-off
on those paths (which derates the macros' delays by 10% instead of 5% to allow for it), and the
power of the macros, which is the specification's figure (6, 5 and 3 mW a macro) and not a
simulation. The IR-drop figures above rest on that power.
