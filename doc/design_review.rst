Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second review was made of the activation protocol as the Interface chapter first stated it. Each row is a fault that the reviewers showed with a concrete case. R1 to R14 come from the first review and S1 to S6 from the second. The test column names the testbench run (``tb_genista_rpc`` with ``+test=NAME``) or the layout run that covers the case. The rows say where a case has no covering test and which runs have not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Bank responses had no ready. With ``rsp_ready`` held low for ten cycles, the five READs already past the bank queues had nowhere to go, and two banks answering one port in the same cycle lost one of the responses.
     - serious
     - Each port reserves an entry in an 8-entry response buffer before it sends a request to a bank, so banks answer without a ready. ACTIVATE responses have a queue of their own that is merged at the port output.
     - ``random`` (seeds 1 and 2) with ``rsp_ready`` low 30% of the time in bursts of up to 20 cycles and both ports on shared banks, checking one response per request and their order.
   * - R2
     - A refused pin was never reported. The sweep took a parked ray's slot while its ACTIVATE was in flight, the ACTIVATE returned the old handle, and the slot was spilled and given to another ray, so two live handles named one slot.
     - serious
     - A pin request carries the slot and the ray, and the bank grants or refuses it exactly two cycles later. A refused ACTIVATE waits for the spill's write response and a refill (see also S3).
     - ``review``, with a high low-water mark so that the sweep runs while parked rays are activated, checking a signature word through every returned handle. The ports cannot place an ACTIVATE at a chosen cycle around the victim choice, so the four cycles either side of it are covered only as far as random timing reaches them.
   * - R3
     - DEACTIVATE and RELEASE travelled beside the bank queues and overtook a queued WRITE of the hit record. The spill then sent the old word 3 to L2, and after a RELEASE the late WRITE landed in a new ray's slot.
     - serious
     - READ, WRITE, DEACTIVATE and RELEASE all pass through the port's bank queue in order, and the bank reports an unpin or free with its slot and ray in the response.
     - ``review`` at ``QUEUE_DEPTH`` 8: WRITE word 3, DEACTIVATE with the sweep made to run, reactivate and compare word 3. Depths 4 and 12 have no covering run, because the testbench runs without parameter overrides.
   * - R4
     - Refill had no ready or done, and port accesses won every macro cycle. With a port reading word 0 of one bank every cycle, a refilled slot's word 0 was never written, the ACTIVATE was answered, and the READ returned the previous ray's word.
     - serious
     - The bank has ``refill_ready`` and ``refill_done``, an ACTIVATE is answered on ``refill_done``, and a spill or refill word that has waited 8 cycles takes its macro for one cycle. A claim waits for a bank other than the ports' banks in use (the last bank that took 16 of a port's requests in a row) while one of them can still free a slot.
     - ``workload``, with the traversal port held on word 0 of the bank that refills target, checking refilled data and the three throughput figures, and failing when a ray placed in the steady window lands in a port's bank. ``allocation`` checks that a slot goes to a bank that neither port is reading, for three pairs of banks.
   * - R5
     - Two ACTIVATEs of one ray, one on each port, merged, and one DEACTIVATE cleared the slot's single pinned bit while the other port still used the handle. Its READ then returned another ray's data.
     - serious
     - Each slot has a 3-bit pin count. ACTIVATE raises it, DEACTIVATE lowers it, and the sweep takes a slot only at zero.
     - ``review``: ACTIVATE on both ports, DEACTIVATE on one, sweep made to run, then READ and WRITE from the other.
   * - R6
     - ``core_rst_n`` alone, asserted between the two W beats of a burst, left L2 (which is not reset) one beat out for every later burst, so refills returned wrong data with status OK.
     - serious
     - ``quiesce_req`` and ``quiesce_ack`` were added. The AXI interface is reset with ``core_rst_n``, so the integrator shares that reset with L2's port or resets only after ``quiesce_ack``, as the integration notes state.
     - ``core_reset``: reset in mid-burst with the bench's L2 model reset with it, and reset after quiesce, both with an AXI protocol checker and checked round trips afterwards.
   * - R7
     - A CONFIG that moved the spill base stranded every spilled ray, and a low-water mark of 0 stopped the sweep, so an ACTIVATE waited for ever with 512 parked slots.
     - serious
     - A base change or spill disable is refused while any ray is spilling, spilled or refilling, and a low-water mark of 0 is refused. The sweep also runs whenever an allocation waits.
     - ``config``: every field written in mid-traffic with rays spilled, with each refusal.
   * - R8
     - A BRESP or RRESP error left stale data that was later returned with status OK.
     - serious
     - A spill line stays in the buffer until its write response is OKAY and is retried up to three times, after which the ray is lost and ACTIVATE returns LOST. A read error answers every merged ACTIVATE with ERROR and returns the claimed slot.
     - ``spill_errors``: SLVERR and DECERR on chosen B and R responses.
   * - R9
     - The bank's cell area was taken as 3,400 um2, but its own flops (about 7,700 at ``QUEUE_DEPTH`` 8) take 2,800 um2 as scan flops, so a 128 x 96 um bank was about 62% full before repair.
     - serious
     - The bank outline is sized from the flop count with scan flops and set again from the first synthesis. The specification's count of about 8,900 flops gives about 138 x 102 um.
     - First synthesis with scan flops mapped, the utilization script on the placed and routed bank (55.2% on the final bank, in the run record "First routed pass of both levels"), and the CI floorplan check.
   * - R10
     - The spine could not carry its buses. The line-buffer macros block M1 to M4 over 46.8 um of a 56 um spine, and the nets across a cut through the east macro needed 142% of the tracks there.
     - serious
     - The spine height is set by counting the nets across each cut at no more than 70% of the tracks, with M2 at half and one broadcast refill bus, which gives about 86 um.
     - Top-level global routing after macro placement with no overflow in the spine, which the routed top reached (run record "First routed pass of both levels").
   * - R11
     - The port budgets were read from the clock pin, so 400 ps of insertion seemed to consume the AXI output budget. Counted from the mean arrival they do not, but port registers must lie within 45 ps of their level's mean arrival, and the north port wires run about 100 um over the banks on M7 with no buffer.
     - serious
     - The port registers sit at the spine's north edge under the north pins and beside the east AXI pins, balanced to the top's mean arrival, and the SDC counts budgets from the mean arrival.
     - Placed timing at SS with ideal clocks to every ``trv_``, ``shd_`` and ``axi_`` port, then the sign-off's SDC and clock checks after the tree, which pass on the routed top (run record "First routed pass of both levels").
   * - R12
     - The latency count left out the bank input register, which made a READ 8 cycles with no reserve.
     - minor
     - The crossbar is logic between the port input register and the bank input register, giving 6 cycles with 2 in reserve.
     - ``latency`` (``read_latency_cycles``) on RTL and on the final netlist.
   * - R13
     - At ``QUEUE_DEPTH`` 4 the credit loop closed in exactly 4 cycles, so one more register would cut each port to 0.8 accesses per cycle.
     - minor
     - The credit loop is at most 4 cycles and is counted stage by stage in the specification.
     - ``workload`` at ``QUEUE_DEPTH`` 8. Depth 4 has no covering run, because the testbench runs without parameter overrides.
   * - R14
     - With 32 merge entries, refill falls below half the line rate once the L2 read latency passes 256 cycles.
     - minor
     - The specification states the bound, 256 cycles for an entry including its own cycles outside L2, and the same bound for the write response of a spill line.
     - ``workload`` with the bench's L2 latency at the stated bound.
   * - S1
     - Several ACTIVATEs of one spilled ray merged on a refill and all received the handle, but the slot's pin count held one pin for all of them. One DEACTIVATE brought the count to zero, and the slot could be spilled while the other requesters still used the handle.
     - serious
     - The activation unit keeps its own pin on the claimed slot during the refill, sends one pin request per waiter, answers the waiters once they hold their pins, and then removes its own pin.
     - ``review``: ACTIVATEs of one spilled ray from both ports, DEACTIVATE from one, sweep made to run, then READ and WRITE from the others. The reference model's tests show the count after each step.
   * - S2
     - A requester could not tell an ACTIVATE response, which may come out of order, from a READ response that carries the same handle. CONFIG was answered through the ACTIVATE queue and could overtake earlier READs.
     - serious
     - Both ports return ``rsp_op`` with every response, and CONFIG is answered in request order with READ, WRITE, DEACTIVATE and RELEASE.
     - Every run checks ``rsp_op``. ``review`` READs a handle while a second ACTIVATE of its ray is outstanding, and ``config`` checks CONFIG's order among READs.
   * - S3
     - An ACTIVATE met a RELEASE of the same ray. Its pin found the slot freed and was treated as a refusal by the sweep, so the ACTIVATE waited for a spill that never came.
     - serious
     - The bank refuses a pin with SPILLING when the slot is busy with the ray's spill and with GONE when the slot is free or holds another ray. The activation unit replays the ACTIVATE from the ray table.
     - ``review``: RELEASE and ACTIVATE of one ray on the two ports, in the same cycle and a few cycles apart. The cycle at which the pin meets the free notice cannot be placed from the ports.
   * - S4
     - With every slot pinned, ACTIVATEs waiting for a slot filled the port's ACTIVATE queue. The port stopped accepting requests, so the DEACTIVATE that would have freed a slot could not enter, and under quiesce the waiting ACTIVATEs never finished and ``quiesce_ack`` never rose.
     - serious
     - An ACTIVATE is answered RETRY when no merge entry is free, and a waiting allocation is answered RETRY when spilling is disabled, when ``quiesce_req`` is high, or when every bank's sweep is exhausted.
     - ``review``: fill every slot with pinned rays, send more ACTIVATEs than the queue holds, then a DEACTIVATE, and the same with quiesce.
   * - S5
     - ``quiesce_ack`` could rise while a sweep was about to choose a victim. The spill started after the acknowledge, and the core reset that followed cut its AXI burst.
     - serious
     - Under quiesce the sweep chooses victims only for waiting allocations, and ``quiesce_ack`` waits until every bank's ``sweep_busy`` has fallen.
     - ``review`` with a high low-water mark so that the sweep is running when ``quiesce_req`` rises, then a core reset after the acknowledge, with the AXI protocol checker. Also ``core_reset``.
   * - S6
     - The 3-bit pin count wrapped to zero at the eighth holder of a slot, which made the slot a spill victim while eight requesters held its handle.
     - serious
     - An ACTIVATE that would be the eighth holder is answered RETRY and changes nothing. A merge entry takes at most 6 waiters, which with the unit's own pin fills the count exactly.
     - ``review``: eight ACTIVATEs of one resident ray, and seven of one spilled ray, checking the RETRY.

