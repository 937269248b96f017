Interface
=========

Genista-RPC is seen by the traversal unit and the shader through two request ports, by L2 through one AXI4 master, and by test equipment through a TAP and scan ports. This document states what each port does, what every request returns, and the order of the results wherever requests meet on one slot, ray or resource. The inner interface between the top and the bank partition is given at the end, because the bank is hardened and handed off with its own views.

Sizes and codes are defined once, in the package ``rpc_pkg``, and are repeated here.

Top-level ports
---------------

Every port except ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``, ``quiesce_req`` and ``core_rst_n`` is synchronous to the rising edge of ``core_clk``.

Traversal and shader ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two ports are identical and differ only in prefix (``trv_`` and ``shd_``) and in that CONFIG is accepted on the shader port alone.

=========================  ====  =====  ==========================================================
signal                     dir   bits   meaning
=========================  ====  =====  ==========================================================
``*_req_valid``            in    1      a request is presented
``*_req_ready``            out   1      the port accepts the request in this cycle
``*_req_op``               in    3      operation (table below)
``*_req_handle``           in    10     bank (bits 9:8) and slot (bits 7:0)
``*_req_word``             in    2      word within the slot, for READ and WRITE
``*_req_data``             in    128    write data, ray identifier (bits 10:0) or configuration
``*_rsp_valid``            out   1      a response is presented
``*_rsp_ready``            in    1      the requester takes the response in this cycle
``*_rsp_op``               out   3      operation of the request that this response answers
``*_rsp_status``           out   2      status (table below)
``*_rsp_handle``           out   10     handle of the request, or the new handle of an ACTIVATE
``*_rsp_data``             out   128    read data, ray identifier or configuration, else zero
=========================  ====  =====  ==========================================================

A transfer takes place in a cycle in which valid and ready are both high. ``*_req_ready`` does not depend combinationally on ``*_req_valid``. A presented request or response may not change or be withdrawn until it is taken.

======  ==============  =================================================================
code    operation       effect
======  ==============  =================================================================
0       READ            returns word ``req_word`` of the slot
1       WRITE           writes ``req_data`` to word ``req_word`` of the slot
2       ACTIVATE        makes ray ``req_data[10:0]`` resident and pins its slot for the requester
3       DEACTIVATE      removes the requester's pin from the slot
4       RELEASE         ends the ray: the slot and the ray's entry become free
5       CONFIG          writes and reads the configuration (shader port only)
6, 7    reserved        answered with ERROR, no effect
======  ==============  =================================================================

======  ==========  =================================================================================
code    status      meaning
======  ==========  =================================================================================
0       OK          the operation took effect
1       RETRY       ACTIVATE only: no resource could be had now, nothing changed, the request may be sent again
2       ERROR       the handle or ray is not in a state that allows the operation, or the configuration was refused, or L2 answered a refill with an error; nothing changed
3       LOST        ACTIVATE only: the ray's spill failed in L2 and its payload is gone
======  ==========  =================================================================================

Every accepted request gets exactly one response. READ, WRITE, DEACTIVATE, RELEASE, CONFIG and reserved operations are answered in request order on their port. ACTIVATE is answered when the ray is resident and pinned, possibly out of order with respect to every other request, and its response carries ``rsp_op`` = ACTIVATE so that the requester can tell it from a READ that returns the same handle. Every in-order response carries the request's handle. The response of an ACTIVATE carries the new handle when the status is OK and zero otherwise. ``rsp_data`` is the word for a READ answered OK, the configuration for a CONFIG on the shader port whatever its status, the ray identifier in bits 10:0 for an ACTIVATE whatever its status, and zero otherwise. Requests whose responses were not taken before a core reset get none.

Slot state and the checks of each operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot holds a ray (valid), the ray's identifier, a pin count of 0 to 7, and a busy flag that is set while the slot is being refilled or spilled. A handle is usable while its slot is valid, not busy, and pinned (count above zero).

==============  ==========================================  =================================================
operation       condition for OK                            effect on the slot
==============  ==========================================  =================================================
READ, WRITE     valid, not busy, count above 0              none (the reference bit is set)
DEACTIVATE      valid, not busy, count above 0              count decreases by one
RELEASE         valid, not busy, count exactly 1            slot becomes free, the ray's entry becomes free
==============  ==========================================  =================================================

