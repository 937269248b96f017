Specification
=============

Genista-RPC holds the payload and hit record of every ray that one GPU ray-tracing core has in flight. It has 1,024 resident slots of 64 bytes in four banks and keeps up to 2,048 rays in flight by spilling parked rays to L2 over AXI4 and refilling them when they are activated again. The traversal unit and the shader reach it through two request ports, and L2 through one AXI4 master. The design is built in ASAP7 for 1.1 GHz (``core_clk`` period 909 ps) at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports, every result and every order rule is defined in the Interface chapter, which is the contract for verification. This chapter gives the function behind it, the performance that follows from the pipeline, and the physical plan. Figures marked as estimates rest on counts made before synthesis or on the typical-only SRAM views, and are replaced by measured figures as runs produce them.

Levels
------

The design has two levels. The bank partition is hardened once and placed four times in the top.

============  ===============  ===========================================  ===================================
level         module           instances                                    contents (estimate)
============  ===============  ===========================================  ===================================
partition     ``rpc_bank``     ``u_bank0`` (NW), ``u_bank1`` (NE),          24,000 cells, four
                               ``u_bank2`` (SW), ``u_bank3`` (SE)           ``fakeram_256x128``
top           ``genista_rpc``  one                                          16,000 cells of its own, four
                                                                            ``fakeregfile_128x64`` and two
                                                                            ``fakeram7_64x256``
============  ===============  ===========================================  ===================================

The top's other instances are ``u_trv_port`` and ``u_shd_port`` (port front ends), ``u_config`` (configuration decoder), ``u_control`` (activation unit and spill and refill engine), ``u_tap``, ``u_mbist``, ``u_reset_sync`` and ``u_quiesce_sync``. Sizes and codes are defined once in the package ``rpc_pkg``.

Cells by unit
~~~~~~~~~~~~~

The first synthesis gave 41,494 cells for the bank and 45,986 for the top's own logic, against the estimates of 24,000 and 16,000. The tables below split the counts by unit. They come from a synthesis with every module kept and logic optimised across the module borders (``make -f flow/flow.mk LEVEL=rpc_bank units``, and ``LEVEL=genista_rpc``), whose totals equal those of the flat synthesis that the layout reads. The bank's table is from commit 8a8b476 with the RTL of d00ce94, which the bank still has. The top's table is from the RTL of commit 2468480, which holds the line-rate change (a single pool of buffer lines, 32 owed ACTIVATE answers a port, the pin burst for the waiters). Cells that the optimisation moved out of a unit are counted at the level itself. Cell counts exclude the macros and the banks, and flops are the register cells (``DFFHQNx1``, and ``DFFASRHQNx1`` in the top's TAP and reset synchronizer).

The plan estimated the bank's flops by unit at ``QUEUE_DEPTH`` 8 (table under Floorplan) and its other cells only in total. The design is built at ``QUEUE_DEPTH`` 4.

