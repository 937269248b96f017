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

An entry is reused only after the head and the free pointer have both passed it. Without stalls an entry is reserved at edge 1 and passed at edge 5, so it is held for five cycles. Eight entries sustain one request per cycle and hide three cycles of stall at the banks or at ``rsp_ready``.

Free notices
~~~~~~~~~~~~

The free pointer walks the filled entries in order, independent of ``rsp_ready``. An entry whose bank answer had ``rsp_freed`` set is presented on ``free_valid`` with ``free_ray`` until ``free_ready`` is high. Other entries are passed at one per cycle. The control unit sees the frees of one port in request order. A RELEASE can be answered to the requester before its free notice reaches the control unit.

ACTIVATE responses
~~~~~~~~~~~~~~~~~~

A count of owed answers is raised when an ACTIVATE is handed to the control unit and lowered when its answer moves to the output register. An ACTIVATE is handed over only while the count is below ``ACTIVATE_ENTRIES`` (16), so the control unit's answers are taken without a ready. The queue keeps the answers in the order the control unit gives them. The response carries ``rsp_op`` = ACTIVATE, the status and handle from the control unit and the ray in ``rsp_data[10:0]``.

Output register
~~~~~~~~~~~~~~~

The output register loads when it is empty or its response is taken, and ``rsp_ready`` only enables it: the next response is chosen from registers. With an in-order answer and an ACTIVATE answer both waiting, the source that was not served last goes first, so each waits for at most one response of the other. The output register is reset to zero.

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

``quiesce_ack`` is a register, set when the synchronized ``quiesce_req`` is high, both front ends and the control unit are idle and no bank has ``sweep_busy`` high. It falls one cycle after the synchronized request falls. The synchronized request also drives ``cfg_quiesce`` of every bank.

``rpc_mbist_ctrl`` starts the banks and the control unit with one pulse and collects their done and fail flags. A register in the top remembers that a run started, and it keeps both ports closed until the next core reset, because a run destroys the contents of every macro. The ports close one cycle after ``mbist_active`` rises, so a request accepted in that cycle meets macros under test. Traffic must therefore stop before an MBIST run is started.

The top's own scan outputs (``scan_out[TOP_SCAN_CHAINS-1:0]``) are tied low in the RTL and driven by the stitched chains after layout. The bits of bank k are connected to that bank's ``scan_out``, which the bank ties low in the same way.

Activation unit and spill engine
--------------------------------

The control unit ``rpc_control`` (``u_control``) holds the activation unit ``rpc_activation`` and the spill and refill engine ``rpc_spill_engine``. The activation unit owns the ray table (``rpc_ray_table``, four ``rpc_regfile_128x64``), the 32-entry refill-merge table and a three-stage command pipeline. The engine owns the line buffer (``rpc_line_buffer``, two ``rpc_sram_64x256``), 32 spill lines, the AXI4 master and the refill bus. Every bank input, every answer to the ports and every AXI output comes from a register, except the AXI fields that are constant (``axlen``, ``axsize``, ``axburst``, ``axlock``, ``axregion`` and ``wstrb``). Two ``rpc_march_engine`` instances test the macros.

Every change of a ray's state passes the command pipeline, one command a cycle, so the ray table and the merge table are only written in its last stage. The engine never writes either table. It offers its events to the pipeline and waits until they are taken.

Command pipeline
~~~~~~~~~~~~~~~~

An arbiter loads one command a cycle into stage P0. Its sources are listed below in the order of priority. Spill grants, refill completions, write results and merge-entry work come first because they are what waiting ACTIVATEs and replays wait for. Pin results and port requests then take turns, and the four port queues (ACTIVATE and free notice of each port) are served round robin, so neither port and no free notice can be starved.

=================  ================================================  =========================================
command            source                                            effect in P2
=================  ================================================  =========================================
SPILL_TAKEN        spill grant, in the cycle of the grant            ray spilling
REFILL_DONE        ``refill_done`` of a bank                         ray resident, entry to PIN, first pin
SPILL_DONE         OKAY write response                               ray spilled, waiting entry starts refill
SPILL_LOST         fourth failed write response                      ray lost, or free and entry to DRAIN
ENTRY              merge-entry scheduler                             claim, next pin, or one answer of a drain
PIN_RESULT         pin answer of a bank                              answer, next pin, or replay of the ACTIVATE
ACTIVATE, FREE     port queues (two entries each, ready registered)  by ray state, below
=================  ================================================  =========================================