In every other case the response is ERROR and nothing changes. RELEASE with more than one holder is refused, so that the other holder's handle stays good. The words of a slot that was allocated for a new ray are undefined until written.

Requests of one port to one bank take effect in request order. A WRITE followed by DEACTIVATE or RELEASE of the same slot on the same port therefore lands before the pin is removed. Requests of the two ports to one slot take effect in an order that is not specified, each as a whole. A READ and a WRITE of one word in one cycle from the two ports return either the old or the new word. An ACTIVATE is not ordered with the earlier requests of its own port. An ACTIVATE and a RELEASE of one ray take effect in either order: if the ACTIVATE is first, the RELEASE is refused with ERROR and the ACTIVATE returns the old handle; if the RELEASE is first, the ACTIVATE gets a new slot whose words are undefined.

ACTIVATE
~~~~~~~~

An ACTIVATE names a ray (0 to 2,047). Rays have the states free, resident, spilling, spilled, refilling and lost, kept in the ray table of the activation unit.

==============  ================================================================================================
ray state       result of ACTIVATE
==============  ================================================================================================
free            a slot is allocated in a bank that offers one, its count is set to 1, OK with the new handle
resident        the slot's count rises by one, OK with the slot's handle; RETRY if the count is already 7
spilling        waits for the spill's write response, then as spilled
spilled         a slot is allocated and claimed, the line is read from L2 and written into the slot, OK when the slot is complete
refilling       joins the refill in progress and is answered with it
lost            LOST, and the ray becomes free
==============  ================================================================================================

An allocation takes a slot in a bank that neither port is using, and waits for such a bank to offer one while any of them can still free a slot. A port uses the bank that took its last 16 READ, WRITE, DEACTIVATE or RELEASE requests in a row, and none after a core reset until then; a few requests to another bank in between leave it unchanged. A slot in a port's bank is taken only once every other bank reports that its sweep has passed every slot twice without a victim, or while spilling is disabled or ``quiesce_req`` is high.

ACTIVATEs of one ray that wait at the same time share one refill, however many there are and on whichever port. The pin that the activation unit took with the claim passes to one waiter, every other waiter gets a pin of its own, and each waiter is answered only once its pin is in the count, so that a DEACTIVATE from one holder can never let the slot be spilled while another holds the handle, and a RELEASE sent right after the answer finds a count of exactly the number of holders. An ACTIVATE that needs a slot when none that it may take is on offer, or while another ACTIVATE waits for a slot, waits in a refill-merge entry, and later ACTIVATEs of the ray join it. Waiting ACTIVATEs take the offered slots in turn. Banks offer one slot at a time, so this also happens while banks have free slots, and such an ACTIVATE is answered RETRY when all 32 entries are in use. An ACTIVATE that would be the eighth holder of a slot is answered RETRY and changes nothing.

An ACTIVATE is answered RETRY, with no change, when:

* it needs a waiting entry and all 32 entries of the refill-merge table are in use;
* it joins a waiting entry that already has 6 waiters;
* it needs a slot, no bank has a free slot, and either spilling is disabled, or every bank reports that its sweep has passed every slot twice without finding a victim, or ``quiesce_req`` is high.

When L2 answers the refill's read with an error, every waiting ACTIVATE of that ray is answered ERROR, the claimed slot is returned, and the ray stays spilled. When a spill's write fails four times (the first attempt and three retries), the ray is lost. Every ACTIVATE waiting for it is then answered LOST and the ray becomes free. If none waits, the next ACTIVATE of the ray gets LOST. An ACTIVATE that joins the lost ray's waiters before the last of them is answered gets LOST too, and one that arrives after sees a free ray. A retried spill repeats the burst with the same ID, address and data. A victim chosen before spilling is disabled is still spilled.

Spill and refill
~~~~~~~~~~~~~~~~

The sweep of a bank chooses a victim among valid, idle slots with a count of zero and a clear reference bit, while the bank's free count is below the low-water mark or an allocation is waiting. The comparison is registered, so a bank can end one slot above the mark. A spill writes the slot's 64 bytes to L2 at address base + 64 x ray as one burst of two 256-bit beats. Beat 0 carries word 0 in bits 127:0 and word 1 in bits 255:128, and beat 1 carries words 2 and 3 in the same way. A refill reads the same address as one burst of two beats, and its data has the same layout. A ray's refill is issued only after the write response of its own spill.

