Model checking
==============

The protocol by which rays are activated, spilled and refilled is checked in two Murphi models under ``model/murphi``. ``protocol.m`` follows the messages between the two request ports, a bank, the activation unit, the spill and refill engine and L2, and one message takes effect in each step. ``activation.m`` follows the activation unit cycle by cycle: the command arbiter, the pipeline stages P0 to P2, the ray table with its write bypasses, the refill-merge table with its compare bypass, the pin tracking and credits, the answer registers and the offers of a bank, as the section "Activation unit and spill engine" of the Microarchitecture chapter describes them. Rumur enumerates every reachable state of each model.

Each model is checked at the smallest size at which requests collide, in several configurations, and each run must end within 300 s. A Murphi constant ``FAULT`` injects one known fault into a model, and every fault must be found.

Running
-------

The models need ``rumur`` (Debian package ``rumur``) and a C compiler. Rumur writes a checker in C, which is compiled with ``-O2 -mcx16`` and runs on 4 threads. The results go to ``build/murphi``, with the trace of any violation in ``NAME.log``.

==================================  ======================================================================
command                             result
==================================  ======================================================================
``make -C model/murphi check``      every run below; fails on a violation or on a run that does not end
                                    within the time limit (``make model`` at the top runs the same)
``make -C model/murphi check-bad``  every injected fault; fails unless the checker stops on the fault's
                                    expected violation
==================================  ======================================================================

Neither target runs in CI. In run ``model-1.3`` (commit c21adde, 4 threads), ``check`` took 16 minutes and passed every run, and ``check-bad`` took 3.5 minutes and found all 18 faults.

The models hold the outstanding AXI limits (section "Outstanding limits" below). Release 1.2 added them as an ECO, whose models were a patch to a copy (commit d5f85c3); release 1.3 rolls that patch into ``model/murphi``.

Properties
----------

=============  ======================================================================================
property       how it is checked
=============  ======================================================================================
ownership      A live handle names a valid, idle slot that holds its ray, and no two live handles of
               different rays share a slot (invariants). Every slot's pin count equals its holders,
               the grants and OK answers on their way to requesters and the unit's own pins
               (invariant), so no slot is spilled or freed while pinned. The spill and a DROP check
               the count again when they take the slot.
data           A slot's contents are modelled as a ray tag and a version that each WRITE advances.
               A READ through a live handle must return the last data written to its ray, and a spill
               and a refill must carry it. The cycle model checks the tag of every refill.
order          A refill's read must follow the OKAY write response of the ray's spill. DEACTIVATE and
               RELEASE must not take effect before an earlier WRITE of the same port. Once
               ``quiesce_ack`` is high, no request, victim, spill line or refill may exist.
deadlock       Every accepted request is answered: from every reachable state a state can be reached
               in which the requester has nothing outstanding (Rumur ``liveness``). A state from which
               no step leads elsewhere is an error.
messages       A message that its receiver does not expect in its present state stops the check with
               an error, for example a pin answer without a pin request, ``refill_done`` without a
               refill in flight, a free notice for a ray that is not resident, an UNPIN of a slot that
               is not pinned, a DROP of a slot that is not a claimed refill, or a claim of a slot that
               is not on offer.
=============  ======================================================================================

A RELEASE that the bank refuses is also checked. It must be refused only when another requester holds the slot or has a pin granted on its way, or when a merge entry still owes its own pin to a waiter. A refusal for the only holder is an error.

Message model
-------------

Requesters each hold at most one handle. A requester sends ACTIVATE of any ray, then WRITE, DEACTIVATE or RELEASE through its handle, and it may send DEACTIVATE or RELEASE before the answer to its WRITE. A READ is not sent on its own. Every WRITE is first checked as a READ of the word it replaces.

Each port keeps one queue in request order. The bank takes the port's bank requests from the head, and the activation unit takes the first ACTIVATE once every request before it has been handed to the bank. An ACTIVATE can therefore take effect before an earlier DEACTIVATE or RELEASE of its own port, as it can in the port front end. A RELEASE waits for room in the port's response buffer, which also carries its free notice.

