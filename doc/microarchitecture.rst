Microarchitecture
=================

This chapter describes how the units of the top and of the bank partition are built: their pipelines, storage and the choices that the interface leaves to the design.

Port front ends and crossbars
-----------------------------

Each request port has a front end, ``rpc_port``, placed as ``u_trv_port`` and ``u_shd_port``. The parameter ``SHADER`` is 1 on the shader port, where it passes CONFIG to the configuration decoder ``u_config``. A front end holds the input register with its skid register, the decoder, the request crossbar with one credit counter per bank, the in-order response buffer with the response crossbar (``rpc_port_response``), the ACTIVATE response queue (``rpc_port_activate``) and the output register. Every port output at the top's pins comes straight from a register.

Pipeline
~~~~~~~~

An uncontended READ passes six registers, so ``rsp_valid`` rises six cycles after the request handshake. The edges are counted from the handshake.

====  =========================  ===========================================================
edge  register                   logic in front of it
====  =========================  ===========================================================
0     port input register        none, the request pins
1     bank input register        decode, credit check and request crossbar
2     macro                      bank queue bypass and arbiter
3     bank output register       macro read
4     response buffer entry      response crossbar
5     port output register       head of the buffer, merge with ACTIVATE answers
====  =========================  ===========================================================

The response buffer entry is itself the response crossbar register. A bank answer is written straight into the entry that was reserved for it, and the output register loads the head entry at the next edge. An empty buffer therefore adds no cycle, and no separate bypass path exists.

Request side
~~~~~~~~~~~~

``req_ready`` is a register. It is set when ``accept_enable`` is high and the skid register will be empty after the edge. An accepted request goes into the input register, or into the skid register when the input register holds a request that cannot leave in this cycle. The input register is refilled from the skid register first, so requests leave in the order they were accepted, and the port takes one request per cycle while requests leave every cycle.

The request in the input register leaves when the resources in the table below are free. Requests leave in order, so a request that waits holds back those behind it (an ACTIVATE waiting for ``act_ready`` holds back a READ to an idle bank, for example).

=========================================  ============================================================
request                                    leaves with
=========================================  ============================================================
READ, WRITE, DEACTIVATE, RELEASE           a credit of its bank and a free response entry
ACTIVATE                                   room in the ACTIVATE queue and ``act_ready``
CONFIG on the shader port                  a free response entry
CONFIG on the traversal port, codes 6, 7   a free response entry
=========================================  ============================================================

The request crossbar broadcasts op, slot, word and data from the input register to the four banks and raises ``bank_req_valid`` of the addressed bank only. The valid is an AND of port registers (input register, a credit flag per bank and a space flag of the response buffer), so no bank output reaches a bank input in the same cycle and the long wires to the far banks start at a register or one gate after it.

Credits
~~~~~~~

Each front end has one counter per bank, reset to ``QUEUE_DEPTH``, lowered by a request to that bank and raised by the bank's ``req_credit`` pulse. A registered flag beside each counter says that a credit is left. The pulse is counted at the edge that ends its cycle, so the top adds one cycle to the credit loop. A request sent in cycle c leaves the bank queue through its bypass in cycle c + 1, the bank raises ``req_credit`` in cycle c + 2, and the credit can be spent in cycle c + 3. The loop is therefore 3 cycles, and a bank sustains one request per cycle from each port at a ``QUEUE_DEPTH`` of 3 or more.

In-order response buffer
~~~~~~~~~~~~~~~~~~~~~~~~

The buffer has ``RESPONSE_ENTRIES`` (8) entries. An entry holds op, handle, status, data, the freed flag and the ray. Three pointers walk the entries: the tail reserves, the head feeds the output register and the free pointer presents free notices. An entry is reserved when its request leaves the input register, with the request's op and handle, and it is filled by one of three sources:

* the bank, through the order queue of that bank, which holds the indices of the entries that the bank owes in request order;
* the configuration decoder, one cycle after the CONFIG left;
* the front end itself as the request leaves, for codes 6 and 7 and for CONFIG on the traversal port, with ERROR and zero data.

Each bank has an order queue of 8 indices. The entry at the head of each order queue is kept decoded in a register, so the entry that a bank answer fills is known before the answer arrives, and ``bank_rsp_valid`` only enables the write. Entries owed by different banks, and by the decoder, are filled in the same cycle. The head entry moves to the output register once it is filled.

An entry is reused only after the head and the free pointer have both passed it. Without stalls an entry is reserved at edge 1 and passed at edge 5, so it is held for five cycles. Eight entries sustain one request per cycle and hide three cycles of stall at the banks, at ``rsp_ready`` or behind ACTIVATE answers (see Output register).

Free notices
~~~~~~~~~~~~

The free pointer walks the filled entries in order, independent of ``rsp_ready``. An entry whose bank answer had ``rsp_freed`` set is presented on ``free_valid`` with ``free_ray`` until ``free_ready`` is high. Other entries are passed at one per cycle. The control unit sees the frees of one port in request order. A RELEASE can be answered to the requester before its free notice reaches the control unit.

ACTIVATE responses
~~~~~~~~~~~~~~~~~~

A count of owed answers is raised when an ACTIVATE is handed to the control unit and lowered when its answer moves to the output register. An ACTIVATE is handed over only while the count is below ``ACTIVATE_ENTRIES`` (32), so the control unit's answers are taken without a ready. The queue keeps the answers in the order the control unit gives them. The response carries ``rsp_op`` = ACTIVATE, the status and handle from the control unit and the ray in ``rsp_data[10:0]``.