Configuration
~~~~~~~~~~~~~

A CONFIG request carries a configuration word in ``req_data``. Bits 71:64 are a write mask, one bit a field. The response carries the configuration as it stands after the request, in the same layout with the mask bits zero, so that a CONFIG with a zero mask reads it.

==========  =============  ===========  =========================================================
bits        field          reset        meaning
==========  =============  ===========  =========================================================
39:0        base           0            spill base address in L2, bits 5:0 read as zero
43:40       cache          ``0011``     ``axi_awcache`` and ``axi_arcache``
46:44       prot           ``000``      ``axi_awprot`` and ``axi_arprot``
51:48       qos            ``0000``     ``axi_awqos`` and ``axi_arqos``
59:52       low_water      4            sweep low-water mark in free slots per bank, 1 to 255
60          enable         0            spilling enabled
71:64       mask           n/a          write mask: base (64), cache, prot, qos, low_water,
                                        enable, max_writes, max_reads (71)
77:72       max_writes     56           outstanding AXI writes, 1 to 56
85:80       max_reads      32           outstanding AXI reads, 1 to 32
==========  =============  ===========  =========================================================

Bits 47, 63:61, 79:78 and 127:86 hold no field. They must be written as zero, and they read as zero.

A field is written when its mask bit is set, even with its present value. A CONFIG is refused with ERROR, and changes no field, when it writes low_water with 0, max_writes with 0 or more than 56, or max_reads with 0 or more than 32, or when it writes the base or writes enable with 0 while any ray is spilling, spilled or refilling. max_writes and max_reads may be written at any time, also while spills and refills are in flight. A CONFIG on the traversal port is answered ERROR.

AXI4 master
~~~~~~~~~~~

The master has the full AXI4 signal set with lower-case names and the prefix ``axi_``: 40-bit addresses, 256-bit data, 6-bit IDs, and the write, write response, read address and read data channels. Every burst is INCR, two beats (``axlen`` = 1), 32 bytes a beat (``axsize`` = 5), with all write strobes set, ``axlock`` = 0 and ``axregion`` = 0. A write ID is the buffer line of the spill (0 to 63) and a read ID is the refill-merge entry (0 to 31). The two are separate spaces, so a read and a write may be outstanding with the same ID. A write ID is not reused until the final response of its write, retries included. Up to max_writes writes and max_reads reads may be outstanding (below), and responses of different IDs may come in any order. L2 must return the two beats of a read burst with no beat of another ID between them (a read data interleaving depth of 1). ``axi_rready`` then waits only for refill lines to leave for the banks, never for a write response, so L2 may hold write responses behind earlier reads. ``axi_bresp`` or ``axi_rresp`` of SLVERR or DECERR counts as a failure. The interface is reset with ``core_rst_n``.

Outstanding limits
~~~~~~~~~~~~~~~~~~

The block counts the writes and the reads that it has committed to L2. A write is counted from the cycle in which it leaves the write address queue for the AW register, which is before its ``axi_awvalid`` rises, to its B handshake. A read is counted from the cycle in which it leaves the read address queue for the AR register to the R handshake of its last beat. Both counts fall whatever the response, and a write retried after SLVERR or DECERR is a new burst and is counted again. No write leaves its queue while the write count equals or exceeds max_writes, and no read while the read count equals or exceeds max_reads. L2 holds a write from its AW handshake to its B handshake and a read from its AR handshake to its last beat, so it never holds more bursts than the limit in force when the last of them was committed.

A new limit applies to every burst that leaves its queue after the CONFIG is answered. Lowering a limit below the present count cancels nothing: the bursts already counted go on, and no new burst leaves its queue until the count has fallen below the new limit. W beats, the line pool with its reserve of 8 lines, the refill-merge table and the order rules are the same at every limit. A spill whose write waits at the limit keeps its line, so the pool fills and the sweep's spills wait for lines as they do when L2 is slow. At the reset values the limits never bind, because the line pool holds the writes to 56 and the merge table the reads to 32. A core reset clears both counts and sets max_writes to 56 and max_reads to 32.