The bank answers pin requests in order, with the codes of the Interface chapter, and chooses as victim any valid, idle slot with a count of zero while its free count is below the low-water mark of 1 or an allocation waits. Any candidate can be chosen, because the reference bits only delay a choice. The sweep counts as exhausted when no candidate exists and no victim is held.

The activation unit acts on the ray table state as the Interface chapter states, with a merge entry for every ACTIVATE that waits, including one of a free ray that finds no slot. After a refill or a waiting allocation the entry sends one PIN for each waiter but the last. Once those PINs have reached the bank, it hands its own pin to the last waiter and is freed, and the other waiters are answered on their grants afterwards. L2 answers each write and read at any time with OKAY or an error. A write takes effect in L2 with its OKAY response.

Spill and refill share one pool of buffer lines. A spill takes a line only while more than ``RESERVE`` lines are free, and holds it until the final write response. A refill takes a line when L2 answers its read with OKAY, and frees it when the line goes to the bank. A read that finds no free line waits.

============================  ================================================================  ==========  =======
run                           size                                                              states      time
============================  ================================================================  ==========  =======
``protocol_ports``            2 rays, 1 slot, 2 requesters (one on each port), 1 merge entry,   143,268     4 s
                              1 line, pin limit 2, 1 retry of a failed spill, 2 versions
``protocol_lines``            as ``protocol_ports``, with 2 lines of which 1 is kept for        352,233     9 s
                              refill data
``protocol_quiesce``          as ``protocol_ports``, with ``quiesce_req`` and CONFIG of the     331,854     10 s
                              spill enable
``protocol_shared``           3 rays, 3 requesters (two on the traversal port), 1 version, no   861,580     25 s
                              WRITE, no retry of a failed spill
``protocol_slots``            3 rays, 2 slots, 2 merge entries, 1 version, no retry             5,333,600   132 s
============================  ================================================================  ==========  =======

The states and times in this table are those of release 1.1's models, before the outstanding limits. The present counts of the same runs are in the section "Outstanding limits".

Cycle model
-----------

One step of ``activation.m`` is one cycle of the activation unit, the spill and refill engine, one bank and two requesters. The inputs of a cycle are one requester's action, one event of the engine or L2 (a spill grant, a write response or a read response, each OKAY or failed) and one step of the sweep (a victim, the exhausted flag or nothing). The registers of the unit follow the microarchitecture, and the fixed latencies around it are taken at their minimum.

=============================================  =========================================================
path                                           cycles in the model
=============================================  =========================================================
P2 to the requester's answer                   3 (answer register, ``act_rsp``, port output register)
ACTIVATE handshake to the ACTIVATE queue       1 (port input register)
DEACTIVATE or RELEASE handshake to its check   2
bank check to the answer and the free notice   2
P2 to the claim at the bank                    2, the slot is valid from the third cycle
P2 to the pin check, and to the pin answer     2 and 3, the count changes at the check
spill grant to the free slot                   4
=============================================  =========================================================

========================  ==========================================================  ==========  =======
run                       size                                                        states      time
========================  ==========================================================  ==========  =======
``activation_trv``        2 rays, 1 slot, 1 merge entry, pin limit 2, 2 pin credits,  1,834,936   203 s
                          ACTIVATE queues of 2, no retry of a failed spill; answers
                          to the traversal requester proved
``activation_shd``        as ``activation_trv``; answers to the shader requester      1,834,936   217 s
                          proved
``activation_entries``    2 merge entries; invariants only                            3,091,853   54 s
========================  ==========================================================  ==========  =======

States and times are from run ``model-1.3``. The liveness proof of the cycle model takes about four times as long as its search. Each run therefore proves the answers of one requester, and the run with two merge entries checks the invariants alone.

Findings
--------

