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

The TAP has the 16-state controller of IEEE 1149.1 and a 4-bit instruction register. Test-Logic-Reset is entered when ``trst_n`` is low or after five ``tck`` cycles with ``tms`` high, and selects IDCODE. Registers shift least significant bit first, from ``tdi`` towards ``tdo``. ``tdo`` changes on the falling edge of ``tck``, and ``tdo_en`` is high from the falling edge after entering Shift-IR or Shift-DR until the falling edge after leaving it. The instruction register captures ``0001``. A new instruction takes effect on the rising edge of ``tck`` that leaves Update-IR, half a cycle after the falling edge that the standard names, which no instruction of this TAP can observe.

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

Busy is high while a start request is being passed to the controller and while a run is in progress. Done is high once a run has ended and its results are stored, and reads 0 while a start request is still in flight, so that a read just after MBIST_START never returns the previous run's result. The fail flags are valid when done is 1. A flag of 1 marks a failing macro.

=============  ================================================
fail flag      macro
=============  ================================================
4b + k         bank b (0 to 3), word k (0 to 3) macro
16 + k         ray table macro k (0 to 3)
20             line buffer, low half of each line
21             line buffer, high half of each line
=============  ================================================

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

``core_clk`` must run and ``core_rst_n`` must be released before step 4. Steps 3 to 7 take at least 174 ``tck`` cycles, which is 3,828 core cycles. With a wait of 20 ``tck`` cycles between status reads, the whole procedure from step 3 to the status read that shows done measured 4,444 core cycles in simulation, against the specification's limit of 50,000.

Resets
------

=====================  ================================================================================
reset alone            effect on MBIST
=====================  ================================================================================
``trst_n``             The TAP enters Test-Logic-Reset and selects IDCODE. A run in progress continues
                       to its end. A start request still in flight either starts a run or is dropped,
                       and busy shows which. After ``trst_n`` rises, MBIST_STATUS reads the result.
``core_rst_n``         The run ends at once, the engines and the controller are reset, and ``done``,
                       busy and every fail flag read 0. The macros return to functional use. A start
                       request made during the core reset is dropped and must be made again after it.
=====================  ================================================================================

At power-up ``trst_n`` must be asserted together with ``core_rst_n``, or the TAP must be taken to Test-Logic-Reset with ``tms`` before its first use.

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

Scan is mux-D with the kit's scan flops, which are swapped in after the floorplan and stitched by placement. Chains stay inside one level. The TAP and the reset synchronizer are not on chains. Shift and capture run on ``core_clk`` at 100 MHz.

=================  ====  ========================  =======================================================
port               dir   bits                      function
=================  ====  ========================  =======================================================
``scan_en``        in    1                         shift when high, capture when low
``scan_mode``      in    1                         test mode
``scan_in``        in    ``SCAN_CHAINS`` (80)      one chain input each
``scan_out``       out   ``SCAN_CHAINS`` (80)      one chain output each
=================  ====  ========================  =======================================================

``SCAN_CHAINS`` is ``TOP_SCAN_CHAINS`` (16) at the top plus ``BANK_SCAN_CHAINS`` (16) for each bank, and is fixed after the first synthesis. Chain lengths are within 5% of each other, and a lockup latch is placed wherever a chain crosses between clock branches.

With ``scan_mode`` high the reset synchronizer is bypassed, so that ``core_rst_n`` drives the core reset directly from the pin. Every clock gate has its test enable on ``scan_en`` and is open during shift. No port accepts a transfer while ``scan_mode`` is high. A core reset with ``scan_mode`` low must follow scan testing before MBIST or functional use.