Output register
~~~~~~~~~~~~~~~

The output register loads when it is empty or its response is taken, and ``rsp_ready`` only enables it: the next response is chosen from registers. With an in-order answer and an ACTIVATE answer both waiting, the ACTIVATE answer goes first while the response buffer has at least two free entries after the last edge, both behind the head and behind the free pointer. This flag is a register beside ``space``. An in-order answer held back this way takes a spare entry and never closes the input, and the buffer drains again in the cycle that the port's next ACTIVATE leaves, because an ACTIVATE reserves no entry. With fewer free entries the in-order answer goes first, because a port that takes one request a cycle would otherwise fill its 8-entry buffer when ACTIVATE answers come in a burst. An ACTIVATE answer that has waited 16 cycles goes next in any case. The output register is reset to zero.

An answer that waits at the output still counts as owed, so a requester that keeps a fixed number of ACTIVATEs outstanding loses refill rate to every cycle of the wait.

Closing and idle
~~~~~~~~~~~~~~~~

``accept_enable`` is high while ``table_ready`` is high, MBIST is not active and has not run since the core reset, ``scan_mode`` is low and the synchronized ``quiesce_req`` is low. ``req_ready`` falls one cycle after ``accept_enable``. Requests already accepted still leave and are answered, so responses keep draining while a port is closed.

``idle`` is high when the input and skid registers are empty, every credit counter is at ``QUEUE_DEPTH``, the head and the free pointer are at the tail, no ACTIVATE answer is owed and the output register is empty.

Configuration decoder
~~~~~~~~~~~~~~~~~~~~~

``rpc_config`` holds the fields in registers, which drive the control unit and the banks. A CONFIG is checked and written at the edge after ``cfg_valid``, and the status is a register written at the same edge, so the answer is complete one cycle after ``cfg_valid``. The answer data is read from the field registers and therefore shows the fields after the request. A refused CONFIG changes no field and reads them back as they stand. The base is held as bits 39:6 only. A base write is refused while ``spill_active`` is high whatever its value, so writing the same base again is refused too.

===========  =====================================
mask bit     field
===========  =====================================
64           base
65           cache
66           prot
67           qos
68           low_water
69           enable
===========  =====================================

Top integration
~~~~~~~~~~~~~~~

``quiesce_ack`` is a register, set when the synchronized ``quiesce_req`` has been high for four cycles, both front ends and the control unit are idle and no bank has ``sweep_busy`` high. It falls one cycle after the synchronized request falls. The synchronized request also drives ``cfg_quiesce`` of every bank.

``rpc_mbist_ctrl`` starts the banks and the control unit with one pulse and collects their done and fail flags. A register in the top remembers that a run started, and it keeps both ports closed until the next core reset, because a run destroys the contents of every macro. The ports close one cycle after ``mbist_active`` rises, so a request accepted in that cycle meets macros under test. Traffic must therefore stop before an MBIST run is started.

The top's own scan outputs (``scan_out[TOP_SCAN_CHAINS-1:0]``) are tied low in the RTL and driven by the stitched chains after layout. The bits of bank k are connected to that bank's ``scan_out``, which the bank ties low in the same way.

Activation unit and spill engine
--------------------------------

The control unit ``rpc_control`` (``u_control``) holds the activation unit ``rpc_activation`` and the spill and refill engine ``rpc_spill_engine``. The activation unit owns the ray table (``rpc_ray_table``, four ``rpc_regfile_128x64``), the 32-entry refill-merge table and a three-stage command pipeline. The engine owns the line buffer (``rpc_line_buffer``, two ``rpc_sram_64x256``) with its pool of 64 lines, the AXI4 master and the refill bus. Every bank input, every answer to the ports and every AXI output comes from a register, except the AXI fields that are constant (``axlen``, ``axsize``, ``axburst``, ``axlock``, ``axregion`` and ``wstrb``). Two ``rpc_march_engine`` instances test the macros.

Every change of a ray's state passes the command pipeline, one command a cycle, so the ray table and the merge table are only written in its last stage. The engine never writes either table. It offers its events to the pipeline and waits until they are taken.

Command pipeline
~~~~~~~~~~~~~~~~

An arbiter loads one command a cycle into stage P0. Its sources are listed below in the order of priority. Spill grants, refill completions and write results come first, because they come from the engine, which holds them in registers until they are taken. Port requests then take turns with the unit's own work (bursts, entry commands and pin results, in that order): a port request goes ahead when the unit's work went last and a port request was waiting, and otherwise only when no such work waits. A waiting ACTIVATE therefore reaches P0 within two commands that are not engine events, also while a drain or a burst runs, and every other cycle is left to the unit's own work. The four port queues (ACTIVATE and free notice of each port) are served round robin, so neither port and no free notice can be starved.

The turn matters for a ray whose spill has failed. An ACTIVATE accepted while the failed entry drains joins its waiters and is answered LOST only if it reaches P2 before the last waiter is answered. With port requests served last, an ACTIVATE in the second queue entry could wait behind the whole drain and then see a free ray.

=================  ================================================  =========================================
command            source                                            effect in P2
=================  ================================================  =========================================
SPILL_TAKEN        spill grant, in the cycle of the grant            ray spilling
REFILL_DONE        ``refill_done`` of a bank                         ray resident, entry to PIN, burst or answer
SPILL_DONE         OKAY write response                               ray spilled, waiting entry starts refill
SPILL_LOST         fourth failed write response                      ray lost, or free and entry to DRAIN
ACTIVATE, FREE     port queues (ready registered)                    by ray state, below
BURST              pin burst of a freed entry                        one waiter's PIN, or the last waiter's OK
ENTRY              merge-entry scheduler                             claim, next pin, or one answer of a drain
PIN_RESULT         pin answer of a bank                              answer, or replay of the ACTIVATE
=================  ================================================  =========================================

