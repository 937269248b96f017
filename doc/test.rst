Test
====

Genista-RPC is tested in production by full scan and by memory built-in self-test (MBIST). Scan covers the standard cells. MBIST runs March C- on all 22 SRAM macros at the functional clock rate and is started and read back through an IEEE 1149.1 test access port (TAP).

The TAP runs on ``tck`` (50 MHz) and is reset by ``trst_n``. The MBIST controller and its engines run on ``core_clk`` and are reset by the synchronized ``core_rst_n``. The two clocks are asynchronous in every mode, and every signal between the TAP and the controller passes a synchronizer.

MBIST
-----

Engines
~~~~~~~

Each group of macros of one size is tested by its own March C- engine, which drives every macro of the group with one shared address, write enable and write data and compares each macro's read data separately. There is one fail flag for each macro.

======================  ========  ======  =====  ================================
group                   macro     words   bits   engine
======================  ========  ======  =====  ================================
bank 0 to 3, 4 each     256x128   256     128    one in each bank partition
ray table               128x64    128     64     in the MBIST controller
line buffer             64x256    64      256    in the MBIST controller
======================  ========  ======  =====  ================================

The engine runs these six march elements over the words 0 to N-1, with solid backgrounds of all zeros and all ones:

===  =========  ==================
#    order      operations
===  =========  ==================
0    up         write 0
1    up         read 0, write 1
2    up         read 1, write 0
3    down       read 0, write 1
4    down       read 1, write 0
5    up         read 0
===  =========  ==================

One operation is issued every cycle, so a run takes 10N operations. Read data is compared in the cycle after the read. A macro's fail flag is set when any bit of any read differs from the expected background, and an unknown read value also sets it in a four-state simulation. The engine's ``done`` rises 10N + 2 cycles after its start pulse, which is 2,562 cycles for the 256-word bank macros. ``done`` and the fail flags hold until the next start, and a start during a run begins the run again.

The ray table register files have separate read and write ports. During MBIST the top drives both from the engine's single port: the read enable is ``mem_ce`` and not ``mem_we``, the write enable is ``mem_ce`` and ``mem_we``, both addresses are ``mem_addr``, and every write mask bit is set.

Controller
~~~~~~~~~~

The controller starts every engine in the same cycle and raises ``mbist_active``. While ``mbist_active`` is high the top holds both ports not ready and gives every macro to its engine. The controller counts an engine as finished when that engine's ``done`` rises after the start, because a bank shows the previous run's ``done`` for a few cycles after a start. When all six engines have finished, the controller stores the 22 fail flags, lowers ``mbist_active`` and, one cycle later, sets the status ``done``.

A run leaves every macro filled with zeros, and the slot and ray state no longer matches the macro contents. A core reset must therefore follow MBIST before functional traffic. MBIST is started with the ports idle, either after the core reset has ended and the ray table has been written free, or after ``quiesce_ack``.

With all engines in parallel, the run is set by the 256-word bank macros. In simulation ``mbist_active`` was high for 2,566 cycles, with the bank's start input and result outputs registered at its pins.

TAP
---

The TAP has the 16-state controller of IEEE 1149.1 and a 4-bit instruction register, and follows the standard's rules for the instruction register, BYPASS, IDCODE and the ``tdo`` timing. It has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not provided, and their codes select BYPASS. Test-Logic-Reset is entered when ``trst_n`` is low or after five ``tck`` cycles with ``tms`` high, and selects IDCODE. Registers shift least significant bit first, from ``tdi`` towards ``tdo``. ``tdo`` changes on the falling edge of ``tck``, and ``tdo_en`` is high from the falling edge after entering Shift-IR or Shift-DR until the falling edge after leaving it. The instruction register captures ``0001``. A new instruction takes effect on the rising edge of ``tck`` that leaves Update-IR, half a cycle after the falling edge that the standard names, which no instruction of this TAP can observe.

Instructions
~~~~~~~~~~~~

==========  ==============  ================  =======
code        instruction     data register     bits
==========  ==============  ================  =======
``0001``    IDCODE          identification    32
``0100``    MBIST_START     start             1
``0101``    MBIST_STATUS    status            24
``1111``    BYPASS          bypass            1
others      BYPASS          bypass            1
==========  ==============  ================  =======