The models found the points below in the protocol as first written. T and S stand for requests on the traversal and the shader port. Each model implements the rule in the third column, and an injected fault restores the text as written so that the counterexample can be shown again.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - id
     - counterexample
     - rule in the models
     - fault
   * - M1
     - The merge entry drops its own pin with an UNPIN after its last waiter. In the message model T activates ray B into the only slot and deactivates it, S activates the free ray A and waits in a merge entry, the sweep spills B, and the entry claims the slot, pins S and answers it. S's RELEASE then reaches the bank before the UNPIN and is refused, although S is the only holder. In the cycle model the UNPIN is early enough after a granted pin but not after a refused one. T pins A's slot directly while S waits, the entry's PIN for S is answered FULL, S gets RETRY, and T's RELEASE, sent as soon as T's answer arrives, is checked one cycle before the UNPIN. At full size this needs the own pin and 6 holders at S's PIN, 5 of which are gone before T's RELEASE.
     - The entry hands its own pin to the last waiter, which is answered OK without a PIN, so no UNPIN is sent. A pin result that has just answered a waiter leaves the last one to the next ENTRY command. The other choice is a sentence in the Interface chapter that a RELEASE can be refused while the unit still holds its own pin.
     - ``own_pin_kept``, ``pipeline_own_pin``
   * - M2
     - A CONFIG that disables spilling is checked against the ray table only. T activates and deactivates ray A, and the sweep chooses A's slot. CONFIG with enable 0 is accepted because the table still shows A resident, and the engine then takes the staged line. A is spilled while spilling is disabled, and an ACTIVATE of A is answered RETRY while no slot is free.
     - A spill disable is also refused while a bank holds a chosen victim (``sweep_busy``). In the design the refusal must also cover a victim chosen in the cycles in which the new enable travels to the banks.
     - ``disable_race``
   * - M3
     - A PIN of a slot that holds the ray and waits for its refill has no code in the Interface chapter, which names SPILLING only for a spill.
     - SPILLING, as the bank answers. Both SPILLING and GONE replay the ACTIVATE, so either is safe.
     - none
   * - M4
     - An ACTIVATE is handed to the activation unit while earlier requests of its port wait in a bank queue, so a PIN can reach the bank before an earlier RELEASE of the same ray from the same port. The RELEASE is then refused because of the new holder. The Interface chapter orders only the requests of one port to one bank.
     - Allowed. The Interface chapter should state that an ACTIVATE is not ordered with the earlier requests of its port.
     - none
   * - M5
     - After a spill is lost, the waiters are answered LOST one by one and the ray is already free in the table. An ACTIVATE that arrives meanwhile joins the drain and also gets LOST, where the Interface chapter would allocate a slot for a free ray.
     - Allowed in the cycle model, as the design does it. The Interface chapter should say that an ACTIVATE arriving while the waiters of a lost ray are answered may also get LOST.
     - none

   * - M6
     - The merge entry is freed as soon as it has sent its waiters' PINs. T and S activate the free ray A, which waits for the only slot, the entry claims it, sends a PIN for T and hands its own pin to S at once. S sends RELEASE, which reaches the bank before T's PIN, so the count is 1 and the slot is freed. T's PIN is then answered GONE, after T's entry is gone.
     - The own pin passes to the last waiter only after every other waiter's PIN has reached the bank. In the design the PIN takes effect two cycles after it is issued, sooner than any answer can come back as a RELEASE, so the entry is freed in the cycle after its last PIN.
     - ``early_handover``
   * - M7
     - With the line pool, a spill may take the last free line while the read data of a refill has arrived, so the refill waits a whole write round trip.
     - A spill takes a line only while more than ``RESERVE`` lines are free (8 of 64 in the design). The invariant that spill lines leave the reserve is checked in ``protocol_lines``.
     - ``no_reserve``