Cases suspected and not shown
-----------------------------

The reviewers also named cases that they suspected but could not show. Each is now defined by the specification or left to a run.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - case
     - where it is settled
     - test or run
   * - An MBIST run started or cut off by ``trst_n``
     - The specification's resets section: a TAP reset neither starts nor stops a run.
     - ``tap_reset`` and ``mbist``.
   * - Paths between ``tck`` and ``core_clk``
     - Asynchronous in every mode and bounded with ``set_max_delay``.
     - The sign-off's clock-domain crossing check, passed at both levels in ``release-1.3-4``.
   * - The clock trunk's unbuffered 100 um over ``u_bank2``
     - Clocking section, insertion budget.
     - The routed top's clock tree: the sign-off's electrical check, which holds the clock slew, passed in ``release-1.3-4``, and the own clock-tree check read 532.7 ps of insertion and 25.7 ps of skew.
   * - The ray-table read into the merge compare, timed on a typical-only SRAM view
     - Timed with the sign-off's derate for typical-only views.
     - Placed timing at the top met at SS with that derate (+19 ps worst, ideal clocks, run ``place-1``). Routed, the top met every mode at SS, TT and FF with +27.4 ps of setup in ``release-1.3-4``.
   * - The bank macros' address pins about 90 um from the bank's pin edge
     - Every bank input is registered inside the bank before it reaches a macro.
     - Placed timing of the bank met at SS (+21 ps worst, ideal clocks, run ``place-1``). Routed, the bank met every mode at SS, TT and FF with +4.0 ps of setup and +10.0 ps of hold in ``release-1.3-4``.