Data registers
~~~~~~~~~~~~~~

=================  =======  ==================  ============================
register           bits     captured value      on Update-DR
=================  =======  ==================  ============================
identification     32       the IDCODE          none
bypass             1        ``0``               none
start              1        busy                a 1 in bit 0 starts a run
status             24       the MBIST status    none
=================  =======  ==================  ============================

=======  ===================  ==================
bits     identification       value
=======  ===================  ==================
31:28    version              ``0001``
27:12    part number          ``0x5250``
11:1     manufacturer         ``0``
0        fixed                ``1``
=======  ===================  ==================

The identification value is the ``IDCODE`` parameter of ``rpc_tap``. The manufacturer field is zero as delivered, and the integrator sets the whole value for the chip.

=======  ===================
bits     status
=======  ===================
23:2     fail flags 21 to 0
1        busy
0        done
=======  ===================

Busy is high while a start request is being passed to the controller and while a run is in progress. Done is high once a run has ended and its results are stored, and reads 0 while a start request is still in flight, so that a read just after MBIST_START never returns the previous run's result. Busy and done reach the TAP through two and three ``tck`` stages, so a read at the end of a run, and the first read after ``tck`` has been stopped in Run-Test/Idle until after the end of a run, can show busy 0 and done 0. Such a read is repeated until done reads 1. The fail flags are valid when done is 1. A flag of 1 marks a failing macro.

==========  =========  ========================================================================================
status bit  fail flag  macro instance in the final netlists
==========  =========  ========================================================================================
0                      done
1                      busy
2           0          ``u_bank0`` / ``u_word0.u_macro`` (``fakeram_256x128``)
3           1          ``u_bank0`` / ``u_word1.u_macro`` (``fakeram_256x128``)
4           2          ``u_bank0`` / ``u_word2.u_macro`` (``fakeram_256x128``)
5           3          ``u_bank0`` / ``u_word3.u_macro`` (``fakeram_256x128``)
6           4          ``u_bank1`` / ``u_word0.u_macro`` (``fakeram_256x128``)
7           5          ``u_bank1`` / ``u_word1.u_macro`` (``fakeram_256x128``)
8           6          ``u_bank1`` / ``u_word2.u_macro`` (``fakeram_256x128``)
9           7          ``u_bank1`` / ``u_word3.u_macro`` (``fakeram_256x128``)
10          8          ``u_bank2`` / ``u_word0.u_macro`` (``fakeram_256x128``)
11          9          ``u_bank2`` / ``u_word1.u_macro`` (``fakeram_256x128``)
12          10         ``u_bank2`` / ``u_word2.u_macro`` (``fakeram_256x128``)
13          11         ``u_bank2`` / ``u_word3.u_macro`` (``fakeram_256x128``)
14          12         ``u_bank3`` / ``u_word0.u_macro`` (``fakeram_256x128``)
15          13         ``u_bank3`` / ``u_word1.u_macro`` (``fakeram_256x128``)
16          14         ``u_bank3`` / ``u_word2.u_macro`` (``fakeram_256x128``)
17          15         ``u_bank3`` / ``u_word3.u_macro`` (``fakeram_256x128``)
18          16         ``u_control.u_activation.u_table.gen_macro[0].u_macro.u_macro`` (``fakeregfile_128x64``)
19          17         ``u_control.u_activation.u_table.gen_macro[1].u_macro.u_macro`` (``fakeregfile_128x64``)
20          18         ``u_control.u_activation.u_table.gen_macro[2].u_macro.u_macro`` (``fakeregfile_128x64``)
21          19         ``u_control.u_activation.u_table.gen_macro[3].u_macro.u_macro`` (``fakeregfile_128x64``)
22          20         ``u_control.u_engine.u_lines.u_low.u_macro`` (``fakeram7_64x256``)
23          21         ``u_control.u_engine.u_lines.u_high.u_macro`` (``fakeram7_64x256``)
==========  =========  ========================================================================================

A bank macro is named inside the bank's own netlist, under the bank instance of the top. The status register shifts out least significant bit first, so the first bit on ``tdo`` is done, the second busy, and the third the fail flag of ``u_bank0`` / ``u_word0.u_macro``.