How the findings were settled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M6 and M7 were fixed in the design as the models do it. M1 was fixed in the design as the models do it: the last waiter of a merge entry takes over the unit's own pin. M2 was settled in the Interface chapter, which now states that a victim chosen before spilling is disabled is still spilled, so the design accepts the disable and the models' refusal is stricter than the design. M3, M4 and M5 were settled by sentences in the Interface chapter (SPILLING for a slot that waits for its refill, no order between an ACTIVATE and the earlier requests of its port, LOST for an ACTIVATE that joins a lost ray's waiters).

Injected faults
---------------

Every fault below is found by ``check-bad`` with the violation in the third column.

=======================  ========================  ===============================================  ======
fault                    run                       found as                                         case
=======================  ========================  ===============================================  ======
``pin_ignored``          ``protocol_ports``        a live handle names a free slot                  R2
``early_refill``         ``protocol_ports``        refill read before the spill's write response    order
``unpin_bypass``         ``protocol_ports``        RELEASE or DEACTIVATE before an earlier WRITE    R3
``port_blocks``          ``protocol_shared``       deadlock                                         S4
``quiesce_sweep``        ``protocol_quiesce``      a victim after ``quiesce_ack``                   S5
``shared_pin``           ``protocol_ports``        pin count below the holders                      S1
``gone_waits``           ``protocol_ports``        deadlock                                         S3
``no_full``              ``protocol_shared``       pin count out of range                           S6
``own_pin_kept``         ``protocol_ports``        RELEASE of the only holder refused               M1
``disable_race``         ``protocol_quiesce``      a spilled ray while spilling is disabled         M2
``early_handover``       ``protocol_ports``        waiter PIN refused after the handover            M6
``no_reserve``           ``protocol_lines``        a spill line in the reserve                      M7
``table_bypass``         ``activation_trv``        deadlock                                         P1
``merge_bypass``         ``activation_entries``    two merge entries for one ray                    P2
``claim_block``          ``activation_trv``        one offer claimed twice                          P3
``pipeline_own_pin``     ``activation_trv``        RELEASE of the only holder refused               M1
=======================  ========================  ===============================================  ======

Without the table bypass (P1), an ACTIVATE in P2 right behind the SPILL_DONE of its ray still sees the ray spilling and waits for a write response that has already come. Without the merge bypass (P2), two ACTIVATEs of a spilled ray in consecutive cycles, one from each port, each allocate an entry. Without the claim block (P3), two ACTIVATEs of free rays claim the same offer.

Testbench cases
---------------

Each counterexample is a case of the ``review`` run of the testbench. The low-water mark is set high where a case needs the sweep to run.

======  ==========================================================================================
case    sequence at the ports and the expected result
======  ==========================================================================================
M1      With every slot of the banks parked, S activates a free ray A, which waits for a slot.
        S sends RELEASE of A as soon as its OK arrives, and the RELEASE is answered OK. In a
        second case at full size, six ACTIVATEs of A pin its slot directly after A's refill,
        before the merge entry's PIN for S, which is answered FULL. Five holders deactivate and
        the sixth sends RELEASE in each cycle of a window of 10 cycles after its OK. The RELEASE
        is answered OK.
M2      T activates and deactivates ray A with the low-water mark above the free count, and S
        sends CONFIG with enable 0 in each cycle of a window of 10 cycles after the DEACTIVATE's
        answer. The CONFIG is answered ERROR, or OK with no later spill of A.
M4      T sends 8 READs to A's bank, then RELEASE of A, then ACTIVATE of A. Either the RELEASE is
        OK and the ACTIVATE allocates A again, or the RELEASE is refused and the ACTIVATE is OK
        with A's handle.
M5      All four write attempts of A's spill fail while S waits for A, and T activates A in each
        cycle of a window around S's LOST answer. T gets LOST, or OK with a new handle.
P1      T activates ray A and deactivates it, A is spilled, and S activates A in each cycle of a
        window around the OKAY write response. S gets OK after one refill.
P2      T and S activate a spilled ray in the same cycle. One AR is issued, and both get OK with
        one handle.
P3      T and S activate two free rays in the same cycle with one slot on offer in each bank.
        Both get OK with different handles.
======  ==========================================================================================

The faults of the second review are covered by the ``review`` cases of S1 to S6 in the review table.

Outstanding limits
------------------

The spill and refill engine limits the AXI writes and reads that it keeps outstanding (Interface chapter, section "Outstanding limits"), since release 1.2. The message model counts them as the engine does. A write is raised when it leaves its address queue, accepted by L2 in a step of its own (the AW handshake), and answered with B. A read is raised, accepted (the AR handshake) and answered with the R beat that carries its last data. The write count rises when a write is raised and falls with its B, whatever the response, so a write retried after an error is raised and counted again. The read count rises when a read is raised and falls with its answer. A write is raised only while the write count is below the write limit in force, and a read only while the read count is below the read limit. ``quiesce_ack`` waits for both counts to reach zero.

==================  ==================================  =====================================================
constant            default                             meaning
==================  ==================================  =====================================================
``MAX_WRITES``      ``LINES - RESERVE``                 write limit at reset
``MAX_READS``       ``ENTRIES``                         read limit at reset
``LOWERED_WRITES``  ``MAX_WRITES``                      write limit after the CONFIG that lowers it
``LOWERED_READS``   ``MAX_READS``                       read limit after the CONFIG that lowers it
==================  ==================================  =====================================================

The defaults never bind, as 56 and 32 never bind in the design. A CONFIG step may lower a limit to its lowered value in any state, once in a run, and the lowered limit cancels nothing. The model never raises a limit again, because that only opens the gate. Each raised burst records the limit in force when it was raised.

=============  ======================================================================================
property       how it is checked
=============  ======================================================================================
limit          L2 holds no more writes than the limit in force when each of them was raised, and no
               more reads likewise (invariants). L2 holds a write from its AW handshake to its B and
               a read from its AR handshake to its answer.
count          Both counts are zero whenever no burst is raised or held by L2 (invariant), and
               ``quiesce_ack`` rises only with both counts at zero.
reach          A run with a lowered limit must reach a state in which the count exceeds the lowered
               limit (Rumur ``cover``), so a run that never lowers the limit below the present count
               fails.
=============  ======================================================================================

Ownership, data, order and deadlock are checked as before in every run. Two new runs are sized so that the limits bind. ``protocol_write_limit`` holds two writes out at once and lowers the write limit from 2 to 1, and ``protocol_read_limit`` does the same with reads. The runs of release 1.1 keep their sizes and grow by the new steps, with limits that never bind.

=========================  ================================================================  ==========  =======
run                        size                                                              states      time
=========================  ================================================================  ==========  =======
``protocol_ports``         as in release 1.1, write limit 1, read limit 1                    193,147     2 s
``protocol_lines``         as in release 1.1, write limit 1, read limit 1                    509,194     7 s
``protocol_quiesce``       as in release 1.1, write limit 1, read limit 1                    431,612     9 s
``protocol_shared``        as in release 1.1, write limit 1, read limit 1                    1,074,144   23 s
``protocol_slots``         as in release 1.1, write limit 1, read limit 2                    6,955,984   155 s
``protocol_write_limit``   3 rays, 2 slots, 2 requesters, 1 merge entry, 3 lines of which 1  6,269,910   162 s
                           is kept for refill data, 1 version, no WRITE, no retry of a
                           failed spill, write limit 2 lowered to 1
``protocol_read_limit``    3 rays, 2 slots, 2 merge entries, 1 line, 1 version, no WRITE,    1,564,486   35 s
                           no retry of a failed spill, read limit 2 lowered to 1
=========================  ================================================================  ==========  =======

Every run passes (run ``model-1.3``; times at 4 threads). ``protocol_write_limit`` first reaches a state with the count above the lowered limit after 413,676 states, and ``protocol_read_limit`` after 160. ``protocol_slots`` grew from 5,333,600 states. The cycle model is unchanged.

The new runs were cut down to end within 300 s. At the size first tried, ``protocol_write_limit`` with one retry of a failed spill, the write run explored 16.4 million states in 154 s and had not finished its liveness proof after 300 s, so neither run retries a failed spill. The read run with WRITE did not finish either (14.3 million states in 134 s), so it sends no WRITE. Both keep the pin queue of 4 requests of ``protocol_slots``, because a depth of 3 overflows with two slots.

=========================  ========================  ============================================================  ========  =====
fault                      run                       found as                                                      states    time
=========================  ========================  ============================================================  ========  =====
``handshake_count``        ``protocol_write_limit``  L2 holds more writes than the limit in force when each was    137,273   4 s
                                                     raised
``read_handshake_count``   ``protocol_read_limit``   L2 holds more reads than the limit in force when each was     295,481   8 s
                                                     raised
=========================  ========================  ============================================================  ========  =====

Each fault counts a burst from its handshake instead of from its raise. Both are found, and so are the 16 faults of release 1.1 in the model with the limits (run ``model-1.3``, one thread a fault).

What the model decided
~~~~~~~~~~~~~~~~~~~~~~

Counting from the raise keeps L2 within the limit at every limit that the runs reach, and also when the limit is lowered below the present count. A lowered limit holds back no burst that is already raised, leads to no deadlock and leaves every request answered. Counting from the handshake does not keep L2 within the limit, because two bursts can be raised while the count still reads zero. ``protocol_write_limit`` shows it in five steps:

#. The write limit is 2. Two rays are spilled, and each spill holds a line.
#. The first write is raised, and L2 does not accept it yet.
#. A CONFIG lowers the write limit to 1.
#. The second write is raised under the limit of 1, because the count still reads zero.
#. L2 accepts both writes and holds 2 under a limit of 1.

``protocol_read_limit`` finds the same with two refills and the read limit lowered from 2 to 1 between the first read's raise and its acceptance. The design counts from the raise, which the specification states (section "Outstanding AXI limits").

The testbench repeats both traces. For writes it sets ``max_writes`` to 2, holds ``axi_awready`` low, and waits for the first spill's ``axi_awvalid``. It then writes ``max_writes`` with 1, which is answered OK, starts a second spill and releases ``axi_awready`` later. The second AW must not be raised before the first write's B handshake, and L2 must never hold two writes. For reads it does the same with ``max_reads``, ``axi_arready``, two refills and the first read's last R beat. Both traces are the last phase of the ``review`` run, which also fails if the second burst is raised more than 8 cycles after that answer, since the limit would then not have held it.

These cases are too large for the model and are covered by testbench runs (Design review chapter, R24):

* ``max_writes`` lowered from 56 to 1 with 56 lines held, and ``max_reads`` lowered with 32 reads out;
* a retried write under a binding limit, since the runs with a retry have limits that never bind;
* a limit raised again;
* quiesce with lowered limits;
* a core reset in mid-traffic with lowered limits.

A run of ``protocol_quiesce`` with the write limit lowered from 2 to 1 explored 12.5 million states and broke no invariant, but its liveness proof did not end within 300 s, so it does not count as a pass.

What the models leave out
-------------------------

* One bank, with one or two slots, and two or three rays. Allocation across banks, the preference for idle banks and the bank arbiter are not modelled.
* Pin limits of 2 in place of 7, and one or two merge entries in place of 32. The limit of 6 waiters is reached only in the message model.
* One word per slot. READ and WRITE are one access, and words 0 to 3, the macro arbitration and the 8-cycle rule are left out.
* The AXI channels as one message each way, with no AW, W and ID order. A read is answered in one message, so read data is never interleaved, and the rule that L2 must not interleave it is not checked. One line in the pool, two in ``protocol_lines`` and three in ``protocol_write_limit``. A refill whose read fails takes no line, where the design takes one with the first beat and frees it with the second. The message model splits the address handshake from the raise and the answer, but W beats are still not modelled.
* Outstanding limits of 1 and 2 only, lowered once and never raised again, with no retry of a failed spill under a binding limit, and no quiesce with a lowered limit.
* The cycle model is older than the line pool and the pin burst. It sends one PIN per waiter after the previous one's answer and frees the entry after the last of them, where the design loads the waiters into the burst register, frees the entry in the same cycle and sends one BURST command a cycle. It keeps separate spill and refill lines with no reserve. The pool is checked in the message model alone, and the pin burst in neither model.
* The banks' registered ``cfg_quiesce`` and ``sweep_busy``, and the four cycles that ``quiesce_ack`` waits for them. The message model applies quiesce in one step, and the cycle model has none.
* At most one retry of a failed spill, and none in the cycle model and in the runs with three rays.
* Of the configuration, only the spill enable in ``protocol_quiesce``. Base, cache, prot and qos have no effect on the protocol.
* In the cycle model: one requester action, one engine or L2 event and one sweep step in each cycle; a spill grant in any cycle, not only in rotation cycle 1; the refill line written into the bank in one cycle; the bank's pin change applied at its check; no quiesce, no CONFIG, no response-buffer or credit stalls at the ports, and port latencies at their minimum.
* Reset, MBIST, scan and the TAP.