Findings of later work
----------------------

Work after the review changed the architecture in two places and found two further hazards. They were checked in the same way, with a concrete case each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - With the spine 85 um high, the nets that cross the vertical cut through the line buffer, counted from the synthesized top, need 138% of the tracks there. The top would not route.
     - serious
     - The spine is 129.6 um high, where the worst cut uses 65% of its tracks (at most 70% is allowed). The die grows to 322.6 x 377.5 um. Release 1.1 made the spine 102.33 um high with the line-buffer halves moved east (run record "Smaller top outline").
     - The flow's cut count on the placed top, and the top's global route. In release 1.3 (run ``top.fix-2``) the global route had no overflow and the worst cut uses 69.8% of its tracks.
   * - L2
     - The bank synthesized to 45,500 cells and 8,235 flops at a queue depth of 8, not 24,000 and 7,700. The plan's outline of 130 x 102 um would have been about 90% full before repair. The extra cells are the four 256-to-1 read ports into the slot state, the enable logic of every slot register, and the spill and refill registers that the plan's count left out.
     - serious
     - The queue depth is 4, the value in the accepted range nearest to the estimate, and the bank outline is set from the synthesized area at 54% (151.25 x 119.88 um). The cell count stays above the estimate and is reported, not cut.
     - The flow's floorplan check holds the placed bank to 54% utilization.
   * - L3
     - A bank registers ``cfg_quiesce`` and may still choose a victim in that cycle, and its ``sweep_busy`` shows the choice two cycles later. ``quiesce_ack`` could rise one cycle after the synchronized request, before the victim was visible, so a reset after the acknowledge could cut the spill's burst.
     - serious
     - ``quiesce_ack`` waits until the synchronized request has been high for four cycles.
     - ``quiesce`` and ``review``, with the AXI protocol checker. The exact cycle is reached only as far as random timing reaches it.
   * - L4
     - The ports close one cycle after ``mbist_active`` rises, so a request presented in that cycle is accepted and meets a macro that the March engine owns.
     - minor
     - No logic change: an MBIST run must be started while the design is idle, for example after ``quiesce_ack``, as the interface states. A run overwrites every macro, and the request ports stay closed until the next core reset.
     - ``mbist`` starts the run on an idle design and checks that the request ports stay closed afterwards.