=====  =================================================================================================
stage  work
=====  =================================================================================================
P0     command register, ray-table read address
P1     ray-table entry from the macro, bypass of the two newest table writes, 32 ray compares, entry decode
P2     bypass of the previous command, decision, and every effect as a register: table write, merge entry,
       claim, pin request, refill start, answer
=====  =================================================================================================

An answer leaves P2 into an answer register and then into the port's output register, so it reaches the port one cycle after a claim made in the same P2 has reached the bank's input register. Without contention ``act_rsp_valid`` rises 6 cycles after the ``act_valid`` handshake for a free ray with a slot on offer and 11 cycles after it for a resident ray.

The activation unit issues at most one pin request a cycle, and every PIN is answered two cycles later at the bank's pins. Its tracking registers carry the port, ray, handle and merge entry of each PIN to the answer, which is pushed into an 8-entry pin-result queue. A command that may issue a PIN (ACTIVATE, REFILL_DONE, ENTRY) takes one of 8 credits as it enters P0 and returns it in P2 if it issues no PIN. A PIN result keeps its credit, because it may issue the next PIN. The queue can therefore never overflow, and the credits limit the pins in flight to 8. UNPIN and DROP take no credit, and their answers are ignored.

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
PIN         the unit holds its own pin, one PIN per waiter       UNPIN of its own pin after the last waiter
DRAIN       each waiter is answered the entry's status           release after the last, with DROP for ERROR
==========  ===================================================  ===============================================

An ACTIVATE that finds an entry in any phase but PIN joins it, or is answered RETRY when the entry has 6 waiters. In the PIN phase the table already holds the ray resident, so the ACTIVATE pins the slot directly. A scheduler picks, round robin, an entry that is not busy and is in PIN or DRAIN, or in WAIT_SLOT while a bank offers a slot or a RETRY condition holds, and sends one ENTRY command for it. The first PIN after a refill is issued by REFILL_DONE itself, and each PIN result of a waiter answers that waiter and issues the next PIN, or the UNPIN of the unit's own pin when no waiter is left. The own pin therefore holds the slot until every waiter's PIN has reached the bank.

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

The bank inputs ``alloc_valid`` and ``alloc_slot`` are registered on entry. A bank's offer is taken at most once, and the bank is then blocked until its registered ``alloc_valid`` has been seen low. When several banks offer, the unit prefers a bank other than those of the last OK answer on each port, since the requesters address those banks next, and takes the preferred banks round robin.

After each claim a bank withdraws its offer for about four cycles, so a burst of ACTIVATEs can find every bank between two offers while slots are free. A bank therefore counts as offering while it is blocked after a claim or has offered in the last three cycles. Only when no bank counts as offering does an allocation meet a RETRY condition, and only then does ``bank_alloc_wait`` rise. It is a register, high while an entry is in WAIT_SLOT and no bank counts as offering. An ACTIVATE that finds no slot on offer while a bank still counts as offering waits in a WAIT_SLOT entry for a few cycles.

Spill path
~~~~~~~~~~

A spill is granted only in rotation cycle 1 (below), to a bank with ``spill_valid`` and while one of the 32 spill lines is free. The grant enters the pipeline as SPILL_TAKEN in the same cycle, so the ray is spilling before its beats arrive. The beats reach the bank pins three and four cycles after the grant decision and are written straight from the spill bus into the low and high macro, at the line buffer entry 32 + line. A bank is not granted again for 8 cycles, so that a ``spill_valid`` that still shows the granted line is not taken twice.

A complete line enters the write-address queue, which keeps the order of AW, and leaves it into a staging register that reads the line's ray. The AW register adds the base to 64 x ray and takes the cache, prot and qos fields. The line enters the W queue as it leaves the address queue, so W beats follow AW order, and its beats may be offered before its address is taken, which AXI allows. ``axi_awready`` then drives no queue pointer. The W reads use rotation cycles 1 and 2 when the W output register and its skid register are both empty.

Write responses enter a two-entry queue whose ``axi_bready`` is a register. OKAY frees the line and sends SPILL_DONE. SLVERR or DECERR puts the line back into the address queue with its retry count raised, and the fourth failure frees the line and sends SPILL_LOST. A response with an ID that holds no line is dropped, so responses to a burst that was cut by a core reset do no harm.