Quiesce
~~~~~~~

``quiesce_req`` is asynchronous and passes a two-flop synchronizer. Both ports hold ``*_req_ready`` low from at most four ``core_clk`` cycles after ``quiesce_req`` rises until it falls, and requests taken before then are served. ``quiesce_ack`` is a register that rises once no request is in the ports, the banks or the activation unit, no response waits to be taken, no bank has a chosen victim or a spill in progress, no AXI transaction is outstanding, and both outstanding counts are zero. After ``quiesce_ack`` no AXI transaction starts until ``quiesce_req`` falls. The two form a four-phase handshake: ``quiesce_req`` must stay high until ``quiesce_ack`` is seen, and low until ``quiesce_ack`` has fallen again. ``quiesce_ack`` falls within 4 cycles after the synchronized ``quiesce_req`` falls, when the ports open again. A requester must take all responses for ``quiesce_ack`` to rise.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously and released through a two-flop synchronizer inside the top, which drives the synchronous reset of every ``core_clk`` register in the top and the banks. During reset and until the ray table has been written free (128 cycles after the synchronized release), both ports hold ``*_req_ready`` low, ``*_rsp_valid`` low, and every AXI valid low. ``*_req_ready`` rises within 140 cycles after ``core_rst_n`` is released. A core reset ends an MBIST run in progress and clears its results. ``trst_n`` resets only the TAP. An MBIST run in progress continues, and its results can be read after the TAP leaves reset.

TAP and scan
~~~~~~~~~~~~

The TAP follows the controller, instruction register, BYPASS and IDCODE rules and the ``tdo`` timing of IEEE 1149.1, with a 4-bit instruction register. It has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not provided, and their codes select BYPASS. Instruction codes, data registers and the MBIST procedure are in the test chapter of the specification. ``scan_en`` selects shift and opens every clock gate, ``scan_mode`` selects test mode (the reset synchronizer is bypassed, so ``core_rst_n`` acts directly), and ``scan_in`` and ``scan_out`` carry one bit a chain. Neither request port accepts a request while ``scan_mode`` is high, nor from the start of an MBIST run until the next core reset, because a run overwrites every macro. A run must be started only while the design is idle, for example after ``quiesce_ack``.

Bank partition ports
--------------------

Every bank input is registered inside the bank before use, and every bank output comes from a register. Cycle counts below are at the bank's pins. The bank ports for a request port carry the prefix of that port (``trv_`` or ``shd_``).

