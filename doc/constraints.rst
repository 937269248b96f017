Constraints
===========

Each level has one constraint file that holds its clocks, derates, test controls and port
budgets, and a short file for each mode that names the mode and reads it. Times are in ps and
loads in fF, as in the kit's Liberty. The files are in ``constraints/``.

=================  ======================================================  ==========================================
level              modes                                                   files
=================  ======================================================  ==========================================
``genista_rpc``    func, mbist, tap, shift, capture                        ``genista_rpc.sdc``, ``genista_rpc.MODE.sdc``
``rpc_bank``       func, mbist, shift, capture                             ``rpc_bank.sdc``, ``rpc_bank.MODE.sdc``
=================  ======================================================  ==========================================

Two more files serve the layout. ``*.layout.sdc`` is the functional mode with the scan
controls left free, so that the placement and its repairs see the shift paths as well.
``*.abstract.sdc`` is the same without drivers and derates, for the timing views of each
level, because the parent (the top for a bank, the ray-tracing core for the top) applies its
own drivers and derates to the level as a cell.

Clocks
------

=============  ============================  ============  ===========  ===========
clock          modes                         period (ps)   setup unc.   hold unc.
=============  ============================  ============  ===========  ===========
``core_clk``   func, mbist, tap              909           27           8
``core_clk``   shift, capture                10,000        27           8
``tck``        every mode (top only)         20,000        27           8
=============  ============================  ============  ===========  ===========

``tck`` and ``core_clk`` are asynchronous in every mode. Every path between them is bounded
by ``set_max_delay`` of one core period with ``-ignore_clock_latency``, and has its hold check
removed by ``set_false_path -hold``. The only such paths are the MBIST request, which enters
the core through a synchronizer and is answered by an acknowledge, and the acknowledge and
the held MBIST status, which return through synchronizers in the TAP.

Every cell and net has a derate of 5% early and late. The ray table, line buffer and word
macros have one typical Liberty view for all corners, so their own delays take 10%. The bank's
timing views are written for each corner and take the 5% of every cell.

Test controls
-------------

=========  ===========  =========  ==========  ====================================================
mode       scan_mode    scan_en    trst_n      MBIST select
=========  ===========  =========  ==========  ====================================================
func       0            0          0 (top)     off
mbist      0            0          0 (top)     on at the top, free in the bank
tap        0            0          free        free
shift      1            1          0 (top)     free
capture    1            0          0 (top)     free
layout     free         free       free        free
=========  ===========  =========  ==========  ====================================================

The MBIST select of the top is the register ``u_mbist.mbist_active``. In the bank the word
macros belong to the collar while ``u_mbist.start`` or the engine's ``running`` or
``finishing`` register is set, so the functional mode holds all three at zero. The bank has no
tap mode that would time the select's own paths at speed, so its mbist mode leaves the select
free and times the macro inputs from both sides. The TAP is held in reset outside the tap
mode, which times its paths and its crossings alone. The bank reads neither ``scan_mode`` nor
a clock gate, so only ``scan_en`` is held there.

In the layout files the scan controls change only on the 10 ns test clock, which is 11 core
periods, so they are timed with a multicycle setup of 11 and hold of 10 from their ports.

Top-level ports
---------------

Port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), except
for the TAP, whose budget counts from the ``tck`` pin. A ``BUFx2_ASAP7_75t_L`` drives every
input and a ``BUFx8_ASAP7_75t_L`` each clock pin, and every output drives 4 fF. The bank's
ports have the same drivers and loads.

=====================================  ======================  =====================  ==============
ports                                  func, mbist, tap        shift, capture         clock
=====================================  ======================  =====================  ==============
``trv_*``                              365                     4,000                  ``core_clk``
``shd_*``                              410                     4,000                  ``core_clk``
``axi_*``                              500                     4,000                  ``core_clk``
``scan_*``                             364                     4,000                  ``core_clk``
``tms``, ``tdi``, ``tdo``, ``tdo_en``  8,000                   8,000                  ``tck`` pin
``core_rst_n``                         max delay 909           4,000                  ``core_clk``
``quiesce_req``, ``quiesce_ack``       max delay 909           max delay 10,000       ``core_clk``
``trst_n``                             max delay 20,000        max delay 20,000       none
=====================================  ======================  =====================  ==============

Every ``-min`` delay is 0. ``quiesce_req`` enters through a two-flop synchronizer and
``quiesce_ack`` is sampled through the reset controller's own synchronizer, so both are
bounded by one core period and have no budget. ``quiesce_req`` has an input delay of 0 only so
that the bound has a clock edge to count from. ``core_rst_n`` is asserted asynchronously and
released through the reset synchronizer. In the test modes the synchronizer is bypassed and
the pin drives every synchronous reset, so there it is data of the test clock.

Bank ports
----------

Every functional input of the bank is registered at its pins and every output leaves a
register. A path that crosses the bank's edge is therefore one register in the top, the
top's crossbar and wires, the bank's pin, and one register in the bank. The top's part holds
the logic and the longest wires (up to about 300 um from the port registers at the spine's
north edge to the far south bank), while the bank's part is a buffer and a short wire from
the pin. The bank therefore keeps 30% of the period on each side and the top gets 70%, so the
bank's constraints put an input delay and an output delay of 636.3 ps on its functional ports.

The reset and the scan ports differ. The reset passes one register at the bank's pin, but at
the top it comes from the reset synchronizer at the southwest corner, and the scan ports run between the bank's pins and the southwest corner, so both sides
of these paths are long. They share the period equally, with 454.5 ps at the bank's pins.

==================================================  ============  ============  =======================
bank ports                                          bank side     top side      delay at the bank (ps)
==================================================  ============  ============  =======================
``trv_*``, ``shd_*``, ``alloc_*``, ``pin_*``         30%           70%           636.3
``spill_*``, ``refill_*``, ``cfg_*``, ``sweep_*``    30%           70%           636.3
``mbist_*``                                          30%           70%           636.3
``core_rst_n``, ``scan_*``                           50%           50%           454.5
==================================================  ============  ============  =======================

In the shift and capture modes the same shares apply to the 10 ns test period. The bank's
timing views are written from the layout constraints, so the top times every path into and out
of a bank against the bank's own registers, with the top's drivers and derates. On the placed
levels both sides meet their shares, the bank with 21 ps to spare at its worst end and the top's
paths to and from the banks with positive slack.

Exceptions
----------

Every exception in the files carries its reason as a comment above it. They are:

* the case analysis of the test controls and of the MBIST select, by mode, as above
* the bounds and hold removals between ``tck`` and ``core_clk``
* the bounds and hold removals of ``quiesce_req``, ``quiesce_ack``, ``trst_n`` and, outside the
  test modes, ``core_rst_n``
* in the layout files only, the multicycle paths from the scan controls

No clock group and no full false path is used.