Refill path
~~~~~~~~~~~

A refill starts in P2 with a claimed slot. Its entry goes into the read-address queue, and the AR register takes the ID of the entry and the address base + 64 x ray. Read beats enter a two-entry queue with a registered ``axi_rready`` and are written to line buffer entry ID, beat 0 to the low macro and beat 1 to the high macro, in any cycle that the macro has free. Two entries let beat 1 wait behind beat 0, so both can use their reserved cycles of one rotation. An SLVERR or DECERR on either beat is remembered, and after the second beat the engine reports the failed refill instead of sending the line. Beats of IDs with no refill in flight are dropped.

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

Spill lines 32 to 63 and refill lines 0 to 31 never share an entry. At the full line rate each macro is busy in half of its cycles. In the unit bench a refill of one half of 96 rays while the other half spilled gave 0.33 to 0.37 lines per cycle over the middle of the run, with spill at its full quarter and the bench's own request rate limiting refill.

Occupancy and the L2 bound
~~~~~~~~~~~~~~~~~~~~~~~~~~

A merge entry with a refill is held from the claim to the UNPIN of its own pin. Outside L2 it spends about 3 cycles before its AR is issued and, with one waiter and no contention, about 26 cycles from the first read beat to its release, of which the bank's word writes and ``refill_done`` take part. Each further waiter adds about 6 cycles. At the full line rate in the unit bench the entry's own cycles averaged 53, at most 116. With 32 entries, refill keeps half the line rate (one line every 8 cycles) while L2 answers within 256 cycles less these own cycles, so about 200 cycles at the full line rate. A spill line is held from the grant to the write response taken from its queue and spends on average 14 cycles of its own.

Quiesce and idle
~~~~~~~~~~~~~~~~

While ``quiesce`` is high every allocation without a slot is answered RETRY, and waiting entries in WAIT_SLOT drain with RETRY. Spills already chosen by a sweep are still granted, and refills already claimed complete. ``idle`` is a register, high when no merge entry is valid, the port queues, the pipeline, the pin tracking and the answer registers are empty, no spill line is held, no refill is in progress and no AXI valid is high, and ``bank_alloc_wait`` has been low for four cycles. The last condition covers a victim that a bank may still choose after the wait falls, so that ``quiesce_ack`` waits for that bank's ``sweep_busy``. No AW or AR can start once the unit is idle, because each belongs to a held spill line or a merge entry.

MBIST
~~~~~

One march engine tests the four ray-table macros as four lanes of 64 bits and 128 words. A second tests the two line-buffer macros as two lanes of 256 bits and 64 words. Both start on ``mbist_start`` and take the macros while they are busy. ``mbist_done`` is high when both have finished, and ``mbist_fail`` holds bits 3:0 for the ray-table macros by the ray bits 1:0 and bits 5:4 for the low and high line-buffer macros.

Choices left open by the interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An ACTIVATE of a free ray that must wait for a slot gets a merge entry like a refill, and its claim is also the unit's own pin, so its waiters are pinned one by one as after a refill.
* An ACTIVATE that arrives while an entry drains joins it and gets the drain's status. During a LOST drain the table already holds the ray free.
* The ray table holds the handle only for resident rays and never the refilling state.
* An ACTIVATE whose ray has an entry in the PIN phase while the table holds it free, spilling or spilled, and a waiter whose PIN is answered SPILLING or GONE, are answered RETRY. Both need a RELEASE through a handle that its holder no longer has.
* The unit's own pin is dropped after the last waiter's PIN. A RELEASE that reaches the bank before that UNPIN counts the own pin as a holder and is refused.
* After an RRESP error the claimed slot is dropped once every waiter has been answered ERROR.
* A bank counts as offering a slot for three cycles after its last offer and while it is blocked after a claim. "No bank offers a slot" in the RETRY rules and in ``bank_alloc_wait`` means that no bank counts as offering.
* A bank is granted a spill at most once in 8 cycles.
* W beats of a line may precede the acceptance of its AW.
* ``spill_active`` is also high from a spill grant to its write response, before the table shows the ray spilling.
* The preferred bank for a claim is judged from the last OK answer on each port, because the unit does not see the ports' bank requests.
* ``bank_sweep_busy`` and ``bank_refill_done_slot`` are not used. The engine knows the slot of the one line that each bank may hold.