Line-rate change
----------------

The top's sign-off on the frozen RTL missed the line rate (0.2375 lines a cycle against 0.25), and the change that followed was reviewed twice. R15 to R19 come from a review of the plan's change, which rejected a first sketch that freed a spill line after its beats and held the slot in the bank until the write response. V1 to V7 come from a review of the detailed change, by a reviewer who had only the requirements and the changed specification. The control unit's tests are in ``tests/unit/control``; the other names are testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R15
     - With the slot held until the write response, the free count lags a whole write round trip. At a low-water mark of 4 with 3 free and 30 parked slots, the sweep takes all 30 in one lap, and slots take about 255 cycles to come back, so refills wait up to 190 cycles for one.
     - serious
     - The bank frees the slot after the spill's second beat, as before. The line, not the slot, is held until the write response.
     - ``workload`` counts spills and refills apart and fails if spills exceed refills, fresh rays and releases by more than the free pool.
   * - R16
     - A failed spill with the bank holding the slot never frees it. With every write answered DECERR, 64 slots leak every 1,020 cycles until no ACTIVATE can be served.
     - serious
     - As R15. The retry comes from the buffer line, which is freed at the final response, and the slot is already free.
     - ``spill_decerr``: DECERR on every write for 20,000 cycles, checking that slots and lines return and that every ACTIVATE is answered.
   * - R17
     - A write ID equal to a buffer line that is reused before its response: a second ray's OKAY marks the first spilled, and its refill reads L2 before its own write has completed.
     - serious
     - The write ID is the line, and the line is held until its final write response, so an ID is never reused while outstanding.
     - The testbench's L2 model fails on a write ID reused while outstanding and on a refill read before the OKAY of the ray's own spill, in every run. ``test_line_pool`` in the control unit bench.
   * - R18
     - Refill stays capped by the merge table at 32 / (203 + own cycles), 0.115 at the measured 75 own cycles, and 16 owed answers a port allow 0.070 with every ACTIVATE on one port.
     - serious
     - The entry's own cycles are cut to about 20 (waiters pinned from a burst register, the entry freed at once), a port may owe 32 answers, and an ACTIVATE answer goes ahead of in-order answers at the port output while the response buffer keeps two entries free.
     - ``workload`` prints the refill hold, the owed answers' peak and the line rate, which must reach 0.25 at read 203 and write 242 cycles. ``one_port`` puts every ACTIVATE on the traversal port.
   * - R19
     - ``quiesce_ack`` can rise between a failed write response and its retry's AW, or before a sweep below its mark starts another spill, and a reset then cuts the burst.
     - serious
     - ``quiesce_ack`` also waits for no line held in the buffer and no retry pending. Under quiesce the sweep runs only for a waiting allocation.
     - ``quiesce_retry``: SLVERR on the last outstanding write when ``quiesce_req`` rises, checking that no AW follows the acknowledge.
   * - V1
     - A refill whose read returns an error takes a line with its first beat. If the line were freed only when read out to the bank, it would leak, and after 56 failed refills no spill could be granted.
     - serious
     - The line is freed when the failed read's second beat arrives. The design already did so, and the specification now states it.
     - ``test_failed_refills``: 70 refills answered SLVERR or DECERR, then 64 lines free, a 56-line spill burst and idle under quiesce. It fails on an engine that keeps the line.
   * - V2
     - The bank registers ``cfg_quiesce`` and can still choose a victim in the cycle in which the request arrives, and ``sweep_busy`` shows it a cycle later, so an acknowledge in that cycle would come before the spill.
     - serious
     - None needed: ``quiesce_ack`` already waits until the synchronized request has been high for four cycles (L3). The specification now states the rule and its reason.
     - ``test_reads_before_writes`` checks that no AWVALID or ARVALID is seen once the unit is quiesced. The cycle of the hand's step is not aimed at.
   * - V3
     - With AXI read interleaving, first beats of more than 8 IDs could take every kept line, and the next first beat would wait for a write response that such an L2 may order behind its reads.
     - serious
     - L2 must return each read burst's two beats with no beat of another ID between them (read data interleaving depth 1), stated in the Interface and Integration chapters. ``axi_rready`` then waits only for the banks. Taking the line at AR instead would cut spill to 32 lines and 0.125 lines a cycle.
     - ``test_reads_before_writes``: 56 spill lines held, every write response held while a read is outstanding, 32 refills, all answered within 388 cycles. With interleaved first beats the same test hangs.
   * - V4
     - The budget used 28 own cycles where the earlier microarchitecture measured 53 at full rate, which leaves exactly 0.25, and 32 owed answers do not cover a port that issues every ACTIVATE when answers wait behind in-order responses.
     - serious
     - The budget now uses the measured own cycles (about 20), and the answers' wait at the port output was cut from 43 cycles to 1 (R18).
     - ``workload`` and ``one_port`` print the refill hold and the owed answers' peak.
   * - V5
     - Every refill needs an ACTIVATE and a DEACTIVATE, so both ports at 1.0 READ and WRITE a cycle cannot also carry 0.25 lines a cycle.
     - serious
     - An access is any request that a port takes, ACTIVATE and DEACTIVATE included, and the specification states the workload's mix.
     - ``workload``.
   * - V6
     - The specification did not say whether 203 and 242 cycles are exact or bounds, whether read data may interleave, whether the workload injects errors, or how its window is chosen.
     - minor
     - The specification states the L2 model once: fixed latencies, no interleaving, no errors, a steady window of 4,000 cycles, and the number of ACTIVATEs that each port keeps outstanding.
     - ``workload``.
   * - V7
     - The microarchitecture said that a write response whose ID holds no line does no harm after a core reset, but once the line is taken again a stale OKAY would complete the new spill early.
     - minor
     - The claim is removed. L2's port must be reset with ``core_rst_n`` or only after ``quiesce_ack``, as the Integration chapter states.
     - None. No assertion checks that every write response follows its own AW and W.