==================================================  =================================  ==============  ======  =======
unit                                                instances                          flops (plan)    flops   cells
==================================================  =================================  ==============  ======  =======
slot state                                          ``u_slots``                        4,096           4,352   16,273
free list (the free map is the slots' valid bits)   ``u_free_list``                    256             40      600
request queues                                      ``u_trv_queue``, ``u_shd_queue``   2,256           1,136   3,938
macro wrappers                                      ``u_word0`` to ``u_word3``         552             0       1,322
spill path                                          ``u_spill``                        782             568     3,514
refill path                                         ``u_refill``                       522             565     1,196
read pipeline and response registers                ``u_pipeline``                     302             353     3,747
sweep, pins and MBIST collar                        ``u_sweep``, ``u_pins``,           about 150       92      3,056
                                                    ``u_mbist``
arbitration and multiplexers at the bank level      ``rpc_bank``                                       1       7,848
total                                                                                  about 8,900     7,107   41,494
plan's estimate of all cells                                                                                   24,000
==================================================  =================================  ==============  ======  =======

The flops came out below the plan, mostly because the queues are half as deep and the macro wrappers hold no registers. The other cells came out at 34,387 against 16,300, about 4.8 for each flop instead of 2.1. Most of them lie in the slot state (11,921 beside its 4,352 flops), which several units read and write by slot number, and in the multiplexers at the bank level (7,848).

The plan estimated the top's cells in total only.

==================================================  ======================================  ======  =======  ===============
unit                                                instances                               flops   cells    cells (d00ce94)
==================================================  ======================================  ======  =======  ===============
port front ends with response buffers and the       ``u_trv_port``, ``u_shd_port``          5,268   23,319   19,946
response crossbar
activation unit with the ray table's wrappers       ``u_control.u_activation``              2,084   10,161   9,525
spill and refill engine, AXI master and line        ``u_control.u_engine``                  4,058   18,756   13,287
buffer wrappers
MBIST engines of the ray table and line buffer,     ``u_control``                           39      1,255    1,095
and the control glue
configuration decoder                               ``u_config``                            56      132      132
TAP                                                 ``u_tap``                               98      267      253
MBIST controller                                    ``u_mbist``                             39      94       96
reset and quiesce synchronizers                     ``u_reset_sync``, ``u_quiesce_sync``    4       8        8
request crossbar and glue at the top level          ``genista_rpc``                         6       1,676    1,644
total                                                                                       11,652  55,668   45,986
plan's estimate                                                                                     16,000
==================================================  ======================================  ======  =======  ===============

The units synthesis counts 55,678 cells at the top, as does the flat synthesis. That count includes ten macro instances (four banks, two ``fakeram7_64x256`` and four ``fakeregfile_128x64``), which the rows leave out, so the rows add up to 55,668.

The port front ends take 42% of the top. Each holds an 8-entry response buffer of 128-bit words with its order queue (6,795 and 6,949 cells, 1,426 flops each) and the queue of 32 owed ACTIVATE answers (2,380 and 2,377 cells, 755 flops each), all in registers, and the merge of the two answer streams at the output. The spill and refill engine holds the state of the 64 pooled buffer lines, the retry count of each spill, and the AXI request and data registers beside its 256-bit data paths. Against the RTL of d00ce94 the synthesized count grew from 45,986 to 55,678 cells and the flops from 9,744 to 11,652. Most of the growth is in the engine (5,469 cells and 1,187 flops) and in the ports (3,373 cells and 744 flops), whose queues of owed ACTIVATE answers went from 16 to 32 entries.

The top's cell setting in the specification's limits is 48,000, set from the first synthesis of 45,986. The line-rate RTL synthesizes to 55,678 cells, which is 1.16 times the setting and below the size check's ceiling of 1.5 times the setting (72,000). The RTL of release 1.3, with the outstanding limits, synthesizes to 55,478 cells (run ``release-1.3-4``).

Function
--------

Slots, words and handles
~~~~~~~~~~~~~~~~~~~~~~~~

A slot holds four 128-bit words. Words 0 to 2 are the 384-bit payload and word 3 is the hit record (FP32 t, two UNORM16 barycentrics, and 32-bit primitive and instance indices). The cache stores and returns words without looking at them, so the layout within a word is a convention between the requesters.

Each bank holds 256 slots in four ``fakeram_256x128`` macros, and macro k holds word k of every slot. An access to one word uses one macro and leaves the other three free in that cycle, which is where spill reads and refill writes find their macro cycles.

A handle is 10 bits. Bits 9 and 8 select the bank and bits 7 to 0 the slot. A handle is usable while its slot holds a ray, is not busy with a spill or refill, and is pinned.

Rays and their states
~~~~~~~~~~~~~~~~~~~~~

A ray identifier is 11 bits, so up to 2,048 rays can be in flight. The requesters choose the identifiers. The activation unit keeps one entry per ray in the ray table (2,048 entries of 16 bits in four ``fakeregfile_128x64`` register files), holding the ray's state and, while it is resident, its handle.

==========  ========================================================  ================  ===============
state       meaning                                                   slot              line in L2
==========  ========================================================  ================  ===============
free        not in flight, or finished by RELEASE                     none              none
resident    held in a slot (active with a pin count above zero,       valid             none
            parked at zero)
spilling    the sweep chose its slot, and the line is on its way to   busy, then free   being written
            L2
spilled     the line is in L2                                         none              valid
refilling   a slot is claimed and the line is on its way back         busy              valid
lost        every write of its spill failed                           none              undefined
==========  ========================================================  ================  ===============

A ray moves from free to resident on its first ACTIVATE, from parked to spilling when the spill engine takes its line, from spilling to spilled on an OKAY write response, from spilled to refilling on the next ACTIVATE, and from refilling to resident when every word is back in the slot. RELEASE returns a resident ray to free. A failed spill makes the ray lost, and the ray becomes free again once an ACTIVATE has been answered LOST.

Operations
~~~~~~~~~~

The requesters use six operations. Their conditions, results and order rules are those of the Interface chapter.

==============  ==================================================================================
operation       function
==============  ==================================================================================
READ            returns one word of a pinned slot
WRITE           writes one word of a pinned slot
ACTIVATE        makes a ray resident, pins its slot and returns its handle
DEACTIVATE      removes one pin, after which the slot can be spilled once no pin is left
RELEASE         ends a ray held by a single pin and frees its slot and ray table entry
CONFIG          writes and reads the configuration (shader port only)
==============  ==================================================================================

READ, WRITE, DEACTIVATE and RELEASE go to the bank through the port's request queue for that bank, in port order, so a WRITE of the hit record always lands before a DEACTIVATE or RELEASE that follows it on the same port. The bank answers them in order and reports a freed slot with its ray in the response, from which the port tells the activation unit to free the ray. ACTIVATE goes to the activation unit and is answered when the ray is resident and pinned, through a queue of its own that is merged with the in-order responses at the port output. The response carries the operation code, so a requester can tell an ACTIVATE response from a READ response of the same handle.

Pins
~~~~

Each slot has a pin count of 0 to 7. ACTIVATE raises it and DEACTIVATE lowers it, and the sweep takes a slot only at zero. Two ACTIVATEs of one ray, from either port, therefore hold the slot until both have deactivated it. An ACTIVATE that would be the eighth holder is answered RETRY, because the count cannot hold it.

The activation unit pins a resident ray by a pin request to the bank, carrying the slot and the ray that it expects there. The bank answers exactly two cycles later with one of four codes.

=========  =====================================================  ====================================
code       condition in the bank                                  action of the activation unit
=========  =====================================================  ====================================
GRANT      the slot holds the ray, is valid and idle, count < 7   answers OK with the slot's handle
FULL       the slot holds the ray with a count of 7               answers RETRY
SPILLING   the slot holds the ray and is busy with its spill      replays the ACTIVATE from the ray table
GONE       the slot is free or holds another ray                  replays the ACTIVATE from the ray table
=========  =====================================================  ====================================

A pin and the sweep never both win a slot. When a pin, a DEACTIVATE and a RELEASE meet on one slot in one cycle they take effect in that order, so a RELEASE that meets a pin is refused because the count is then above one. A replay reads the ray table again, so it sees the spill's or the free notice's update once that has arrived, and then waits for the write response or allocates a new slot.

Allocation
~~~~~~~~~~

Each bank keeps a 256-bit free map and offers one free slot at a time to the activation unit. An ACTIVATE that needs a slot claims an offered slot in a bank that neither port is using, so that a refill does not compete with port traffic for the same macros, and waits for such a bank to offer while one of them can still free a slot. A port uses the bank that took its last 16 requests in a row. A slot in a port's bank is taken only once every other bank reports its sweep exhausted, or while spilling is disabled or ``quiesce_req`` is high. While ACTIVATEs wait for a slot, they take the offered slots in turn, and a later ACTIVATE waits behind them. The claimed slot becomes valid with a count of one and its reference bit set. For a free ray the count is the requester's pin. For a refill it is the activation unit's own pin, and the slot stays busy until the refill is complete.

While an allocation waits and no bank that it may use offers a slot, the activation unit tells those banks, and each sweep then runs whatever its free count. The waiting ACTIVATE is answered RETRY when spilling is disabled, when ``quiesce_req`` is high, or when every bank reports that its sweep has passed every slot twice without finding a victim, because in each of these cases a slot may never come. This keeps the waiting ACTIVATEs from blocking the DEACTIVATE that would free a slot.

Sweep
~~~~~

Each bank has a clock sweep that approximates least-recent use. An 8-bit hand advances one slot a cycle while the sweep runs. It clears the reference bit of each valid slot with a count of zero that it passes, and chooses the first valid, idle slot with a count of zero and a clear reference bit as the victim. READ, WRITE and claims set the reference bit, so a parked slot that is still in use survives one pass of the hand.

The sweep runs while the bank's free count is below the configured low-water mark or an allocation waits, and only while spilling is enabled. While ``quiesce_req`` is high it runs only for a waiting allocation, so that no new spill starts once the ports are closed. A bank reports its sweep as busy while it has chosen a victim or holds its line, and as exhausted once the hand has passed every slot twice without a victim. The exhausted flag clears when a slot becomes a candidate again.

Spill and refill
~~~~~~~~~~~~~~~~

The victim becomes busy at once. The bank reads its four words into a staging register, using macro cycles that the ports leave free, and offers the line to the spill engine. On a grant it sends the line as two 256-bit beats with the ray identifier, and the slot becomes free after the second beat.

The engine keeps a buffer of 64 lines in two ``fakeram7_64x256`` macros, the low half of each line in one and the high half in the other. The lines form one pool that spill and refill share. A spill takes a free line when it is granted, and only while more than 8 lines are free, so 8 lines are always left for refill data that L2 has started to return. A spill line is written to L2 at address base + 64 x ray as an INCR burst of two beats, with the line's index as its write ID (0 to 63). The line stays in the buffer until the final write response. An SLVERR or DECERR response makes the engine write the line again from the buffer, and after the first attempt and three retries have failed the ray is lost. A write ID is therefore never reused while a write with that ID is outstanding. The ray table marks the ray spilling when its line is taken and spilled on the OKAY response. The bank frees the victim's slot after the second spill beat, whatever the write's outcome.

A refill reads the same address with the refill-merge entry as its read ID (0 to 31). Read and write IDs are separate spaces, so a read ID may equal the ID of an outstanding write. The read is issued as soon as the slot is claimed, but only after the OKAY write response of the ray's own spill, so L2 never returns an older line. The refill takes a free line of the pool when its first read beat arrives, and frees it once both halves have been read out to the bank. A refill whose read returns SLVERR or DECERR on either beat also takes the line with its first beat, and frees it when the second beat arrives instead of sending it to the bank. The two beats are sent to the bank on a refill bus that is shared by the four banks, while that bank's ``refill_ready`` is high. The bank writes each word into its macro in the first cycle that the macro is free, so words in different macros go in together, and reports ``refill_done`` once every word is in its macros, which clears busy.

Port accesses have priority at each macro. A spill read or refill write that has waited 8 cycles takes its macro for one cycle, so neither can starve. Traffic that spreads over the four words never meets such a cycle.

An SLVERR or DECERR on either beat of a refill answers every waiting ACTIVATE of the ray with ERROR. The claimed slot is returned to the bank and the ray stays spilled, so a later ACTIVATE can try again.

L2 must return the two beats of a read burst with no beat of another ID between them, a read data interleaving depth of 1. A first beat then waits on R only while every line is held. Spills hold at most 56, so at least 8 are refill lines whose second beats have already arrived, and these are freed as their banks take them. Therefore ``axi_rready`` waits only for the banks and never for a write response, and L2 may order its write responses behind earlier reads. With interleaved bursts the first beats of 8 IDs could take every kept line, and the next first beat would wait for a write response to free a spill line, which such an L2 never sends. Taking the refill's line at the AR handshake instead would hold it through the 203 cycles in L2 as well, and with 32 reads outstanding spill would be left 32 lines, 32 / 255 = 0.125 lines a cycle, below the half of the line rate that it must carry. The interleaving rule costs the line rate nothing.

Refill-merge table
~~~~~~~~~~~~~~~~~~

The activation unit keeps a 32-entry refill-merge table of ACTIVATEs that wait. An entry holds the ray, its waiters (up to 6, from either port), the claimed slot and its progress. An activating ray is compared with every entry and, when it needs an entry and has none, given a new one in the same cycle, with a bypass so that back-to-back ACTIVATEs of one ray find the entry that the first of them has just made. However many requests name a ray, it gets one refill.

When the refill is complete the entry is freed, and its waiters are handed to a pin sequence that sends at most one pin request a cycle, one for each waiter but the last. Each of those waiters is answered on its grant. The last waiter takes over the unit's own pin from the claim after the last pin request and is answered OK without a pin request of its own. A pin request takes effect in the bank two cycles after it is issued, which is sooner than an answer can reach a requester and a DEACTIVATE or RELEASE come back to the bank. Every waiter's pin is therefore counted before the holder of the own pin can lower the count, and the slot never reaches zero while a waiter is still to be answered.

An ACTIVATE that needs an entry when all 32 are in use, or that would be the seventh waiter of an entry, is answered RETRY. With the unit's own pin, six waiters fill the 3-bit count exactly.

Configuration
~~~~~~~~~~~~~

CONFIG packets on the shader port write and read the spill base address, the AXI cache, prot and qos fields, the low-water mark, the spill enable and the limits of outstanding AXI writes and reads. Their layout and reset values are in the Interface chapter. A change of base address or a spill disable is refused while any ray is spilling, spilled or refilling, because it would strand the lines in L2. A low-water mark of zero is refused, because the sweep would then never run. A limit of zero is refused because no burst could then leave, and a limit above 56 writes or 32 reads because the line pool and the merge table already hold the bursts there. Spilling is disabled after reset, so the base must be written and spilling enabled before more rays can be in flight than there are slots.

Outstanding AXI limits
~~~~~~~~~~~~~~~~~~~~~~

At its reset values the block keeps up to 56 writes and 32 reads outstanding, the most that the line pool and the merge table allow, so 96 blocks at full spill traffic could ask L2 to track over 8,000 transactions. A chip whose L2 shares its trackers among its clients gives each block a smaller share with ``max_writes`` and ``max_reads``.

The spill engine counts a burst from the cycle in which it leaves its address queue for the AW or AR register, and holds the queue while the count equals or exceeds the limit. AXI requires a raised valid to stay high until its handshake, so the count must start before the valid rises and not at the handshake. Holding the queue rather than the valid also keeps the limit off the path from ``axi_arready`` into the 96 refill-state flops, which is the top's worst path. A write's count falls at its B handshake and a read's at the handshake of its last R beat. These handshakes arrive late in the cycle, so each is registered and taken off the count in the next cycle. The count that the gate reads subtracts the registered handshake at once, so a burst stops counting in the cycle after its handshake. ``quiesce_ack`` waits for both counts to reach zero, and a core reset clears them.

The protocol model settled where the count starts (Model checking chapter, section "Outstanding limits"). Counted from the handshake, a limit that a CONFIG lowers from 2 to 1 between a write's AW valid and its handshake lets a second write be raised while the count still reads zero, and L2 then holds two writes under a limit of 1. Reads behave the same way. Counted from the queue, L2 stays within the limit in every run, also when the limit is lowered below the present count, and a lowered limit causes no deadlock and leaves every request answered.

Quiesce
~~~~~~~

``quiesce_req`` closes both request ports. The design then finishes every accepted request, every spill that it has started and every outstanding AXI transaction, starts no new spill, and raises ``quiesce_ack``. ACTIVATEs that wait for a slot are answered RETRY, so that nothing waits on a spill that quiesce has stopped. While ``quiesce_req`` is high the sweep runs only for a waiting allocation, even when a bank is below its low-water mark. ``quiesce_ack`` rises only once every bank's sweep has stopped being busy, no line of the buffer is held, no write retry is pending and both outstanding counts are zero, so no AW can follow it, including the retry of a write whose response failed just before and a burst that has left its address queue but is not yet raised. It also waits until the synchronized request has been high for four cycles. A bank registers the request before its sweep sees it, so the sweep can still choose a victim in the cycle in which the request arrives, and ``sweep_busy`` shows that victim one cycle later. Four cycles cover both registers and one more on each of the two paths, should layout need them. The requesters must take every response for ``quiesce_ack`` to rise.

Latency and throughput
----------------------

Read latency
~~~~~~~~~~~~

A READ without contention takes 6 cycles from its request handshake to ``rsp_valid``. Cycle 0 is the handshake.

=====  ==============================================================================
cycle  stage that holds the request or its data during the cycle
=====  ==============================================================================
1      port input register
2      bank input register (the request crossbar is logic between the two)
3      macro read (the SRAM sampled the address from the queue bypass and arbiter)
4      bank output register, capturing the read data
5      response crossbar register
6      port output register, ``rsp_valid`` high
=====  ==============================================================================

The limit is 8 cycles, so two cycles are left for a pipeline register on the longest top-level wires if placement needs one. The bank adds exactly three register stages from its input pins to its response pins.

Request credits
~~~~~~~~~~~~~~~

Each port keeps a credit counter for each bank, starting at ``QUEUE_DEPTH``, and sends a request only with a credit. A credit spent in cycle t is back in the counter for cycle t + 4 at the latest. The bank input register, the departure from the queue, the bank's credit register and the top's counter take one cycle each.

With a loop of L cycles a port reaches min(1, ``QUEUE_DEPTH`` / L) requests per cycle into one bank, so the smallest accepted depth of 4 still sustains one request per cycle. Any further register in the loop would cut a depth of 4 to 0.8 requests per cycle. ``QUEUE_DEPTH`` is planned at 8, and 4 to 12 are accepted.

Response buffer
~~~~~~~~~~~~~~~

Each port has an 8-entry response buffer. An entry is reserved before the request is sent to a bank, so bank responses need no ready, and it is released when the response is taken. Without contention an entry is held for about 5 cycles, so 8 entries carry one request per cycle with room to spare. When the requester holds ``rsp_ready`` low the buffer fills and the port stops accepting requests. ACTIVATE responses use a separate queue of 32 entries per port, reserved when the ACTIVATE is passed to the activation unit. The number of owed answers that the line rate needs is derived under "L2 latency bound".

Line rate
~~~~~~~~~

Spill and refill together move one 64-byte line every 4 cycles (0.25 lines a cycle, 17.6 GB/s at 1.1 GHz). In steady state every refill needs a slot that a spill has freed, so each direction takes half of this rate.

A line passes through the line buffer once in and once out, which is one access to each of the two buffer macros in each direction. At the full line rate each single-ported buffer macro is therefore busy in half of its cycles. On AXI, spill uses a quarter of the write data channel and refill a quarter of the read data channel. In a bank a line is four word accesses, which take the macro cycles that port traffic leaves free.

L2 latency bound
~~~~~~~~~~~~~~~~

The line rate is specified for one L2 model, which the workload run of the testbench uses. A read burst's first beat is due 203 cycles after its AR handshake and a write response 242 cycles after the burst's last W handshake. Both latencies are fixed, not bounds, and a beat or response that finds its channel busy follows as soon as it is free. The two beats of a read burst are not interleaved with another ID, and every burst is answered OKAY. The figures are taken over a steady window of 4,000 cycles, after the banks have been filled.

Each direction must carry half the line rate, one line every 8 cycles, and by Little's law the lines it holds are that rate times the time it holds each one.

A spill line is held from the grant to its final write response, 242 cycles in L2 and about 13 of its own. The pool leaves spill 56 lines, which carry 56 / 255 = 0.22 lines a cycle.

A refill holds its merge entry from the claim until the entry is freed, 203 cycles in L2 and the entry's own cycles: AR issue, the beats into the buffer and out on the refill bus, the word writes, ``refill_done`` and the load of the pin burst. In the workload run on the RTL of commit dab84a0 (run record "Line rate with the pooled line buffer", on a copy of the testbench whose write ID range and outstanding-write limit were lifted), the own cycles averaged 19.8 (at most 27) with 16 ACTIVATEs outstanding a port and 22.9 (at most 53) with 32. With 23 own cycles, 32 entries carry 32 / 226 = 0.14 lines a cycle, so refill and spill together can reach 0.28. With no own cycles at all the ceiling would be 2 x 32 / 203 = 0.315 in both directions.

An owed ACTIVATE answer for a refill is held from the port's handshake to the answer's, which is the merge entry's hold and a few cycles before the claim and at the port output. The port serves an ACTIVATE answer ahead of in-order answers while its response buffer keeps two entries free, so the answer does not queue behind a port that takes a request every cycle. In the workload run (run record "Line rate with the pooled line buffer") the round trip is 237 cycles, of which 205 are L2's, and 16 ACTIVATEs outstanding a port carry 32 / 237 = 0.135 lines a cycle of refill, so 0.27 in both directions.

The two ports share the 32 merge entries. A requester that keeps more refill ACTIVATEs outstanding than the table holds gains no line rate, since every ACTIVATE beyond the table is answered RETRY. If it also sends each RETRY again at once, those ACTIVATEs take the activation unit's commands, and READ and WRITE wait behind the ACTIVATE at the head of their port. With 32 a port on both ports the ports then fall to about 0.44 accesses a cycle. The workload run therefore keeps 16 a port, and 32 when one port issues every ACTIVATE.

Line rate with outstanding limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Limits below the reset values lower the line rate. With the L2 model above, a read is counted for about 205 cycles (the address registers, 203 cycles from the AR handshake to the first beat, and the second beat) and a write for about 245 (the address registers, the two W beats and 242 cycles to the write response). By Little's law refill then carries at most ``max_reads`` / 205 lines a cycle and spill ``max_writes`` / 245. In steady state each refill needs a slot that a spill has freed, so each direction carries about

    min(``max_reads`` / 205, ``max_writes`` / 245) lines a cycle

wherever this is below the rate that the line pool and the merge table allow. At ``max_writes`` 4 and ``max_reads`` 32, for example, each direction carries about 0.016 lines a cycle, although the reads alone would allow 0.156. At the reset values the limits never bind, and the line rate is that of the sections above. The specification sets no target for the line rate at smaller limits.

Figures
~~~~~~~

The testbench measures the performance that the limits hold. An access is any request that a port takes, ACTIVATE and DEACTIVATE included. In the workload's steady window each port sends its READ and WRITE to pinned rays of one bank for the whole window, a bank that the other port does not use, spread over the four words (the traversal port 70% READ, the shader port half and half), and each keeps up to 16 ACTIVATEs of spilled rays outstanding (the ``one_port`` run keeps 32 on the traversal port alone). Each ray that is answered is read on the traversal port or written on the shader port once, then parked again with a DEACTIVATE. The figures hold whether a requester sends its next ACTIVATE before or after these two requests. At 0.25 lines a cycle the refills therefore bring 0.125 ACTIVATEs and 0.125 DEACTIVATEs a cycle across the two ports, and READ and WRITE make up the rest of the two accesses a cycle.

==============================  =========  ====================================================
figure                          limit      run
==============================  =========  ====================================================
``trv_accesses_per_cycle``      >= 1.0     workload and ``one_port``, requests of any operation per cycle on the traversal port
``shd_accesses_per_cycle``      >= 1.0     workload and ``one_port``, on the shader port
``lines_per_cycle``             >= 0.25    workload and ``one_port``, spill plus refill lines
``read_latency_cycles``         <= 8       latency, largest uncontended READ
==============================  =========  ====================================================

Floorplan
---------

Top
~~~

The top is a rectangle with the four banks in a 2x2 array. The top's logic lies in a horizontal spine between the two bank rows, and every bank's pin edge faces it. The top's cells and six macros cannot stand in a 12 um channel, and the spine is the one place that all four pin edges can face, so the rows are separated by the spine and the columns by a plain vertical channel of 12 um.

::

                    north edge: trv_* and shd_* pins
    +------------------------------+--+------------------------------+
    | u_bank0 (R0)                 |  | u_bank1 (R0)                 |
    | macros at the north edge     |ch| macros at the north edge     |
    | pins on the south edge       |  | pins on the south edge       |
    +------------------------------+--+------------------------------+
    | TAP, MBIST | ray table | ports, crossbars, config, activation  |
    | line buffer | spill engine | AXI registers       -> east edge  |
    +------------------------------+--+------------------------------+
    | u_bank2 (MX)                 |ch| u_bank3 (MX)                 |
    | pins on the north edge       |  | pins on the north edge       |
    | macros at the south edge     |  | macros at the south edge     |
    +------------------------------+--+------------------------------+
     southwest corner: core_clk, core_rst_n, quiesce, TAP and scan pins

The north row is placed as drawn and the south row mirrored about the horizontal axis. The port registers of ``trv_`` and ``shd_`` sit at the spine's north edge under their pins, because the wires from the north edge cross the banks on M7, where no buffer can stand. The AXI pins are on M4 and M6 at the east end of the spine with the AXI registers beside them. The bank's clock pin sits at the middle of its pin edge and its spill and refill pins near the middle. The line buffer and the spill engine stand at the east end of the spine, beside the AXI registers, where the AXI nets and the east banks' shader pins end, so that the busiest cuts at the centre of the spine run through open rows. The ray table stands near the west end.

Bank
~~~~

The bank is a rectangle at 54% utilization, with its pins on the edge that faces the spine, on M5 and M3. The four macros stand at the opposite edge as two facing pairs (MY and R0), each pair around a logic column that meets both macros' pin edges, so that no macro's pins face another macro or the die edge. Utilization is the placed standard-cell area, taps included and fill excluded, over the core area less the macro area.

The bank's flops at ``QUEUE_DEPTH`` 8 are counted from the Interface chapter's port widths.

==================================================  ==============  =====
item                                                bits            flops
==================================================  ==============  =====
slot state: ray, pin count, reference bit, busy     256 x 16        4,096
free map                                            256             256
request queues, two ports of 8 entries              2 x 8 x 141     2,256
macro inputs: address, data, enables                4 x 138         552
spill staging register and spill output             512 + 270       782
refill buffer and its slot                          512 + 10        522
response registers, two ports                       2 x 151         302
sweep hand, pins, allocation offer, MBIST collar                    about 150
==================================================  ==============  =====

The total is about 8,900 flops (estimate). Taken as ``SDFHx1`` scan flops of 0.365 um2 and 16,300 other cells of about 0.08 um2, the standard cells need about 3,250 + 1,300 = 4,550 um2. The four macros take 4 x 16.72 x 84 = 5,618 um2. At 54% the core is 5,618 + 4,550 / 0.54 = about 14,050 um2, for example 138 x 102 um, where the height is the macro height of 84 um and an 18 um strip along the pin edge (estimate). The outline is set again from the first synthesis with scan flops mapped.

The bank has about 1,240 signal pins (642 of its own and 595 on buses shared with the other banks), which take about a fifth of the M3 and M5 tracks along a 138 um edge.

Spine height
~~~~~~~~~~~~

The spine's height is set by the nets that cross each vertical cut through it, counted against the horizontal tracks there at no more than 70% use. M2 counts at half because of the standard cells' own wiring, and M4 and M6 in full. Over a macro only M6 is left, since the macros' obstructions cover M1 to M4.

==========================  ==========================  =============  ========
layer                       pitch                       tracks per um  at 70%
==========================  ==========================  =============  ========
M2, counted at half         7 tracks a 270 nm row       13.0           9.1
M4                          48 nm                       20.8           14.6
M6                          64 nm                       15.6           10.9
open spine                                                             34.6
over a macro, M6 alone                                                 10.9
==========================  ==========================  =============  ========

From west to east the spine holds the TAP and MBIST controller, the ray table, the port front ends with the crossbars, the configuration decoder beside the shader port and the activation unit, the two line-buffer macros with their pins facing east, the spill engine, and the AXI registers. One refill bus is broadcast to the four banks and each bank has its own spill bus. The nets crossing the three worst cuts are counted from the port widths.

===================================  ===================================  ===================================  ===================================
net group                            cut A: through the ray table         cut B: through the line buffer       cut C: east of the spill engine
===================================  ===================================  ===================================  ===================================
port traffic to two banks            960 (west banks)                     960 (east banks)                     960 (east banks)
spill buses of two banks             542 (west)                           542 (west)                           542 (east)
refill bus and its per-bank signals  287 (to the west banks)              287 (to the west banks)              287 (to the east banks)
AXI                                                                                                            722
scan, MBIST and configuration        130                                  86                                   86
total                                1,919                                1,875                                2,597
blocked height                       33.6 um                              46.8 um                              none
height needed at 70%                 about 78 um                          about 86 um                          about 75 um
===================================  ===================================  ===================================  ===================================

Port traffic to two banks is the request buses of both ports (282), each bank's two response buses and request valids and credits (2 x 306), and the allocation, pin and sweep signals (66). The height for a cut is (nets + blocked height x (34.6 - 10.9)) / 34.6. Cut B governs, so the spine is about 86 um high (estimate). Top-level global routing after macro placement must show no overflow in the spine, and that run replaces this figure.

Die
~~~

==================  ========================================================  ==================
item                derivation                                                estimate
==================  ========================================================  ==================
width               2 x 138 um banks + 12 um channel + 2 x 4 um margin         296 um
height              2 x 102 um banks + 86 um spine + 2 x 4 um margin           298 um
area                                                                          0.088 mm2
spine               288 x 86 um, with the ray table register files             24,770 um2
                    (8.36 x 33.6 um) and the line-buffer macros
                    (33.25 x 46.8 um)
==================  ========================================================  ==================

The spine's size is set by its wires, not its cells, so its standard-cell utilization stays low.

The outline was set again at RTL freeze from the first routed levels. The bank is 150.2 x 118.8 um of core (die 18,132 um2) at 55.4% utilization, and the top is about 322.6 x 377.5 um (121,767 um2) with a 129.6 um spine, which the nets across the line-buffer cut set. The specification's outline goals hold the die at no more than 18,500 um2 for the bank (its outline at 54%) and 123,500 um2 for the top. Release 1.1 keeps the RTL, the bank and every limit, and makes the top's die 113,000 um2 or less by moving the line buffer and the spill engine to the east end: the top is 322.6 x 350.19 um (112,970 um2) with a 102.33 um spine, the least height that keeps seven rows of the 50 um bump grid.

Layers
~~~~~~

Signal layers are M1 to M6 in the bank and M1 to M7 at the top. M8 and M9 carry power. The top reaches the north ports and the southwest pins over the banks on M7.

Clocking
--------

Clocks and modes
~~~~~~~~~~~~~~~~

``core_clk`` runs at 1.1 GHz and ``tck`` at 50 MHz, asynchronous to it. The SDC clock names equal the port names.

=========  ========  =========  ======  ================================================================
mode       level     core_clk   tck     held by case analysis
=========  ========  =========  ======  ================================================================
func       both      909 ps     20 ns   ``scan_mode`` = 0, ``scan_en`` = 0, MBIST select off
mbist      both      909 ps     20 ns   ``scan_mode`` = 0, ``scan_en`` = 0, MBIST select on
shift      both      10 ns      20 ns   ``scan_mode`` = 1, ``scan_en`` = 1
capture    both      10 ns      20 ns   ``scan_mode`` = 1, ``scan_en`` = 0
tap        top       909 ps     20 ns   ``scan_mode`` = 0, ``scan_en`` = 0, TAP paths and crossings
=========  ========  =========  ======  ================================================================

Uncertainty is 27 ps for setup and 8 ps for hold in every mode, with 5% OCV on cells and nets at the slow and fast corners. Every crossing between ``tck`` and ``core_clk`` passes a synchronizer and is bounded with ``set_max_delay`` in every mode. ``quiesce_req`` and ``core_rst_n`` enter through synchronizers and ``quiesce_ack`` is read through the reset controller's own synchronizer, so the three are bounded with ``set_max_delay`` and have no port budget.

Insertion and skew
~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the southwest corner. The top runs a buffered trunk from the pin to the centre of the spine, about 300 um, of which the first 100 um is an unbuffered wide wire on M7 over ``u_bank2``. At the centre the trunk splits into four equal branches of about 120 um to the bank clock pins, and the tree for the top's own registers is built from the same centre and balanced to the banks' pin-to-register latency. SRAM clock pins hang on the register tree.

=============================================  =============  ==========
item                                           plan           limit
=============================================  =============  ==========
top trunk and branches                         about 250 ps
bank, pin to register                          under 200 ps
insertion delay from the corner pin            about 430 ps   595 ps
skew over every register of both levels        70 ps          100 ps
=============================================  =============  ==========

Skew is measured flat over both levels. The trunk's length is why insertion, skew and hold in shift mode pull against each other, and why every scan chain that crosses between branches needs a lockup latch.

Port budgets
~~~~~~~~~~~~

============================  ==================================  ================================
ports                         input and output delay              reason
============================  ==================================  ================================
``trv_*``                     365 ps                              the neighbour abuts
``shd_*``                     410 ps
``axi_*``                     500 ps                              L2 is across the core
TAP and scan                  40% of their periods
============================  ==================================  ================================

Budgets count from the mean clock arrival at the registers, so insertion delay does not consume them. The registers on port paths must lie within 5% of the period (45 ps) of their level's mean arrival, so the top's port registers are balanced to the top's mean and not skewed for timing. The bank's own port budgets are derived from the top's in the constraints document.

Power
-----

Each rail may drop at most 3% statically at 1.25 times full-load power. Drop scales with current, so at full-load power the levels share 2.4%, because their drops add. The share is 0.25% in the bank and 2.15% at the top (1.6 mV and 13.5 mV at 0.63 V). It was first set as 0.6% and 1.8%, and was moved at RTL freeze to follow the first routed levels, which dropped 0.20% in the bank and 2.07% at the top. Full load is both ports saturated with continuous spill and refill, which is the testbench's workload run, and that run also gives the activity for power.

=========================  =====  =============  ==========
macro                      count  power for IR   total
=========================  =====  =============  ==========
``fakeram_256x128``        16     6 mW           96 mW
``fakeram7_64x256``        2      5 mW           10 mW
``fakeregfile_128x64``     4      3 mW           12 mW
=========================  =====  =============  ==========

The bank grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6 and straps over the macros' M4 supply pins. The top adds M7, M8 and M9 straps over the whole die. Bumps lie on a 50 um grid over the block, VDD and VSS alternating, about 36 over the die, and each bump feeds the M9 straps under its pad.

Test
----

Scan is mux-D. Chains stay inside one level, are ordered by placement, are equal in length within 5%, and have a lockup latch wherever they cross between clock branches. The reset synchronizer and the TAP are not on chains. The chain counts are ``BANK_SCAN_CHAINS`` (16) per bank and ``TOP_SCAN_CHAINS`` at the top, set from the first synthesis. The top's count went from 22 to 26 with the line-rate change, whose 11,548 chained flops would have made chains of 525. March C- runs on all 22 macros in parallel and is started and read back through the TAP. The TAP instructions, data registers, the MBIST procedure and its cycle counts are in the Test chapter.

Reference model
---------------

``model/rpc_model.py`` models the function at transaction level: the ray table, the slots with their pin counts, busy flags and reference bits, the free slots of each bank, the sweep, spill and refill with the contents of L2, the refill-merge table and the configuration. A port request returns its response at once, except an ACTIVATE that has to wait, and the caller drives the internal events (sweep, spill grant, write and read responses) that complete it.

``model/check_trace.py`` replays the requests of a testbench log in handshake order and checks every response's status, data, handle and operation. Where the specification leaves the outcome free, it accepts every allowed one.

=======================================================  ======================================================================
freedom                                                  what the checker accepts
=======================================================  ======================================================================
requests of the two ports on one slot or ray             any order in which each takes effect between its request and its
                                                         response handshake
a parked ray while spilling is enabled                   a spill at any time since it was parked, and a refill into any free
                                                         slot
the activation unit's own pin after a waiting            still held for up to 64 cycles after the answer
allocation or a refill                                   (``--own-pin-window``)
RETRY of an ACTIVATE                                     any cause that the log leaves room for: a count of 7, 32 rays with
                                                         ACTIVATEs in flight, 6 other waiters, or no free slot
LOST and ERROR of an ACTIVATE                            after four failed write responses of one spill ID, or a failed read
                                                         burst
=======================================================  ======================================================================

The log carries no AXI addresses or data, so the checker leaves them to the testbench. It takes ``quiesce_req`` as low unless the log has ``QUIESCE`` lines or ``--quiesce unknown`` is given. Its last line is ``N passed, N failed``, and it exits with 1 on any failure or on a ``TRACE`` line that it cannot read. ``tests/test_model.py`` tests both.

Resets
------

``core_rst_n`` and ``trst_n`` are independent, and either can be asserted alone.

==============  ==============================================================================================
reset           effect
==============  ==============================================================================================
``core_rst_n``  Every ``core_clk`` register in the top and the banks is reset through the top's synchronizer.
                Accepted requests whose responses have not been taken get none. Every ray and slot becomes
                free and the configuration returns to its reset values. An MBIST run in progress ends and its
                results are cleared. Outstanding AXI transactions are abandoned. The TAP is not affected.
``trst_n``      The TAP returns to Test-Logic-Reset with IDCODE selected. No ``core_clk`` register is affected,
                the ports go on working, an MBIST run in progress continues and its results can be read once
                the TAP has left reset. A TAP reset never starts a run.
==============  ==============================================================================================

``core_rst_n`` is asserted asynchronously and released through a two-flop synchronizer. After its release the ray table is written free in 128 cycles, and both ports hold ``*_req_ready`` low, ``*_rsp_valid`` low and every AXI valid low until then. The first request accepted afterwards is served as in any other cycle. No port accepts a transfer while the logic behind it is in reset. Neither request port accepts a request while ``scan_mode`` is high, nor from the start of an MBIST run until the next core reset.

Changes after release
---------------------

Release 1.2 added the outstanding AXI limits as ECO 1, a patch of the released sources applied
to a copy and laid into release 1.1's routed top (commit d5f85c3, level ``genista_rpc_eco1``).
Release 1.3 rolls that patch into the sources and lays the top out again from them. Its function,
ports, pins, pin order, outline, bump plan and power grid are release 1.2's.

Once a base is committed to masks, a change can be made only in metal, from cells that are
already on the die. Release 1.3 is such a base, and both levels carry spare cells for that
purpose. A later change uses only spare cells, rewires them in metal and keeps every base layer.

The allocation rules and the eight-entry ACTIVATE queues of the present sources (Microarchitecture
chapter, sections Allocation and Command pipeline) differ from release 1.3 and are not a change in metal. The top is laid out again from these sources
by release 1.3's flow, with release 1.2's footprint and new spare cells, so every layer of the top
differs from release 1.3. The bank is release 1.3's.

Spare cells
~~~~~~~~~~~

Spares come in groups. Each group has 16 cells of about 2.0 um2 in all, in RVT at the smallest
sizes that synthesis may use, and is named ``spare_gNN`` with the cell's kind after it
(``spare_g07_nand1``).

====================  ===========  =====  ========================================================================================
kind                  cell         count  connection
====================  ===========  =====  ========================================================================================
``dff0``, ``dff1``    ``SDFHx1``   2      D low, SE on a ``scan_en`` buffer, CLK on a ``core_clk`` leaf, SI and QN in a scan chain
``inv0``, ``inv1``    ``INVx1``    2      inputs on the group's tie cells, outputs open
``buf0``              ``BUFx2``    1      as the inverters
``nand0``, ``nand1``  ``NAND2x1``  2      as the inverters
``nor0``, ``nor1``    ``NOR2x1``   2      as the inverters
``aoi21``             ``AOI21x1``  1      as the inverters
``oai21``             ``OAI21x1``  1      as the inverters
``aoi22``             ``AOI22x1``  1      as the inverters
``ao22``              ``AO22x1``   1      as the inverters
``xor2``              ``XOR2x1``   1      as the inverters
``tiehi``             ``TIEHIx1``  1      drives ``spare_gNN_high``
``tielo``             ``TIELOx1``  1      drives ``spare_gNN_low``, and the flops' D
====================  ===========  =====  ========================================================================================

Any two-input function, a 2:1 mux (AO22 with one inverter) or a register with a synchronous clear
can be built from one group with at most three gates. The gates and tie cells are dont_touch and
placed FIXED, so that no repair sizes, moves or removes them. The flops are ordinary clock sinks
and scan flops, because a change that uses one must change no clock wire and no chain file.

=================================================  ==============  ======================================================================
item                                               bank            top
=================================================  ==============  ======================================================================
groups                                             exactly 20      about 50
distance from any logic cell to its nearest group  30 um at most   25 um at most
cells added by the spare stage, repair included    60 um2 at most  no limit of its own
where the groups are denser                        nowhere         configuration decoder, shader response buffer, spill engine's AXI side
=================================================  ==============  ======================================================================

A logic cell is every standard cell but taps, fill, decap, tie and spare cells, and its distance
is measured from its centre to the mean of its group's cell centres. The bank's limit on added
area keeps its utilization within 54% +- 2, which it meets at 55.4% without spares.

The footprint of both levels is release 1.2's. The bank's sign-off holds its ports, pins, pin
order, outline, placement and clock tree to the released bank, the spare flops aside. The top's
sign-off holds its ports, pins, pin order and outline to a DEF of release 1.2's die area, rows
and pins. The die goals stay at 18,500 um2 for the bank and 113,000 um2 for the top.

Integration notes
-----------------

What the ray-tracing core must provide and observe when it places the block (pins, clocks, reset and quiesce order, port budgets, supply, the timing views, and the scan and MBIST hookup) is given in the Integration chapter.