Each port has an ACTIVATE queue of eight entries and a free-notice queue of two, each with a registered ready. A requester that sends its next ACTIVATE as each answer arrives sends them in bursts of up to one a cycle, while the arbiter gives the ports at most every other cycle whenever the unit has work of its own; two entries then filled and held the port's ACTIVATE for a cycle in its input register, which cost the port that cycle of accesses. Eight entries hold those bursts.

=====  =================================================================================================
stage  work
=====  =================================================================================================
P0     command register, ray-table read address
P1     ray-table entry from the macro, bypass of the two newest table writes, 32 ray compares, entry decode
P2     bypass of the previous command, decision, and every effect as a register: table write, merge entry,
       claim, pin request, refill start, answer
=====  =================================================================================================

An answer leaves P2 into an answer register and then into the port's output register, so it reaches the port one cycle after a claim made in the same P2 has reached the bank's input register. Without contention ``act_rsp_valid`` rises 6 cycles after the ``act_valid`` handshake for a free ray with a slot on offer and 11 cycles after it for a resident ray.

The activation unit issues at most one pin request a cycle, and every PIN is answered two cycles later at the bank's pins. Its tracking registers carry the port, ray and handle of each PIN, and whether a burst sent it, to the answer, which is pushed into an 8-entry pin-result queue. A command that may issue a PIN (ACTIVATE, REFILL_DONE, ENTRY) takes one of 8 credits as it enters P0 and returns it in P2 if it issues no PIN. A burst command takes a credit too. A PIN result keeps the credit of its PIN until it leaves P2. The queue can therefore never overflow, and the credits limit the pins in flight to 8. UNPIN and DROP take no credit, and their answers are ignored.

Ray table
~~~~~~~~~

Ray bits 1:0 select the macro, bits 3:2 the 16-bit entry in the row and bits 10:4 the row. An entry is written with the macro's bit mask, so no update reads its row first. After reset every row of the four macros is written with zeros in 128 cycles, and ``table_ready`` then rises. The ports stay closed until then.

=======  ===========================================================
bits     field
=======  ===========================================================
2:0      state (``RAY_FREE`` to ``RAY_LOST`` of ``rpc_pkg``)
12:3     handle, valid in the resident state
15:13    zero
=======  ===========================================================

The table never holds the refilling state. A ray is refilling while it has a merge entry in the REFILL phase, and the table keeps it spilled until REFILL_DONE writes it resident with its new handle. A failed refill therefore leaves the table as it should be, and ``spill_active`` counts spilled and refilling rays with the same counter.

Bypasses
~~~~~~~~

A table write leaves P2 into the write register and reaches the macro one cycle later, and a read in the cycle of the write returns the old entry. P1 therefore sees the macro's entry without the writes of the last three commands. It takes the entry from the write register or from the write of the cycle before when the ray matches, newest first. P2 takes the write of the command that was in P2 one cycle earlier when that command had the same ray, which P1 has already compared. The merge compare in P1 misses only the allocation or release made by that same command, and P2 takes the allocated entry, or no entry, when the rays match. Two ACTIVATEs of one ray in consecutive cycles thus find the entry that the first of them made, and a command that follows an engine event of its ray sees the event's effect.

Refill-merge table
~~~~~~~~~~~~~~~~~~

An entry exists for every ray that has waiting ACTIVATEs, and for no ray has two. Entries are allocated and released only in P2. The engine reports a failed refill by one pulse, which sets the entry's phase, and it reads an entry's ray, bank and slot directly.

==========  =====  ==============================================================================
field       bits   meaning
==========  =====  ==============================================================================
valid       1      the entry is in use
busy        1      a scheduler command or a pin of the entry is in flight
phase       3      below
refill      1      in WAIT_SLOT, the slot is for a refill, else for a free ray
status      2      in DRAIN, the answer to each waiter (RETRY, ERROR or LOST)
ray         11     the ray, compared with every command
bank, slot  10     the claimed slot
trv, shd    3, 3   waiters of each port, 6 in total at most
==========  =====  ==============================================================================

==========  ===================================================  ===============================================
phase       meaning                                              left by
==========  ===================================================  ===============================================
WAIT_SPILL  the ray's spill waits for its write response         SPILL_DONE (claim, WAIT_SLOT or DRAIN RETRY),
                                                                 SPILL_LOST (DRAIN LOST)
WAIT_SLOT   no bank offers a slot                                ENTRY: claim (REFILL or PIN), or DRAIN RETRY
REFILL      claimed with ``alloc_refill``, the engine reads L2   REFILL_DONE (PIN), failed read (DRAIN ERROR)
PIN         the unit holds its own pin                           its waiters are answered or passed to the burst
DRAIN       each waiter is answered the entry's status           release after the last, with DROP for ERROR
==========  ===================================================  ===============================================