The start request is issued on the rising edge of ``tck`` that leaves Update-DR. A start while a run is in progress is ignored, and the run continues.

MBIST procedure
---------------

Step counts are ``tck`` cycles from Run-Test/Idle back to Run-Test/Idle. At 50 MHz one ``tck`` cycle is 22 core cycles.

===  ===============================================================  ==========
#    TAP access                                                       tck
===  ===============================================================  ==========
1    ``trst_n`` low, or five cycles with ``tms`` high, then one with  6
     ``tms`` low to reach Run-Test/Idle
2    read the identification register (optional), 32-bit DR scan      37
3    IR scan of MBIST_START (``0100``)                                10
4    DR scan of one bit, value 1, through Update-DR                   6
5    IR scan of MBIST_STATUS (``0101``)                               10
6    wait in Run-Test/Idle for at least 2,600 core cycles             119
7    DR scan of 24 bits, repeated until done reads 1                  29 each
8    pass when every fail flag is 0
===  ===============================================================  ==========

Each scan starts and ends in Run-Test/Idle. The ``tms`` values below are given one a ``tck`` cycle, and ``tdi`` is sampled on the rising edge of ``tck`` in Shift-IR and Shift-DR, least significant bit first.

=================  ==========================  =================================================
access             ``tms``                     ``tdi`` while shifting
=================  ==========================  =================================================
IR scan            1 1 0 0, then 0 0 0 1,      instruction bits 0 to 3 (MBIST_START: 0 0 1 0,
                   then 1 0                    MBIST_STATUS: 1 0 1 0, IDCODE: 1 0 0 0)
DR scan of n bits  1 0 0, then n - 1 zeros     the register's bits from bit 0 (the start
                   and a 1, then 1 0           register: 1, status and identification: any)
=================  ==========================  =================================================

The last shifted bit goes with ``tms`` high, which leaves the shift state. An IR scan returns ``0001`` on ``tdo``, bit 0 first, and a DR scan returns the captured value, bit 0 first. The status register is 24 bits long between ``tdi`` and ``tdo``, so a longer scan returns ``tdi``'s own bits after bit 23.

``core_clk`` must run and ``core_rst_n`` must be released before step 4. Steps 3 to 7 take at least 174 ``tck`` cycles, which is 3,828 core cycles. With a wait of 20 ``tck`` cycles between status reads, the whole procedure from step 3 to the status read that shows done measured 4,444 core cycles in simulation, against the specification's limit of 50,000.

Resets
------

=====================  ================================================================================
reset alone            effect on MBIST
=====================  ================================================================================
``trst_n``             The TAP enters Test-Logic-Reset and selects IDCODE. A run in progress continues
                       to its end. A start request still in flight either starts a run or is dropped,
                       and busy shows which. After ``trst_n`` rises, MBIST_STATUS reads the result. A
                       read that shows busy 0 and done 0 is repeated until done reads 1.
``core_rst_n``         The run ends at once, the engines and the controller are reset, and ``done``,
                       busy and every fail flag read 0. The macros return to functional use. A start
                       request made during the core reset is dropped and must be made again after it.
=====================  ================================================================================

``trst_n`` must be released while ``tms`` is 1, as IEEE 1149.1 recommends, or while ``tck`` is stopped, because it is released straight into the TAP's state, instruction and ``tdo`` flops. At power-up ``trst_n`` must be asserted together with ``core_rst_n``, or the TAP must be taken to Test-Logic-Reset with ``tms`` before its first use.

Clock-domain crossings
----------------------

The start request is a four-phase handshake. The TAP raises ``mbist_req`` and holds it until the synchronized ``mbist_ack`` is high, and then lowers it. The controller's ``mbist_ack`` follows the synchronized request, and a run starts when the request is high and the acknowledge is still low. The acknowledge is set by the core reset, so a request that is high when the core reset ends is answered without a run.