===================================  ====  =====  ================================================================
signal                               dir   bits   meaning
===================================  ====  =====  ================================================================
``core_clk``                         in    1      clock
``core_rst_n``                       in    1      synchronous reset, active low, from the top's synchronizer
``*_req_valid``                      in    1      a READ, WRITE, DEACTIVATE or RELEASE for this bank
``*_req_op``                         in    3      operation
``*_req_slot``                       in    8      slot
``*_req_word``                       in    2      word
``*_req_data``                       in    128    write data
``*_req_credit``                     out   1      one pulse for each request that has left the bank's queue
``*_rsp_valid``                      out   1      a response, in request order for this port
``*_rsp_status``                     out   2      OK or ERROR
``*_rsp_data``                       out   128    read data, else zero
``*_rsp_freed``                      out   1      the request was a RELEASE that freed the slot
``*_rsp_slot``                       out   8      slot of the request
``*_rsp_ray``                        out   11     ray that the slot held, valid with ``*_rsp_freed``
``alloc_valid``                      out   1      a free slot is offered
``alloc_slot``                       out   8      the offered slot
``alloc_claim``                      in    1      one-cycle pulse: the offered slot is taken
``alloc_ray``                        in    11     ray of the claim
``alloc_refill``                     in    1      the claim will be refilled (busy until ``refill_done``)
``alloc_wait``                       in    1      an allocation waits and no bank offers a slot
``pin_req_valid``                    in    1      a pin request
``pin_req_op``                       in    2      PIN, UNPIN or DROP
``pin_req_slot``                     in    8      slot
``pin_req_ray``                      in    11     ray that the requester expects in the slot
``pin_rsp_valid``                    out   1      the answer, exactly two cycles after the request
``pin_rsp_code``                     out   2      GRANT, FULL, SPILLING or GONE
``spill_valid``                      out   1      a victim line is staged and waits for a grant
``spill_ray``                        out   11     ray of the staged line
``spill_ready``                      in    1      one-cycle grant from the spill engine
``spill_beat``                       out   1      a beat of the granted line
``spill_data``                       out   256    beat data
``spill_last``                       out   1      the second beat
``refill_valid``                     in    1      a refill beat for this bank
``refill_slot``                      in    8      slot being refilled (shared by all banks)
``refill_data``                      in    256    beat data (shared by all banks)
``refill_last``                      in    1      the second beat (shared by all banks)
``refill_ready``                     out   1      the bank's refill buffer is empty
``refill_done``                      out   1      one-cycle pulse: all four words of the slot are in the macros
``refill_done_slot``                 out   8      the completed slot
``cfg_low_water``                    in    8      low-water mark
``cfg_spill_enable``                 in    1      the sweep may choose victims
``cfg_quiesce``                      in    1      choose victims only while ``alloc_wait`` is high
``sweep_busy``                       out   1      a victim is chosen or its line is staged
``sweep_exhausted``                  out   1      the hand has passed every slot twice without a victim
``mbist_start``                      in    1      one-cycle pulse: start March C- on the four macros
``mbist_done``                       out   1      the run has ended, held until the next start
``mbist_fail``                       out   4      one flag a macro, held until the next start
``scan_en``, ``scan_mode``           in    1      scan controls
``scan_in``                          in    16     one bit a chain (``BANK_SCAN_CHAINS``)
``scan_out``                         out   16     one bit a chain
===================================  ====  =====  ================================================================

Bank rules
~~~~~~~~~~

**Requests.** The top keeps one credit counter per bank and port, starting at ``QUEUE_DEPTH``, and sends a request only with a credit. A request enters the port's queue in the cycle after it is registered. The bank answers each port's requests in order, with no ready, so the top must have reserved room for every response. Slot checks and effects are those of the table under "Slot state".

**Allocation.** The bank offers one free slot at a time. A claim takes the offered slot: the slot becomes valid with the claimed ray, a count of 1 and its reference bit set, and busy if ``alloc_refill`` is high. The offer is withdrawn in the cycle after the claim is registered, so ``alloc_valid`` is low for at least one cycle after every claim. The top claims a bank's offer only once until it has seen ``alloc_valid`` low.

**Pins.** A PIN is granted only for a valid, not busy slot that holds ``pin_req_ray`` and has a count below 7, and raises the count. A PIN is answered FULL at a count of 7, SPILLING when the slot holds the ray and is busy with its spill or its refill, and GONE when the slot is not valid or holds another ray. UNPIN lowers the count of a valid slot that holds the ray, and changes nothing at a count of zero. DROP frees a claimed slot whose refill failed. A pin and the sweep never both win a slot, and a pin, a DEACTIVATE and a RELEASE of one slot in one cycle take effect in the order PIN, DEACTIVATE, RELEASE.

**Spill.** The sweep's victim becomes busy at once. Its four words are read into the bank's staging register, using macro cycles that the ports leave free, and ``spill_valid`` rises. After a grant on ``spill_ready``, the bank sends the two beats in consecutive cycles with ``spill_beat`` high, the second with ``spill_last``, starting exactly two cycles after the grant. The slot becomes free after the second beat. The engine grants a bank again only after that bank's last beat.

**Refill.** The engine sends a line to a bank only while that bank's ``refill_ready`` is high and no earlier line of the engine to that bank waits for ``refill_done``. The two beats may come in any cycles, beat 0 first. The bank writes the words with macro cycles that the ports leave free, and a word that has waited 8 cycles takes its macro for one cycle. ``refill_done`` then clears busy.

**Sweep.** The hand advances one slot a cycle while the sweep runs, clears the reference bit of each valid slot with a count of zero that it passes, and chooses the first valid, idle slot with a count of zero and a clear reference bit. While ``cfg_quiesce`` is high it runs only while ``alloc_wait`` is high. With ``cfg_spill_enable`` low it does not run.
