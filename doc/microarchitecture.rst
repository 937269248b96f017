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