===================  ====================  ========  ==========================================
signal               from                  stages    held
===================  ====================  ========  ==========================================
``mbist_req``        TAP, ``tck``          2         until acknowledged
``mbist_ack``        controller            2         follows the request
``mbist_active``     controller            2         during a run
``status_fail``      controller            2         from the end of a run to the next start
``status_done``      controller            3         from the end of a run to the next start
===================  ====================  ========  ==========================================

Every signal is sent from a register and is stable for many cycles of the receiving clock. The fail flags are stored one core cycle before ``status_done`` rises, and done passes one more stage, so a status read with done at 1 shows the final flags. This holds as long as the skew between the crossing paths is below one ``tck`` period, which every bound on the crossings meets.

Scan
----

Scan is mux-D with the kit's ``SDFHx1`` scan flops, which are swapped in after the floorplan and stitched by placement. Chains stay inside one level. The TAP and the synchronizers are not on chains. Shift and capture run on ``core_clk`` at 100 MHz.

=================  ====  ======  ==========================================================
port               dir   bits    function
=================  ====  ======  ==========================================================
``scan_mode``      in    1       test mode, high for the whole test
``scan_en``        in    1       shift when high, capture when low
``scan_in``        in    90      one chain input each
``scan_out``       out   90      one chain output each
=================  ====  ======  ==========================================================

The width is ``SCAN_CHAINS`` of the package, ``TOP_SCAN_CHAINS`` (26) plus ``BANK_SCAN_CHAINS`` (16) for each bank. The chain definitions are ``handoff/rpc_bank.scandef`` for the bank and ``handoff/genista_rpc.scandef`` for the top, in the SCANCHAINS form of DEF. They list every chain's cells in shift order, from ``SI`` to ``QN``, and each is written from the layout that the hand-off views come from. Release 1.3's files hold the spare flops, so a tester of an earlier release uses that release's files (release 1.2's top file is ``handoff/genista_rpc_eco1.scandef`` at commit d5f85c3).

=============  ======  ======================  ======================  ===========  ==================
level          chains  pins at the top         pins at the level       flops        lengths
=============  ======  ======================  ======================  ===========  ==================
top            26      ``scan_in[k]``,         the same                11,688       449 to 450
                       ``scan_out[k]``, k = 0
                       to 25
bank b         16      ``scan_in[26+16b+k]``,  ``scan_in[k]``,         7,147 each   445 to 449
(0 to 3)               ``scan_out[26+16b+k]``  ``scan_out[k]``,
                                               k = 0 to 15
=============  ======  ======================  ======================  ===========  ==================

All 90 chains hold 40,276 flops, and the longest takes 450 shift cycles (release 1.2: 40,002 and 446). ``SDFHx1`` has only the inverting output ``QN``, so a value is inverted at every flop it passes. A bit shifted into a chain of n flops leaves ``scan_out`` inverted if n is odd, and a flop at position p (0 next to ``scan_in``) holds the shifted bit inverted p + 1 times.

Lockup latches
~~~~~~~~~~~~~~

A ``DLLx1`` lockup latch is placed wherever a chain passes from one clock branch to another. Every flop of a chain hangs on one branch: in a bank all flops are under the bank's ``core_clk`` pin, and at the top all chained flops are under the register tree of ``core_clk`` (``clock_registers_root_1``), since the ``tck`` flops of the TAP are off the chains. No chain crosses a branch, so the present chains hold no lockup latch. The layout checks this after the clock tree is built (``branch crossings 0`` in the clock-tree log of each level) and stops if a crossing lacks its latch.

Spare flops
~~~~~~~~~~~

Each spare group holds two ``SDFHx1`` with D tied low (Specification chapter, section "Spare cells"). They are scan flops like any other, so a change that later takes one into use keeps every chain and its file. At the top the 114 spare flops exist before the chains are stitched, and stitching orders them by placement with the rest. In the bank the 40 spare flops are added to the released routed layout, each after the nearest flop of a chain and on that flop's clock branch, so no lockup latch is needed. Each bank chain gains 1 to 5 flops, and the chains stay within 1% of one another. A spare flop captures 0 in every capture cycle, since its D is tied low.

Sequence
~~~~~~~~

