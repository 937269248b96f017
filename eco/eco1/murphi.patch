diff -ruN a/model/murphi/Makefile b/model/murphi/Makefile
--- a/model/murphi/Makefile
+++ b/model/murphi/Makefile
@@ -6,7 +6,8 @@
 OUT ?= $(abspath ../../build/murphi)
 
 # checks: model and the constants that differ from the model's own
-checks := protocol_ports protocol_lines protocol_quiesce protocol_shared protocol_slots activation_trv activation_shd activation_entries
+checks := protocol_ports protocol_lines protocol_quiesce protocol_shared protocol_slots protocol_write_limit protocol_read_limit \
+          activation_trv activation_shd activation_entries
 protocol_ports_model := protocol.m
 protocol_ports_set :=
 protocol_lines_model := protocol.m
@@ -17,6 +18,10 @@
 protocol_shared_set := AGENTS=3 RAYS=3 VERSIONS=1 WRITES=false SPILL_TRIES=1 PORT_DEPTH=4 NOTICE_DEPTH=2 PIN_DEPTH=4
 protocol_slots_model := protocol.m
 protocol_slots_set := SLOTS=2 RAYS=3 ENTRIES=2 VERSIONS=1 SPILL_TRIES=1 PIN_DEPTH=4
+protocol_write_limit_model := protocol.m
+protocol_write_limit_set := SLOTS=2 RAYS=3 LINES=3 RESERVE=1 VERSIONS=1 WRITES=false SPILL_TRIES=1 PIN_DEPTH=4 MAX_WRITES=2 LOWERED_WRITES=1
+protocol_read_limit_model := protocol.m
+protocol_read_limit_set := SLOTS=2 RAYS=3 ENTRIES=2 VERSIONS=1 WRITES=false SPILL_TRIES=1 PIN_DEPTH=4 MAX_READS=2 LOWERED_READS=1
 activation_trv_model := activation.m
 activation_trv_set :=
 activation_shd_model := activation.m
@@ -26,7 +31,8 @@
 
 # faults: check that shows each, and the message that it must fail with
 faults := pin_ignored early_refill unpin_bypass port_blocks quiesce_sweep shared_pin gone_waits no_full \
-          own_pin_kept disable_race early_handover no_reserve table_bypass merge_bypass claim_block pipeline_own_pin
+          own_pin_kept disable_race early_handover no_reserve handshake_count read_handshake_count \
+          table_bypass merge_bypass claim_block pipeline_own_pin
 pin_ignored_check := protocol_ports
 pin_ignored_set := FAULT=1
 pin_ignored_message := a live handle names a valid, idle slot
@@ -63,6 +69,12 @@
 no_reserve_check := protocol_lines
 no_reserve_set := FAULT=12
 no_reserve_message := spill lines leave the reserve to refill data
+handshake_count_check := protocol_write_limit
+handshake_count_set := FAULT=13
+handshake_count_message := L2 holds no more writes than the limit in force when each was raised
+read_handshake_count_check := protocol_read_limit
+read_handshake_count_set := FAULT=14
+read_handshake_count_message := L2 holds no more reads than the limit in force when each was raised
 table_bypass_check := activation_trv
 table_bypass_set := FAULT=1
 table_bypass_message := deadlock
diff -ruN a/model/murphi/protocol.m b/model/murphi/protocol.m
--- a/model/murphi/protocol.m
+++ b/model/murphi/protocol.m
@@ -19,6 +19,12 @@
   QUIESCE: false;
   CONFIG: false;
 
+  -- outstanding bursts, at reset and after a CONFIG that lowers the limit
+  MAX_WRITES: LINES - RESERVE;
+  MAX_READS: ENTRIES;
+  LOWERED_WRITES: MAX_WRITES;
+  LOWERED_READS: MAX_READS;
+
   PORT_DEPTH: 2;
   PIN_DEPTH: 3;
   NOTICE_DEPTH: 1;
@@ -36,6 +42,8 @@
   FAULT_DISABLE_RACE: 10;
   FAULT_EARLY_HANDOVER: 11;
   FAULT_NO_RESERVE: 12;
+  FAULT_HANDSHAKE_COUNT: 13;
+  FAULT_READ_HANDSHAKE_COUNT: 14;
 
 type
   ray_t: scalarset(RAYS);
@@ -47,6 +55,8 @@
   count_t: 0..PIN_MAX;
   version_t: 0..VERSIONS-1;
   tries_t: 0..SPILL_TRIES;
+  writes_t: 0..LINES;
+  reads_t: 0..ENTRIES;
 
   op_t: enum { OP_ACTIVATE, OP_WRITE, OP_DEACTIVATE, OP_RELEASE };
   status_t: enum { STATUS_OK, STATUS_RETRY, STATUS_ERROR, STATUS_LOST };