An ACTIVATE that finds an entry in any phase but PIN joins it, or is answered RETRY when the entry has 6 waiters. In the PIN phase the table already holds the ray resident, so the ACTIVATE pins the slot directly. A scheduler picks, round robin, an entry that is not busy and is in PIN or DRAIN, or in WAIT_SLOT while a bank offers a slot or a RETRY condition holds, and sends one ENTRY command for it. No more WAIT_SLOT entries are in flight than banks offer a slot, because a command behind the one that claims an offer finds it withdrawn, and the round robin has then passed its entry. With several commands on each offer, the same entries missed every offer for thousands of cycles. With one waiter, REFILL_DONE (or the ENTRY command of a claimed allocation) answers it OK at once, the waiter takes over the unit's own pin, and the entry is freed. With more waiters the command loads the pin burst register with the slot, the ray and the waiters of each port, and the entry is freed in the same P2. The burst then sends one BURST command a cycle through the pipeline, ahead of ENTRY commands and port requests, each of which issues the PIN of one waiter. Its last command answers the last waiter OK with no PIN of its own, so the own pin passes to it. Each waiter with a PIN is answered on its result, OK on GRANT and RETRY otherwise. The last waiter's answer leaves P2 at least one cycle after the last PIN, which has then reached the bank's pins and takes effect two cycles later, sooner than that answer can return to the bank as a DEACTIVATE or RELEASE. The own pin therefore holds the slot until every other waiter's PIN is counted, and no UNPIN is in flight when any waiter is answered. One burst runs at a time, and an entry that finds it busy keeps its PIN phase and its turn. An UNPIN is sent only by an entry that has no waiter left.

ACTIVATE in P2
~~~~~~~~~~~~~~

===========  ===================================================================================================
ray state    action when the ray has no merge entry (or one in the PIN phase)
===========  ===================================================================================================
free         a slot on offer is claimed and the ray written resident, answer OK with {bank, slot}; otherwise a
             new entry in WAIT_SLOT, or RETRY when a RETRY condition holds or the table is full
resident     PIN of the handle in the table
spilling     a new entry in WAIT_SPILL, or RETRY when the table is full
spilled      a new entry with a claimed slot in REFILL, or in WAIT_SLOT without an offer, or RETRY as for free
lost         answer LOST, ray written free
===========  ===================================================================================================

The RETRY conditions of a slot allocation are ``cfg_spill_enable`` low, every bank's ``sweep_exhausted`` high, or ``quiesce`` high, each only while no bank counts as offering (see Allocation). A PIN answered GRANT gives OK and FULL gives RETRY. SPILLING or GONE sends the ACTIVATE through P2 again with the table entry that its PIN result read in P0, so the replay sees the grant or the free notice once it has passed P2. Replays wait for events that have priority over them, so they cannot hold those events off.

Allocation
~~~~~~~~~~

The bank inputs ``alloc_valid`` and ``alloc_slot`` are registered on entry. A bank's offer is taken at most once, and the bank is then blocked until its registered ``alloc_valid`` has been seen low. A port's bank in use is the last bank that took 16 of its READ, WRITE, DEACTIVATE or RELEASE requests in a row, which the port registers (``last_bank`` and ``last_bank_valid`` of ``rpc_port``, from a run bank and a run count). ACTIVATE, CONFIG and a request with an undefined op neither count nor break a run, and after a core reset a port has none until its first such run. The READ and DEACTIVATE of an answered ray in another bank therefore leave it unchanged.

A bank is eligible for claims when it is neither port's bank in use, as long as one such bank has a clear registered ``sweep_exhausted``, spilling is enabled and ``quiesce`` is low; otherwise every bank is eligible. Only eligible banks count as offering, so an allocation waits in a WAIT_SLOT entry for an eligible bank rather than take a slot in a bank that a port streams to, and a bank whose sweep has passed every slot twice without a victim cannot hold it forever. Among the offering banks the unit prefers one that is neither port's bank in use, and takes them round robin.

While any entry is in WAIT_SLOT, an ACTIVATE or SPILL_DONE in P2 does not claim an offer itself but leaves its entry in WAIT_SLOT, so only the scheduler's ENTRY commands claim. The scheduler sends one per offering bank, round robin over the waiting entries, so each offer goes to the next waiting entry and no entry is passed by newer ACTIVATEs.

After each claim a bank withdraws its offer for about four cycles, so a burst of ACTIVATEs can find every bank between two offers while slots are free. A bank therefore counts as offering while it is blocked after a claim or has offered in the last three cycles. Only when no bank counts as offering does an allocation meet a RETRY condition, and only then does ``bank_alloc_wait`` rise. It is a register with one bit a bank, high for each eligible bank while an entry is in WAIT_SLOT and no bank counts as offering, so a port's bank does not sweep for a claim that it cannot take. An ACTIVATE that finds no slot on offer while a bank still counts as offering waits in a WAIT_SLOT entry for a few cycles.

Spill path
~~~~~~~~~~

A spill is granted only in rotation cycle 1 (below), to a bank with ``spill_valid`` and while more than 8 lines of the pool are free. The grant enters the pipeline as SPILL_TAKEN in the same cycle, so the ray is spilling before its beats arrive. The beats reach the bank pins three and four cycles after the grant decision and are written straight from the spill bus into the low and high macro, at the line that the grant took. A bank is not granted again for 8 cycles, so that a ``spill_valid`` that still shows the granted line is not taken twice.

A complete line enters the write-address queue, which keeps the order of AW, and leaves it into a staging register that reads the line's ray. The AW register adds the base to 64 x ray and takes the cache, prot and qos fields. The line enters the W queue as it leaves the address queue, so W beats follow AW order, and its beats may be offered before its address is taken, which AXI allows. ``axi_awready`` then drives no queue pointer. The W reads use rotation cycles 1 and 2 when the W output register and its skid register are both empty.