The constraints give the tester 40% of the 10 ns period on each side. ``scan_in``, ``scan_en``, ``scan_mode`` and ``core_rst_n`` may change from the rising edge of ``core_clk`` on and must be stable 4 ns after it. ``scan_out`` changes no earlier than the rising edge and is valid from 6 ns after it, so it is read in the last 4 ns before the next rising edge. Every other input may hold any value, because the request ports are closed, and the core reset that follows scan testing clears whatever the AXI response channels take.

#. Set ``scan_mode`` to 1 and ``scan_en`` to 1, and hold ``trst_n`` at 0 for the whole test, which keeps the TAP in reset.
#. Pulse ``core_rst_n`` low for at least two ``core_clk`` cycles and then hold it high. With ``scan_mode`` high the pin drives the synchronous reset of every register directly, without the synchronizer, so a pattern may also drive it low in capture.
#. Shift: one cycle for each flop of the longest chain (456 in main's layout, 450 in release 1.3) with ``scan_en`` at 1, one bit into each ``scan_in`` a cycle. On a shorter chain the first bits pass through and out during the load.
#. Capture: set ``scan_en`` to 0, give one rising edge of ``core_clk``, and set ``scan_en`` back to 1 for the next cycle.
#. Unload and load: as many shift cycles as the load, reading each ``scan_out`` while the next pattern goes in.

The read data of the macros is not defined in capture, since no scan pattern writes the macros. Flops whose ``D`` depends on it capture an unknown value and must be masked (384 in the bank and 1,334 at the top in the simulation below). Neither level has a clock gate, so every flop sees each ``core_clk`` edge. A core reset with ``scan_mode`` low must follow scan testing before MBIST or functional use.

Simulation on the final netlists
--------------------------------

The project's own checks ran on the final netlists of both levels of main's layout (run ``claim-signoff-1``, ``make signoff`` from a clean clone of commit 329c863), with the kit's cell models and without delays, so the inputs moved at the falling edge of ``core_clk``. The top ran with the four banks as their netlists, so one run shifted all 90 chains, spare flops included.

=============================  =====================================================================
check                          result
=============================  =====================================================================
scan, bank                     16 chains, 7,147 flops, 449 shifts, no mismatch in load, capture or
                               unload (384 unknown captures)
scan, top with the banks       90 chains, 40,441 flops, 456 shifts, no mismatch (1,334 unknown
                               captures)
MBIST through the TAP          3,828 core cycles from the start to done, fail flags ``000000``
MBIST with one stuck bit       3,828 core cycles, fail flags ``000200`` (flag 9,
in ``u_bank2`` word 1          ``u_bank2`` / ``u_word1.u_macro``), as expected
four-state reset               no unknown control output at either level, from the third cycle of
                               reset to 318 cycles after its start, on the netlists and on the RTL;
                               the top's ports ready 131 cycles after the release
=============================  =====================================================================

The MBIST run reads the status once, 174 ``tck`` cycles after step 3, and the procedure above takes the same count. The scan runs check every flop after each load, every clocked flop after the capture, and every ``scan_out`` bit in the unload.

At release 1.2 the same checks ran on the final netlist of the ECO level (``make checks STAGE=final TOP_LEVEL=genista_rpc_eco1`` at commit d5f85c3) with the released banks' netlists: scan shift and capture through all 90 chains with the chains that the ECO stitched, the four-state reset on the netlist and on the patched RTL, MBIST through the TAP with and without the stuck bit, the SLVT share, insertion and skew of ``core_clk``, and flat timing over the banks and the ECO's top in every mode at SS and FF. The timing checks read the extraction of the layout that they judge, and fail with ``stale parasitics`` when only an older layout's is there.

=============================  =====================================================================
check, release 1.2             result
=============================  =====================================================================
scan, top with the banks       90 chains, 40,002 flops, 446 shifts, no mismatch at load, capture
                               or unload
MBIST through the TAP          done after 3,828 core cycles, fail flags ``000000``
MBIST with one stuck bit       fail flags ``000200``, as expected
in ``u_bank2`` word 1
four-state reset               11 control outputs known from cycle 2 of reset, ports ready 131
                               cycles after release, on the netlist and on the patched RTL
=============================  =====================================================================

The figures are from run ``checks.eco1-1`` on the layout of run ``eco1-11`` (run record "ECO 1").