@@ -58,9 +68,9 @@
   agent_phase_t: enum { AGENT_IDLE, AGENT_ACTIVATING, AGENT_HOLDING };
   ending_t: enum { ENDING_NONE, ENDING_DEACTIVATE, ENDING_RELEASE };
   context_phase_t: enum { CONTEXT_NONE, CONTEXT_REPLAY, CONTEXT_PIN_WAIT, CONTEXT_WAITER, CONTEXT_WAITER_PIN };
-  entry_phase_t: enum { ENTRY_IDLE, ENTRY_WAIT_SPILL, ENTRY_WAIT_SLOT, ENTRY_READ_PENDING, ENTRY_READ_OUT,
+  entry_phase_t: enum { ENTRY_IDLE, ENTRY_WAIT_SPILL, ENTRY_WAIT_SLOT, ENTRY_READ_PENDING, ENTRY_READ_RAISED, ENTRY_READ_OUT,
                         ENTRY_FILL_PENDING, ENTRY_FILL_OUT, ENTRY_PINNING };
-  line_phase_t: enum { LINE_IDLE, LINE_HELD, LINE_OUT, LINE_REFILL };
+  line_phase_t: enum { LINE_IDLE, LINE_HELD, LINE_RAISED, LINE_OUT, LINE_REFILL };
 
   -- data is a ray tag and a version, undefined where the contents are
   data_t: record
@@ -99,6 +109,7 @@
     slot: slot_t;
     refill: boolean;
     line: line_t;
+    limit: reads_t;
   end;
 
   slot_r: record
@@ -126,6 +137,7 @@
     ray: ray_t;
     data: data_t;
     tries: tries_t;
+    limit: writes_t;
   end;
 
 var
@@ -154,6 +166,12 @@
   line: array [line_t] of line_r;
   l2: array [ray_t] of data_t;
 
+  -- bursts counted from the raise to the response, and the limits in force
+  writes_out: writes_t;
+  reads_out: reads_t;
+  write_limit: writes_t;
+  read_limit: reads_t;
+
   spill_enable: boolean;
   quiesce_req: boolean;
   quiesce_ack: boolean;
@@ -342,7 +360,8 @@
 
 function OwnsPin(e: entry_t): boolean;
 begin
-  return entry[e].phase = ENTRY_READ_PENDING | entry[e].phase = ENTRY_READ_OUT |
+  return entry[e].phase = ENTRY_READ_PENDING | entry[e].phase = ENTRY_READ_RAISED |
+         entry[e].phase = ENTRY_READ_OUT |
          entry[e].phase = ENTRY_FILL_PENDING | entry[e].phase = ENTRY_FILL_OUT |
          entry[e].phase = ENTRY_PINNING;
 end;
@@ -470,6 +489,32 @@
   return n;
 end;
 
+-- bursts that L2 holds
+
+function WritesHeld(): writes_t;
+var n: writes_t;
+begin
+  n := 0;
+  for l: line_t do
+    if line[l].phase = LINE_OUT then
+      n := n + 1;
+    end;
+  end;
+  return n;
+end;
+
+function ReadsHeld(): reads_t;
+var n: reads_t;
+begin
+  n := 0;
+  for e: entry_t do
+    if entry[e].phase = ENTRY_READ_OUT then
+      n := n + 1;
+    end;
+  end;
+  return n;
+end;
+
 -- answers
 
 procedure Answer(a: agent_t; status: status_t; s: slot_t);
@@ -680,7 +725,8 @@
          (forall e: entry_t do entry[e].phase = ENTRY_IDLE end) &
          (forall l: line_t do line[l].phase = LINE_IDLE end) &
          pin_count = 0 & answer_count = 0 & isundefined(victim) &
-         !refill_buffer_valid & !refill_done_valid;
+         !refill_buffer_valid & !refill_done_valid &
+         writes_out = 0 & reads_out = 0;
 end;
 
 function SpillActive(): boolean;
@@ -735,6 +781,10 @@
     undefine line[l];
     line[l].phase := LINE_IDLE;
   end;
+  writes_out := 0;
+  reads_out := 0;
+  write_limit := MAX_WRITES;
+  read_limit := MAX_READS;
   spill_enable := true;
   quiesce_req := false;
   quiesce_ack := false;
@@ -922,17 +972,30 @@
     entry[e].phase := ENTRY_WAIT_SLOT;
   end;
 
-  rule "merge entry sends its read"
-    entry[e].phase = ENTRY_READ_PENDING
+  rule "merge entry raises its read"
+    entry[e].phase = ENTRY_READ_PENDING & reads_out < read_limit
   ==>
     for l: line_t do
-      if line[l].phase = LINE_HELD | line[l].phase = LINE_OUT then
+      if line[l].phase = LINE_HELD | line[l].phase = LINE_RAISED | line[l].phase = LINE_OUT then
         if line[l].ray = entry[e].ray then
           error "refill read issued before the spill's write response";
         end;
       end;
     end;
+    entry[e].phase := ENTRY_READ_RAISED;
+    entry[e].limit := read_limit;
+    if FAULT != FAULT_READ_HANDSHAKE_COUNT then
+      reads_out := reads_out + 1;
+    end;
+  end;
+
+  rule "L2 accepts the read"
+    entry[e].phase = ENTRY_READ_RAISED
+  ==>
     entry[e].phase := ENTRY_READ_OUT;
+    if FAULT = FAULT_READ_HANDSHAKE_COUNT then
+      reads_out := reads_out + 1;
+    end;
   end;
 
   -- a refill takes a line only when its data arrives
@@ -947,11 +1010,14 @@
     line[l].data := l2[entry[e].ray];
     entry[e].line := l;
     entry[e].phase := ENTRY_FILL_PENDING;
+    undefine entry[e].limit;
+    reads_out := reads_out - 1;
   end;
 
   rule "L2 answers the read with an error"
     entry[e].phase = ENTRY_READ_OUT
   ==>
+    reads_out := reads_out - 1;
     AnswerWaiters(e, STATUS_ERROR);
     SendUnpin(PIN_DROP, entry[e].slot, entry[e].ray);
     undefine ray_table[entry[e].ray].slot;
@@ -1153,11 +1219,25 @@
     undefine victim;
   end;
 
-  rule "spill engine sends the write burst"
-    line[l].phase = LINE_HELD
+  -- the write leaves its address queue, and counts from here
+  rule "spill engine raises the write"
+    line[l].phase = LINE_HELD & writes_out < write_limit
   ==>
-    line[l].phase := LINE_OUT;
+    line[l].phase := LINE_RAISED;
     line[l].tries := line[l].tries + 1;
+    line[l].limit := write_limit;
+    if FAULT != FAULT_HANDSHAKE_COUNT then
+      writes_out := writes_out + 1;
+    end;
+  end;
+
+  rule "L2 accepts the write"
+    line[l].phase = LINE_RAISED
+  ==>
+    line[l].phase := LINE_OUT;
+    if FAULT = FAULT_HANDSHAKE_COUNT then
+      writes_out := writes_out + 1;
+    end;
   end;
 
   rule "L2 answers the write with OKAY"
@@ -1166,6 +1246,7 @@
   var r: ray_t;
       e: 0..ENTRIES;
   begin
+    writes_out := writes_out - 1;
     r := line[l].ray;
     if ray_table[r].state != RAY_SPILLING & FAULT != FAULT_EARLY_REFILL then
       error "write response for a ray that is not spilling";
@@ -1190,9 +1271,11 @@
   var r: ray_t;
       e: 0..ENTRIES;
   begin
+    writes_out := writes_out - 1;
     r := line[l].ray;
     if line[l].tries < SPILL_TRIES then
       line[l].phase := LINE_HELD;
+      undefine line[l].limit;
     else
       e := FindEntry(r);
       if e < ENTRIES then
@@ -1248,6 +1331,19 @@
   spill_enable := true;
 end;
 
+-- lowering a limit cancels nothing
+rule "CONFIG lowers the write limit"
+  write_limit != LOWERED_WRITES
+==>
+  write_limit := LOWERED_WRITES;
+end;
+
+rule "CONFIG lowers the read limit"
+  read_limit != LOWERED_READS
+==>
+  read_limit := LOWERED_READS;
+end;
+
 -- properties
 
 invariant "a live handle names a valid, idle slot that holds its ray"
@@ -1277,6 +1373,27 @@
 invariant "no ray is spilled while spilling is disabled"
   !spill_enable -> !SpillActive();
 
+invariant "L2 holds no more writes than the limit in force when each was raised"
+  forall l: line_t do
+    line[l].phase = LINE_OUT -> WritesHeld() <= line[l].limit
+  end;
+
+invariant "L2 holds no more reads than the limit in force when each was raised"
+  forall e: entry_t do
+    entry[e].phase = ENTRY_READ_OUT -> ReadsHeld() <= entry[e].limit
+  end;
+
+invariant "both counts are zero when no burst is out"
+  ((forall l: line_t do line[l].phase != LINE_RAISED & line[l].phase != LINE_OUT end) -> writes_out = 0) &
+  ((forall e: entry_t do entry[e].phase != ENTRY_READ_RAISED & entry[e].phase != ENTRY_READ_OUT end) -> reads_out = 0);
+
+-- a lowered limit must be reached below the present count, or the run proves nothing about it
+cover "the write limit is lowered below the present count"
+  LOWERED_WRITES = MAX_WRITES | writes_out > write_limit;
+
+cover "the read limit is lowered below the present count"
+  LOWERED_READS = MAX_READS | reads_out > read_limit;
+
 ruleset a: agent_t do
   liveness "every request of a requester is answered"
     agent[a].phase = AGENT_IDLE |