Smaller top outline
-------------------

Release 1.1 makes the top's die 113,000 um2 or less with the RTL, the bank and the limits unchanged. R20 to R22 come from the review of the plan's change. F1 to F6 come from a review of the floorplan change itself, made before its first detailed route by a reviewer who had only the requirements, the specification and the change. The runs are recorded in the run record "Smaller top outline".

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R20
     - A 99 um spine with the line-buffer halves turned in place: the cut at x = 170 um still carries 2,977 nets (the east banks' spill buses, the AXI data, the crossbars) against 3,614 tracks, 82%, and the turned halves' 521 pins then cross every cut from x = 169 to 216 um. Meeting 70% there needs a 112.4 um spine and a 116,280 um2 die.
     - serious
     - The halves move with the spill engine to the east end, where the AXI nets and the east banks' shader pins end. Turning them in place was dropped.
     - ``outline-3``: on the placed top the cuts through the halves use 56.6% and 50.2% of their tracks and the centre 54.4%, and global routing ends with no overflow.
   * - R21
     - The floorplan script placed the ray table from the line buffer's position. With the halves moved east the column pair would land at x = 171 to 199 um, where every cut carries more than the 1,705 nets that a pair leaves room for at 99 um.
     - minor
     - The ray table has its own setting (``RAY_TABLE_X``) and stays at x = 62.19 to 89.71 um.
     - ``outline-3``: the cut through the ray table's east column is the worst of the spine, 1,771 nets on 69.2% of its tracks.
   * - R22
     - A die under about 350 um tall loses a bump row (42 bumps become 36, and the VDD feed points 315 become 270). Scaled by current per bump, the top's drop goes from 1.915% to about 2.23% against 2.15%.
     - serious
     - The target is 113,000 um2, a die of 350.19 um with seven bump rows, and the drop was run on the trial outline before the outline was fixed.
     - ``top.signoff-5`` on the trial outline: VDD 1.719% and VSS 1.511% against 2.15%, with the banks at their signed-off power. ``release-1.1``: 1.718% and 1.511%.
   * - F1
     - The change's own note put the eastern half 11.9 um from the core's east edge. It ends at x = 298.55 um, 20 um from the edge, so the AXI strip is wider than stated.
     - minor
     - The flow notes give the chosen position: with the column at x = 247.2 um (``LINE_BUFFER_X``) the eastern half ends 30 um from the core's east edge.
     - None needed.
   * - F2
     - The cut counter sampled every 5 um and took M2 at 7.5 tracks a row. At x = 89.6 um, inside the ray table's east column, the count with the specification's seven tracks a row is 66.7 to 68.4%, not the 65.4% reported at x = 85 um, and the margin to 70% is 1 to 2 um of spine.
     - minor
     - ``flow/spine_cuts.py`` counts M2 at seven tracks a row, and the cuts are counted every 0.25 um. The spine stays at 102.33 um.
     - ``outline-3``: 69.2% at x = 89.5 um.
   * - F3
     - The bump grid holds seven rows only by 0.19 um: one row less of spine (102.06 um) gives a 349.92 um die and six rows, and the drop of R22.
     - minor
     - None in the flow. The spine is a fixed setting, and the outline of 350.19 um is stated with its reason in the flow notes.
     - ``top.signoff-5``: the drop with seven rows, as for R22.
   * - F4
     - The floorplan script kept an unused centre, its comment still said that every size follows from the bank, and with absolute positions nothing kept a spine macro inside the spine: a bank narrower than 142.3 um would put the eastern half's halo past the core's edge.
     - minor
     - The unused value and the comment are corrected, and the floorplan stops when a spine macro and its halo leave the spine.
     - Seen to stop with the line buffer at x = 275.65 um: "u_control.u_engine.u_lines.u_high.u_macro and its halo leave the spine".
   * - F5
     - The specification still placed the line buffer at the centre of the spine and gave the old outline. The west banks' spill and refill pins are now 228.6 um from the line buffer's column, against 146.3 um before.
     - minor
     - The specification's floorplan and outline paragraphs describe the new outline.
     - Flat timing and the sign-off's slack on the longer buses: ``checks.outline-3`` and ``top.timing-6``.
   * - F6
     - The change's note gave no clock-tree or hold figures, though the tree is built before global routing, and a trial at x = 265.2 um showed -8.5 ps of hold at global route before repair.
     - minor
     - The record gives insertion, skew and hold, and the hold of the shift mode at FF, for the chosen outline.
     - ``checks.outline-3`` (insertion 548.1 ps, skew 22.8 ps, flat hold +12.2 ps) and ``top.timing-6`` (hold in the shift mode at FF +12.4 ps).

Outstanding AXI limits
----------------------

Release 1.2 added the CONFIG fields ``max_writes`` and ``max_reads``, which limit the AXI bursts outstanding, and was made as an ECO on the routed top of release 1.1. R23 to R27 come from a review of the plan's change by a reviewer who had the requirements, the plan and the released project and worked by reading. The review confirmed that the limits never bind at their reset values and that the argument for a read data interleaving depth of 1 still holds, since spill lines still stop at 56. The testbench runs are those of the patched testbench, on the ECO's RTL and its final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R23
     - The plan said that the released testbench passes unchanged. Its workload run checks the first CONFIG answer over all 128 bits against a word with bits 127:61 at zero, and the ECO answers with 56 in bits 77:72 and 32 in bits 85:80, so the run fails there. Random CONFIGs set bits 71:70 and 85:72 at random, so about 30% of them are refused where the testbench expects OK, and the rest set random limits.
     - serious
     - The testbench and the reference model are patched to read both fields back and to write zero in the bits that hold no field. The throughput figures come from the patched testbench at the reset values and must equal those of release 1.1. The Interface chapter states that those bits are written and read as zero.
     - The patched ``workload``, ``random`` and ``config`` runs. On the ECO's RTL at the reset values, in the testbench's own Verilator build, 1.0000 accesses a cycle on each port, 0.2795 lines a cycle and a read latency of 6 cycles, as in release 1.1. The sign-off's bench on the patched RTL gave the same figures, and its gate-level simulation of every run, the workload among them, passed on the final netlist (run ``eco1.signoff-3``).
   * - R24
     - Every run of the protocol model held at most one write (one line with no reserve, or two with a reserve of one), so a write limit of 1 never bound and a limit lowered under the present count was never reached. Each AXI transfer was one message, so a count from the raised valid was not modelled.
     - serious
     - The model raises a burst, has L2 accept it and answers it in separate steps, with both limits as constants. Two runs hold two bursts out and lower the limit from 2 to 1, within 300 s. They showed that a count from the handshake breaks the limit, so the design counts from the address queue (Model checking chapter, section "Outstanding limits"). The cases that do not fit are testbench runs.
     - ``protocol_write_limit`` and ``protocol_read_limit``, with the injected faults ``handshake_count`` and ``read_handshake_count``, which count from the handshake and are found. The testbench repeats the counterexample in the last phase of ``review``, and lowers ``max_writes`` from 56 to 1 with 56 lines held and ``max_reads`` to 1 with 32 reads out in the phase before it.
   * - R25
     - With ``max_writes`` 4 and ``max_reads`` 32 the plan's refill figure of 32 / 205 = 0.156 is wrong. Each refill needs a slot that a spill freed, and spill drains at about 4 / 245 = 0.016 lines a cycle.
     - minor
     - Each direction carries about min(``max_reads`` / 205, ``max_writes`` / 245) lines a cycle. The specification derives the formula and sets no target for it.
     - The ``RATE`` lines of the patched ``workload`` run give each direction's line rate beside the formula: 0.0192 and 0.0192 lines a cycle against 0.0195 at 56 and 4, 0.0400 and 0.0384 against 0.0390 at 16 and 8, and 0.0160 and 0.0168 against 0.0163 at 4 and 32 (testbench notes, section "Outstanding limits").
   * - R26
     - Continuous integration takes 19.2 to 19.5 minutes, set by the top's mutant check (17.4 minutes, about 31 GB). A second such check for the ECO level beside it is killed for memory, and after it the run takes about 37 minutes.
     - minor
     - Continuous integration runs the ECO level's source checks (lock, design, bench with coverage and mutants) and ``--early`` on its synthesis in place of the top's source checks, because the lock holds the top's RTL and testbench unchanged, and keeps the top's lock check.
     - Continuous integration on a clean clone of 0ed4570 with an empty HOME: 11 steps passed in 19.5 minutes, set by the ECO level's source checks (1,143 s). Two ECO layouts ran beside it. On a clean clone of 639a1c3 with nothing beside it, 11 steps passed in about 17 minutes, the ECO level's source checks taking 955 s.
   * - R27
     - The top's ``[[rebuilt]]`` entry compares ``handoff/genista_rpc.scandef`` with the top's chains, and the Test chapter named that file for the tester. An ECO chain file under that name fails the top's sign-off, and the old file is one position off and inverted once more behind each new flop.
     - minor
     - The ECO's chains are ``handoff/genista_rpc_eco1.scandef``, held to the stitched chains by the ECO level's own ``[[rebuilt]]`` entry and named in the Test chapter. The top's file stays that of release 1.1.
     - The scan shift and capture check on the ECO's final netlist with the chains of ``handoff/genista_rpc_eco1.scandef``: 90 chains, 40,002 flops, 446 shifts, no mismatch (run ``checks.eco1-1``).

The review also named cases that were suspected and not shown.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - case
     - where it is settled
     - test or run
   * - Gating the AR valid at its load changes the next state of the 96 refill-state flops, which lie on the top's worst path.
     - The gate acts where a burst leaves its address queue, and the late B and last R handshakes are registered before they reach the counts (Specification chapter, section "Outstanding AXI limits").
     - The ECO level's setup slack: +24.0 ps in every mode at SS, TT and FF (run ``eco1.signoff-3``), and +5.1 ps in flat timing over both levels (run ``checks.eco1-1``).
   * - The cut at x = 89.5 um has room for about 20 more nets if the configuration logic sits west of it.
     - The new cells are placed beside the cells they connect, with every released cell locked.
     - The ECO stage's incremental global route, which stops on overflow, and its router ended with no violation (run ``eco1-11``), and the sign-off's routing check passed (run ``eco1.signoff-3``).
   * - A clock leaf given a dozen new sinks may break the slew limit.
     - Each new flop hangs on the leaf of the flop that it follows in its chain, and no leaf takes more than two new flops.
     - The sign-off's electrical and clock checks on the ECO level passed, with a clock slew of at most 37.6 ps against 60 ps at TT, at ``u_control.u_engine.writes_held[5]`` (run ``eco1.signoff-3``).
   * - Fill that the ECO removes counts as moved in the frozen placement.
     - The ECO level's ``[frozen]`` table.
     - The sign-off's frozen check on the ECO level passed with 289 cells added, 10 removed, 38 resized and none moved (run ``eco1.signoff-3``).

Release 1.3
-----------

Release 1.3 rolls ECO 1 into the sources, lays the top out again from them and adds spare cells at both levels. R28 to R31 come from a review of the plan by one reviewer who had the requirements, the plan and the released project and worked by reading. It ran two released model tests against the merged model in a scratch copy, and confirmed that the chains stay within 5%, that the top's die follows from the bank's unchanged outline, that spare cells need no structure or equivalence entry, and that CI keeps one top-sized mutant run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R28
     - The bank's ``[frozen]`` table listed removed fill under ``except``. The check compares placement only for cells with signal pins, so fill never shows as a change, and an ``except`` name that matches no change fails the table.
     - serious
     - Only the new clock sinks, the 40 spare flops (``spare_g*_dff*``), are listed. Fill is not, and the spare stage removes no logic cell.
     - The bank's frozen check: ports, pins, pin order, outline, placement and clock tree unchanged with the spare flops excepted, 323 cells added, none removed or moved (run ``bank.spare-1``, and the release run ``release-1.3-3``).
   * - R29
     - The roll-in named ``rtl/``, ``tb/``, ``models/`` and ``model/`` but not ``tests/``. Two released model tests expect a CONFIG answer with bits 127:64 at zero and fail on the merged model, and ``tests/cases/trace_good.log`` holds the old answer.
     - serious
     - Everything that ECO 1's patches changed is rolled in, ``tests/`` included.
     - CI's reference-model step on the merged sources: 37 tests pass (CI on a clean clone of b18ccab, 9 of 9 steps passed).
   * - R30
     - About 1% of spares in the bank is 39 groups, 67 um2, which brings utilization to 55.9 to 56.0% of a 56% ceiling before any repair buffer.
     - serious
     - Exactly 20 groups in the bank, and its spare stage adds at most 60 um2, spares and repair together.
     - The own checks on the final bank: 20 groups, 40.5 um2 added (40.2 of spares, 3 hold buffers), utilization 55.8%, worst reach 20.0 um (``make -f checks/checks.mk spares utilization STAGE=final``, run ``release-1.3-3``).
   * - R31
     - No step connected a spare flop's SE. Scan flops get SE at the scan swap, before the top's spares exist, and stitching wires only SI and QN, so a floating SE would fail the structure check and put X into every shift load past the spare.
     - serious
     - ``create_spare_group`` connects SE when it creates a flop: at the top to the ``scan_en`` net whose driver is nearest at the first placement, which repair then buffers, and in the bank to the nearest net that already drives scan flops' SE.
     - The own spare check (SE reaches ``scan_en`` through buffers on 114 of 114 top and 40 of 40 bank spare flops), the sign-off's structure check, and the scan shift and capture simulation through all 90 chains with the spare flops in them (run ``release-1.3-3``).

The review also named cases that were suspected and not shown.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - case
     - where it is settled
     - test or run
   * - New sinks on the bank's clock leaves delay the launch of untouched paths, which a repair of the touched nets cannot mend.
     - Each group's flops hang on a leaf whose flops keep 10 ps of setup on the paths they launch and of hold on the paths they capture, one group a leaf.
     - The bank's setup went from +0.3 to +4.0 ps and its hold from +13.3 to +10.0 ps at FF in the sign-off's timing (run ``bank.spare-1``).
   * - The spine cut at x = 89.5 um has room for about 20 nets, and the limits' 12 configuration bits cross the spine.
     - The top is placed again with the merged RTL, so the configuration logic is placed with the rest.
     - The spine cuts counted on the new placement (run record "Release 1.3").