The AW ID is the line. Write responses enter a two-entry queue whose ``axi_bready`` is a register. OKAY frees the line and sends SPILL_DONE. SLVERR or DECERR puts the line back into the address queue with its retry count raised, and the fourth failure frees the line and sends SPILL_LOST. A response with an ID that holds no spill line is dropped. This does not make a core reset during a burst safe, because a late response can find its line taken again by a new spill and complete that spill early. L2 must therefore be reset with the block, or the block reset only after ``quiesce_ack``, as the Integration chapter gives under "Reset and quiesce".

Refill path
~~~~~~~~~~~

A refill starts in P2 with a claimed slot. Its entry goes into the read-address queue, and the AR register takes the ID of the entry and the address base + 64 x ray. Read beats enter a two-entry queue with a registered ``axi_rready``. Beat 0 takes a free line of the pool and writes the low macro, and the line is kept for the entry, so beat 1 writes the high macro of the same line, each in any cycle that its macro has free. Beat 0 waits at the head of the queue while no line is free. Two entries let beat 1 wait behind beat 0, so both can use their reserved cycles of one rotation. An SLVERR or DECERR on either beat is remembered, and with the second beat the engine frees the line and reports the failed refill instead of sending it. Beats of IDs with no refill in flight are dropped.

A complete line is chosen in rotation cycle 1 among the lines whose bank has ``refill_ready`` high and no earlier line waiting for ``refill_done``. The choice is decoded in cycle 2, the two halves are read in cycles 3 and 0, and each beat is on the refill bus two cycles after its read. ``refill_done`` of a bank is held in a flag until REFILL_DONE has entered the pipeline, which also frees the bank for its next line.

Line-buffer schedule
~~~~~~~~~~~~~~~~~~~~

Each buffer macro gives one access a cycle. A free-running 2-bit rotation reserves one cycle of each macro for each stream, so spill and refill each keep up to one line every 4 cycles whatever the other does. Read-data writes also take any cycle in which their macro is free.

========  ===================  ===================
rotation  low macro (beat 0)   high macro (beat 1)
========  ===================  ===================
0         spill beat write     refill read
1         W read               spill beat write
2         read-data write      W read
3         refill read          read-data write
========  ===================  ===================

Line picks
~~~~~~~~~~

The pool is a 64-bit busy vector with a free count. Two registers hold the lowest and the highest free line, found from the busy vector of the cycle before, so no find-first lies between the busy vector and a take. Spill takes the lowest and refill the highest, and a take is allowed only in a cycle after one without a take, when both picks are current. Spill takes only while more than 8 lines are free, so the two picks are different lines whenever both are taken. A spill line is freed by its final write response, and a refill line once its high half has been read for the refill bus.

At the full line rate each macro is busy in half of its cycles. In the unit bench a refill of one half of 96 rays while the other half spilled gave 0.33 to 0.37 lines per cycle over the middle of the run, with spill at its full quarter and the bench's own request rate limiting refill.

Occupancy and the L2 bound
~~~~~~~~~~~~~~~~~~~~~~~~~~

A merge entry with a refill is held from the claim until it is freed, which with one waiter is the answer and with more is the load of the pin burst. Outside L2 it spends about 3 cycles before its AR is issued and about 17 from the last read beat to REFILL_DONE: the write of the high half into the buffer, the choice of the line in rotation cycle 1, the two reads, the refill bus, the bank's word writes and ``refill_done``. In the top testbench's workload run at read 203 and write 242 cycles (RTL of commit dab84a0, with the bench's write ID range and its limit of 32 writes outstanding lifted), the entry's own cycles, its hold less the time from AR to the last read beat, averaged 19.8 (at most 27) with 16 ACTIVATEs outstanding a port and 22.9 (at most 53) with 32. With 32 entries and about 23 own cycles, refill can carry 32 / 226 = 0.14 lines a cycle. A spill line is held from the grant to its final write response.

Quiesce and idle
~~~~~~~~~~~~~~~~

While ``quiesce`` is high every allocation without a slot is answered RETRY, and waiting entries in WAIT_SLOT drain with RETRY. Spills already chosen by a sweep are still granted, and refills already claimed complete. ``idle`` is a register, high when no merge entry is valid, the port queues, the pipeline, the pin tracking and the answer registers are empty, no spill line is held, no refill is in progress and no AXI valid is high, and ``bank_alloc_wait`` has been low for four cycles. The last condition covers a victim that a bank may still choose after the wait falls, so that ``quiesce_ack`` waits for that bank's ``sweep_busy``. No AW or AR can start once the unit is idle, because each belongs to a held spill line or a merge entry, and a failed write keeps its line held until its retry has its final response.

MBIST
~~~~~

One march engine tests the four ray-table macros as four lanes of 64 bits and 128 words. A second tests the two line-buffer macros as two lanes of 256 bits and 64 words. Both start on ``mbist_start`` and take the macros while they are busy. ``mbist_done`` is high when both have finished, and ``mbist_fail`` holds bits 3:0 for the ray-table macros by the ray bits 1:0 and bits 5:4 for the low and high line-buffer macros.

Choices left open by the interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An ACTIVATE of a free ray that must wait for a slot gets a merge entry like a refill, and its claim is also the unit's own pin, so its waiters are pinned one by one as after a refill.
* An ACTIVATE that arrives while an entry drains joins it and gets the drain's status. During a LOST drain the table already holds the ray free.
* The ray table holds the handle only for resident rays and never the refilling state.
* An ACTIVATE whose ray has an entry in the PIN phase while the table holds it free, spilling or spilled, and a waiter whose PIN is answered SPILLING or GONE, are answered RETRY. Both need a RELEASE through a handle that its holder no longer has.
* The unit's own pin passes to the last waiter, so a RELEASE from any holder that follows its answer finds the count of the holders alone. An earlier version dropped the own pin by an UNPIN after the last waiter's PIN, and the Murphi model showed a RELEASE refused in that window.
* After an RRESP error the claimed slot is dropped once every waiter has been answered ERROR.
* A bank counts as offering a slot for three cycles after its last offer and while it is blocked after a claim. "No bank offers a slot" in the RETRY rules and in ``bank_alloc_wait`` means that no bank counts as offering.
* A bank is granted a spill at most once in 8 cycles.
* W beats of a line may precede the acceptance of its AW.
* ``spill_active`` is also high from a spill grant to its write response, before the table shows the ray spilling.
* A port's bank in use is the last bank that took 16 of its requests in a row, however long ago. A port that has gone quiet keeps that bank, and a claim still waits for another bank. A port that moves to a new bank leaves its old bank in use, and the new bank eligible, for its first 15 requests there.
* A claim waits for a bank outside the ports' banks for as long as one of them has not reported its sweep exhausted; when those banks hold only pinned slots, that takes two turns of the hand, about 512 cycles, after the last slot there became a candidate.
* ``bank_sweep_busy`` and ``bank_refill_done_slot`` are not used. The engine knows the slot of the one line that each bank may hold.

Bank partition
--------------

The bank ``rpc_bank`` holds 256 slots in the four word macros ``u_word0`` to ``u_word3`` (``rpc_sram_256x128``). Macro k holds word k of every slot. Its units are listed below, and every one of them runs on ``core_clk``.

=========================  ==========================  ==============================================================
unit                       instance                    function
=========================  ==========================  ==============================================================
``rpc_bank_queue``         ``u_trv_queue``,            request queue of one port, with the head register that is
                           ``u_shd_queue``             also the bank input register
``rpc_bank_pipeline``      ``u_pipeline``              arbitration of the two heads, spill and refill words and MBIST
                                                       at each macro, macro inputs
``rpc_bank_response``      ``u_trv_response``,         checks of one port, the access register and the response
                           ``u_shd_response``          register (both in ``u_pipeline``)
``rpc_bank_slots``         ``u_slots``                 slot state in registers, four read ports, per-slot update
``rpc_bank_free_list``     ``u_free_list``             find-first of a free slot, the offer, the free count
``rpc_bank_sweep``         ``u_sweep``                 hand, victim choice, exhaustion
``rpc_bank_pins``          ``u_pins``                  pin arbiter
``rpc_bank_spill``         ``u_spill``                 victim, staging register, spill beats
``rpc_bank_refill``        ``u_refill``                refill buffer, word writes, ``refill_done``
``rpc_bank_mbist``         ``u_mbist``                 MBIST collar around one ``rpc_march_engine`` with four lanes
=========================  ==========================  ==============================================================

Every input is captured by a register at the pins and every output leaves a register. The synchronized ``core_rst_n`` is registered once more in the bank before it fans out, so the bank leaves reset one cycle after ``core_rst_n`` rises at its pin and takes requests from the second cycle after it.

Pipeline
~~~~~~~~

An uncontended READ passes three registers in the bank. Edges are counted from the cycle in which the request is at the bank's pins.

====  ===============================================  ====================================================================
edge  register                                         logic in front of it
====  ===============================================  ====================================================================
1     head register of the port's queue                a choice between the pins and the entry behind the head
2     macro, and the access register of the response   arbiter, slot check of the write enable, macro input selection
3     response register (``*_rsp_*``)                  word selection of the macro read data
====  ===============================================  ====================================================================

WRITE, DEACTIVATE, RELEASE and every other operation take the same three edges, so the responses of a port leave in request order. A request that waits in its queue adds one cycle for each cycle that it waits.

Request queue
~~~~~~~~~~~~~

Each queue holds ``QUEUE_DEPTH`` requests: the head register and ``QUEUE_DEPTH`` - 1 entries behind it. A request at the pins goes into the head register when nothing waits behind the head and the head is empty or leaves in this cycle. Otherwise it goes into the first free entry. The entries shift towards the head, so the arbiter and the macro addresses always start at the head register. The free register that the next request would go to loads the pins in every cycle, and ``req_valid`` only counts the request. The top never sends more than ``QUEUE_DEPTH`` requests without a credit, so the queue cannot overflow.

A request leaves the queue in the cycle in which it is issued, and ``req_credit`` is a register that pulses in the next cycle. A request at the pins in cycle c therefore returns its credit at the pins in cycle c + 2 when it does not wait.

Arbitration and macro access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each head asks for at most one resource a cycle. A READ or WRITE asks for macro ``req_word``. A DEACTIVATE or RELEASE asks for no macro but waits for the conditions in the table below. Any other code leaves the queue at once and is answered ERROR.

===============================================================  ==========================================================
case                                                             outcome
===============================================================  ==========================================================
both heads on one macro                                          one goes, the other waits a cycle, the ports in turn
a spill or refill word of the macro has waited 8 cycles          the word takes the macro and the port access waits a cycle
DEACTIVATE or RELEASE of a slot under a pin request              the port operation waits until the pin's change is in
DEACTIVATE and RELEASE of one slot from both heads               the DEACTIVATE goes first
two DEACTIVATEs or two RELEASEs of one slot                      one goes, the other waits a cycle, the ports in turn
MBIST run                                                        READ and WRITE wait in their queue
===============================================================  ==========================================================

A slot is under a pin request in the cycle in which the request is checked and in the cycle after, at the end of which its change reaches the slot.

The turn is one register that changes after every contest that one port won, so neither port waits for more than one cycle at a time. A READ or WRITE is not held behind a pin: a READ in the cycle after a PIN of a slot with a count of zero is answered ERROR, which is the order READ, PIN.

The macros take their inputs, in this order of priority, from the MBIST engine while it runs, from a port head, or from a refill or spill word. A spill read or refill write uses a macro that neither head uses in that cycle. Each of the four spill words and four refill words counts the cycles it has waited, and at 8 it reserves its macro for the next cycle. Where a refill word and a spill word of the same macro are both due, the refill word goes first and the spill word in the cycle after. A macro is enabled only in a cycle in which it is read or written.

The access register holds the status, the word, the slot and the ray of each issued request during the macro cycle. The response register captures the read data from the macro selected by the word in the next cycle, or zero when the request is not a READ that succeeded. ``rsp_ray`` is zero unless ``rsp_freed`` is set.

Slot state
~~~~~~~~~~

Each slot has the registers below. Valid, busy, reference bit and count are reset. The ray has no reset, because it is only read while the slot is valid.

==========  ====  ===============================================================  ===================================
field       bits  set by                                                           cleared or changed by
==========  ====  ===============================================================  ===================================
valid       1     claim                                                            RELEASE, DROP, end of spill
busy        1     claim with ``alloc_refill``, victim choice                       ``refill_done``, DROP, end of spill
reference   1     claim, READ or WRITE that succeeds                               the hand passing a candidate
count       3     claim (1), PIN (+1)                                              DEACTIVATE, UNPIN (-1)
ray         11    claim                                                            none
==========  ====  ===============================================================  ===================================

Four read ports select a slot with a 256-to-1 multiplexer: one for each port head (usable, count exactly 1, ray), one for the pin arbiter (valid, busy, count, ray) and one for the hand (candidate, reference bit, ray). Usable means valid, not busy and a count above zero, and a candidate is valid, not busy and at a count of zero.

Changes do not pass through the read ports. Each slot decodes the slot of each head and the hand, and checks a port operation or a sweep step against its own state, so a change reaches the slot registers in the cycle of the operation without a long path through a multiplexer. The read ports serve only the responses, the macro write enable, the free count and the victim's ray. Both sides apply the same checks to the same registers, so the response always matches the change. The pin arbiter is the exception, described below. The units keep changes to one field of one slot apart: a claim meets only free slots, a port operation that changes the count waits behind a pin of its slot and behind the other port, and the hand waits at a slot that a pin is working on.

Free list and offer
~~~~~~~~~~~~~~~~~~~

The free map is the inverse of the valid bits. A find-first over the 256 bits gives the lowest free slot in one cycle, and the offer register loads it whenever no offer is up. The offer is held until it is claimed, even when a lower slot becomes free meanwhile. A claim at the pins in cycle c is registered in cycle c + 1 and takes the offered slot at the end of that cycle. ``alloc_valid`` is low in cycle c + 2, and the next offer is up in cycle c + 3 when a slot is free. A claim without an offer is ignored. ``alloc_valid`` and ``alloc_slot`` are copies of the offer register that drive the pins alone.

The free count is a register that is raised by RELEASE, DROP and the end of a spill, and lowered by a claim. The sweep compares it with the low-water mark.

Pin arbiter
~~~~~~~~~~~

A pin request at the pins in cycle c is registered, checked in cycle c + 1 and answered from a register in cycle c + 2. The check reads the slot through its read port. Its change is registered and reaches the slot at the end of cycle c + 2, so that the read port and the 256 slots are not one path. A second request to the same slot in cycle c + 2 takes the pending change in place of the slot's registers. The ports and the sweep hand wait for a slot in both cycles, as listed above.

==========  ===============================================================  ================================
request     granted when the slot                                            otherwise
==========  ===============================================================  ================================
PIN         is valid, holds the ray, is not busy and has a count below 7     SPILLING when it holds the ray
                                                                             and is busy, FULL at a count of
                                                                             7, else GONE
UNPIN       is valid, holds the ray and has a count above zero               GONE
DROP        is valid, holds the ray, is busy and is not the spill victim     GONE
code 3      never                                                            GONE
==========  ===============================================================  ================================

A granted PIN raises the count, UNPIN lowers it (busy or not), and DROP makes the slot free. SPILLING is also the answer for a slot that holds the ray and waits for its refill.

Sweep
~~~~~

The sweep runs while spilling is enabled, no victim is held, MBIST does not run, and either ``alloc_wait`` is high or the free count is below the low-water mark with ``cfg_quiesce`` low. The comparison with the low-water mark is registered, so the sweep starts or stops up to two cycles after the free count crosses the mark. ``cfg_quiesce``, ``alloc_wait`` and ``cfg_spill_enable`` act one cycle after they reach the pins, so a victim can still be chosen in the cycle in which ``cfg_quiesce`` rises at the pins, and ``sweep_busy`` shows it in the cycle after.

In each cycle the sweep runs and no pin works on the slot under it, the hand moves on by one slot. A candidate with its reference bit set has the bit cleared, and a candidate with the bit clear becomes the victim. It is busy from the next cycle on, and the hand stops until the spill ends.

A 10-bit counter counts the hand's steps since the last victim and stops at 512. ``sweep_exhausted`` is its top bit, so it rises after two turns of the hand without a victim. The counter is cleared by a victim and by every change that can make a slot a candidate again: a DEACTIVATE or UNPIN to a count of zero, and the end of a refill. ``sweep_exhausted`` keeps its value while the sweep is stopped.

Spill path
~~~~~~~~~~

The victim register holds the slot and ray, and ``spill_ray`` is this register. Its four words are read as described under arbitration, and each lands in its quarter of the 512-bit staging register in the cycle after its read. When the fourth word has landed, ``spill_valid`` rises. A grant on ``spill_ready`` in cycle g is registered, ``spill_valid`` falls in cycle g + 2, and the beats follow.

=========  ==============================================  ======================================
cycle      ``spill_beat``, ``spill_last``                  ``spill_data``
=========  ==============================================  ======================================
g + 2      1, 0                                            words 1 and 0 (word 0 in bits 127:0)
g + 3      1, 1                                            words 3 and 2
g + 4      0, 0                                            not defined
=========  ==============================================  ======================================

``spill_data`` is the low half of the staging register itself. At the end of beat 0 the high half moves down into it. The slot becomes free at the end of beat 1, so from cycle g + 4 it is free and ``sweep_busy`` is low. A grant while ``spill_valid`` is low is ignored.

Refill path
~~~~~~~~~~~

The refill input register loads ``refill_slot``, ``refill_data`` and ``refill_last`` only on this bank's ``refill_valid``. Beat 0 is copied into a 256-bit buffer in the cycle after it is registered. Beat 1 stays in the input register, which holds it until ``refill_done`` because the spill engine sends nothing more to the bank before then. Words 0 and 1 can be written from the second cycle after beat 0 at the pins, and words 2 and 3 from the second cycle after beat 1.

``refill_done`` pulses in the cycle after the last of the four words is written, with ``refill_done_slot``, and the slot's busy bit clears at the same edge. ``refill_ready`` is low from the second cycle after beat 0 at the pins until the cycle of the ``refill_done`` pulse, during reset and during an MBIST run. With beats in consecutive cycles a and a + 1 and the macros free, ``refill_done`` pulses in cycle a + 4.

MBIST collar
~~~~~~~~~~~~

``mbist_start`` is registered and starts the engine, which makes its first access one cycle later. A registered flag in the collar marks the run from that access until after the last compare. While it is high the engine drives all four macros with one address, one write enable and one data word, and each macro's read data returns to its own lane. Port accesses and spill and refill words wait, ``refill_ready`` is low and the sweep stops. ``mbist_done`` and ``mbist_fail`` are the engine's registers and are held until the next start or a core reset. A run takes 2,563 cycles from ``mbist_start`` to ``mbist_done`` at the pins. It leaves every macro's contents undefined.

Reset and registers without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Control registers have a synchronous reset from the bank's reset register. The following registers have none, because nothing reads them before they are written: the fields of the queue entries and heads, the pin request and its pending change apart from their valid bits, the access register fields, the staging register, the refill buffer and input register, and the slot rays. The response data register loads in every cycle and holds zero from the second reset cycle on.

Size
~~~~

The flop count at ``QUEUE_DEPTH`` 8 is 8,237.

==================================================  ==============================  ======
unit                                                bits                            flops
==================================================  ==============================  ======
slot state                                          256 x 17                        4,352
request queues                                      2 x (8 x 141 + 5)               2,266
spill victim, staging register and spill control                                    568
refill input register, buffer and control                                           565
access and response registers                       2 x (25 + 151)                  352
offer, claim, free count                                                            40
pin arbiter                                                                         39
sweep                                                                               30
MBIST collar and engine                                                             23
arbiter turn and reset register                                                     2
==================================================  ==============================  ======

Synthesis at the slow corner gives 45,500 cells with 6,140 um2 of standard cells before the scan flops, and 5,504 um2 of macros. The scan flops add about 600 um2. Synthesis meets 909 ps by its own layout estimate with 3 ps to spare (estimate, on the typical-only macro timing). The longest paths inside the bank run from a head register through a slot read port to a macro's write enable or to the access register, and from the hand through the ray read port to the victim register.

Design choices
~~~~~~~~~~~~~~

The interface leaves the points below to the bank. Each is described in full above.

* A pin's change reaches the slot one cycle after its answer is decided, and port DEACTIVATE and RELEASE of that slot wait for it. READ and WRITE do not wait.
* UNPIN and DROP are answered GRANT or GONE. UNPIN is allowed on a busy slot, and DROP is refused for the spill victim.
* PIN of a slot that holds the ray and waits for its refill is answered SPILLING.
* Operation codes other than READ, WRITE, DEACTIVATE and RELEASE are answered ERROR in order.
* The offer is the lowest free slot when it is made and is held until claimed.
* ``rsp_data`` is zero except for a READ answered OK, and ``rsp_ray`` is zero unless ``rsp_freed`` is set.
* The bank leaves reset one cycle after ``core_rst_n`` rises at its pin.
* A victim can be chosen in the cycle in which ``cfg_quiesce`` rises at the pins, so ``sweep_busy`` must be judged from the cycle after that.
* Each spill and refill word has its own count of waited cycles, and a refill word goes ahead of a spill word of the same macro.
* ``sweep_exhausted`` counts 512 steps of the hand and is cleared by a victim, a count falling to zero or the end of a refill.
