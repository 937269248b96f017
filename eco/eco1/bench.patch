diff -ruN a/model/check_trace.py b/model/check_trace.py
--- a/model/check_trace.py
+++ b/model/check_trace.py
@@ -10,7 +10,7 @@
     ACTIVATE, CONFIG, DEACTIVATE, ERROR, LOST, OK, OP_NAMES, PIN_MAX, RAY_FREE, RAY_LOST,
     RAY_MASK, RAY_RESIDENT, RAY_SPILLED, READ, RELEASE, RETRY, SPILL_ATTEMPTS, SPILL_ID_BASE,
     STATUS_NAMES, WORD_MASK, WRITE, MERGE_ENTRIES, MERGE_WAITERS, Ray, RpcModel, Slot,
-    apply_config, axi_failed, config_touches_spill, decode_config,
+    apply_config, axi_failed, config_touches_spill, config_value_refused,
 )
 
 PORTS = ("trv", "shd")
@@ -471,10 +471,8 @@
         if op.port != SHADER:
             return [(state, (ERROR, op.handle, 0))]
         results = []
-        fields = decode_config(op.data)
         touches = config_touches_spill(op.data)
-        zero_mark = bool(fields["mask"] & 0x10) and fields["low_water"] == 0
-        if zero_mark:
+        if config_value_refused(op.data):
             return [(state, (ERROR, op.handle, state.m.config.word()))]
 
         status, config = apply_config(state.m.config, op.data, False)
diff -ruN a/model/rpc_model.py b/model/rpc_model.py
--- a/model/rpc_model.py
+++ b/model/rpc_model.py
@@ -58,6 +58,12 @@
 CFG_MASK_QOS = 1 << 3
 CFG_MASK_LOW_WATER = 1 << 4
 CFG_MASK_ENABLE = 1 << 5
+CFG_MASK_MAX_WRITES = 1 << 6
+CFG_MASK_MAX_READS = 1 << 7
+
+# outstanding AXI limits, largest values and reset values
+MAX_WRITES = 56
+MAX_READS = 32
 
 
 def bank_of(handle):
@@ -97,6 +103,8 @@
     qos: int = 0
     low_water: int = 4
     enable: bool = False
+    max_writes: int = MAX_WRITES
+    max_reads: int = MAX_READS
 
     def word(self):
         return (self.base
@@ -104,7 +112,9 @@
                 | self.prot << 44
                 | self.qos << 48
                 | self.low_water << 52
-                | int(self.enable) << 60)
+                | int(self.enable) << 60
+                | self.max_writes << 72
+                | self.max_reads << 80)
 
 
 def decode_config(data):
@@ -115,10 +125,24 @@
         "qos": (data >> 48) & 0xF,
         "low_water": (data >> 52) & 0xFF,
         "enable": bool((data >> 60) & 1),
-        "mask": (data >> 64) & 0x3F,
+        "mask": (data >> 64) & 0xFF,
+        "max_writes": (data >> 72) & 0x3F,
+        "max_reads": (data >> 80) & 0x3F,
     }
 
 
+def config_value_refused(data):
+    """True when the packet writes a value that is never accepted: a low-water mark of 0, or a
+    limit of 0 or above its largest value."""
+    fields = decode_config(data)
+    mask = fields["mask"]
+    if mask & CFG_MASK_LOW_WATER and fields["low_water"] == 0:
+        return True
+    if mask & CFG_MASK_MAX_WRITES and not 1 <= fields["max_writes"] <= MAX_WRITES:
+        return True
+    return bool(mask & CFG_MASK_MAX_READS and not 1 <= fields["max_reads"] <= MAX_READS)
+
+
 def config_touches_spill(data):
     """True when the packet writes the base, or writes enable with 0."""
     fields = decode_config(data)
@@ -133,7 +157,7 @@
     """
     fields = decode_config(data)
     mask = fields["mask"]
-    if mask & CFG_MASK_LOW_WATER and fields["low_water"] == 0:
+    if config_value_refused(data):
         return ERROR, config
     if away and config_touches_spill(data):
         return ERROR, config
@@ -150,6 +174,10 @@
         updates["low_water"] = fields["low_water"]
     if mask & CFG_MASK_ENABLE:
         updates["enable"] = fields["enable"]
+    if mask & CFG_MASK_MAX_WRITES:
+        updates["max_writes"] = fields["max_writes"]
+    if mask & CFG_MASK_MAX_READS:
+        updates["max_reads"] = fields["max_reads"]
     return OK, config._replace(**updates)
 
 
diff -ruN a/tb/tb_genista_rpc.sv b/tb/tb_genista_rpc.sv
--- a/tb/tb_genista_rpc.sv
+++ b/tb/tb_genista_rpc.sv
@@ -364,6 +364,17 @@
     end
   endfunction
 
+  // No burst is raised while the bursts raised before it and not yet answered reach the limit in
+  // force when it left its queue, so at every raise the bursts raised and not answered are at most
+  // the largest limit in force since the raise before it. Bursts already out when a limit is lowered
+  // may stay above the new one, and L2 never holds more than these.
+  function automatic void limits_check();
+    assert (l2.writes_seen <= l2.writes_allowed)
+      else fail($sformatf("%0d writes raised and not answered, the limit allows %0d", l2.writes_seen, l2.writes_allowed));
+    assert (l2.reads_seen <= l2.reads_allowed)
+      else fail($sformatf("%0d reads raised and not answered, the limit allows %0d", l2.reads_seen, l2.reads_allowed));
+  endfunction
+
   function automatic void quiesce_check();
     if (quiesce_req)
       quiesce_edges++;
@@ -477,6 +488,7 @@
             fail($sformatf("%s_req_ready is %b while scan_mode is high", port_name(p), req_ready[p]));
       port_handshakes();
       axi_step();
+      limits_check();
       quiesce_check();
       if (window_on) begin
         window_cycles++;
@@ -594,7 +606,7 @@
       fail($sformatf("%0d requests still outstanding after %0d cycles", model.outstanding(), limit));
   endtask
 
-  task automatic configure(config_t value, logic [5:0] mask, logic [1:0] status);
+  task automatic configure(config_t value, logic [7:0] mask, logic [1:0] status);
     bench_request q;
     call(1, OP_CONFIG, '0, '0, config_request(value, mask), q);
     expect_status(q, status, "CONFIG");
@@ -609,6 +621,15 @@
     configure(value, 6'b110001, STATUS_OK);
   endtask
 
+  // the base is left alone, because it cannot change while rays are in L2
+  task automatic spill_at(logic [7:0] low_water);
+    config_t value;
+    value = model.cfg;
+    value.low_water = low_water;
+    value.enable = 1'b1;
+    configure(value, 6'b110000, STATUS_OK);
+  endtask
+
   task automatic set_low_water(logic [7:0] low_water);
     config_t value;
     value = model.cfg;
@@ -709,11 +730,12 @@
 
   logic [39:0] spill_base = 40'h12_3450_0000;
 
-  task automatic start_random_traffic(int ray_count, int hold_limit, int ray_first = 0);
+  task automatic start_random_traffic(int ray_count, int hold_limit, int ray_first = 0, int limit_percent = 0);
     random_traffic source;
     source = new(model, rng, ray_count);
     source.ray_first = ray_first;
     source.hold_limit = hold_limit;
+    source.limit_percent = limit_percent;
     traffic = source;
     auto_traffic = 1'b1;
   endtask
@@ -732,6 +754,9 @@
     l2.write_latency_max = 24;
     l2.aw_ready_percent = 100;
     l2.write_answer_period = 0;
+    l2.read_answer_period = 0;
+    l2.hold_writes = 1'b0;
+    l2.hold_reads = 1'b0;
     l2.w_ready_percent = 100;
     l2.ar_ready_percent = 100;
     l2.beat_gap_percent = 0;
@@ -986,13 +1011,15 @@
     value.low_water = 8'(rng.range(16, 160));
     value.enable = 1'b1;
     configure(value, 6'b111111, STATUS_OK);
-    start_random_traffic(seed == 1 ? 1536 : 2048, seed == 1 ? 140 : 220);
+    start_random_traffic(seed == 1 ? 1536 : 2048, seed == 1 ? 140 : 220, 0, seed == 1 ? 0 : 30);
     wait_cycles(cycles);
     stop_traffic();
     check_held_rays();
     note($sformatf("retries with no pinned ray: %0d", model.retry_unforced));
     if (model.spills == 0 || model.refills == 0)
       fail($sformatf("random traffic made %0d spills and %0d refills, both are needed", model.spills, model.refills));
+    if (seed == 1)
+      limits_at_one();
   endtask
 
   // spill and refill with L2 errors
@@ -1215,6 +1242,7 @@
     value.low_water = 8'd0;
     value.qos = 4'd3;
     configure(value, 6'b011000, STATUS_ERROR);
+    config_limits();
 
     // order among READs
     activate_ray(1, 10, handle);
@@ -1255,9 +1283,12 @@
       value.prot = 3'(rng.next());
       value.qos = 4'(rng.next());
       value.low_water = 8'(rng.range(1, 255));
-      configure(value, 6'b011110, STATUS_OK);
+      value.max_writes = 6'(rng.range(4, MAX_WRITES));
+      value.max_reads = 6'(rng.range(4, MAX_READS));
+      configure(value, 8'b11011110, STATUS_OK);
       wait_cycles(300);
     end
+    set_limits(MAX_WRITES, MAX_READS);
     stop_traffic();
 
     // nothing in L2
@@ -1344,6 +1375,81 @@
     round_trips(0, 16);
   endtask
 
+  task automatic set_limits(int writes, int reads, logic [1:0] status = STATUS_OK);
+    config_t value;
+    value = model.cfg;
+    value.max_writes = 6'(writes);
+    value.max_reads = 6'(reads);
+    configure(value, 8'b11000000, status);
+  endtask
+
+  // Each limit alone and together, refusals beside other fields, values ignored under a clear mask
+  // bit, and a CONFIG on the traversal port. Every answer is compared over all 128 bits.
+  task automatic config_limits();
+    config_t value;
+    config_t kept;
+    bench_request q;
+    int bad_writes[3];
+    int bad_reads[3];
+    bad_writes = '{0, MAX_WRITES + 1, 63};
+    bad_reads = '{0, MAX_READS + 1, 63};
+    configure(model.cfg, 8'b0, STATUS_OK);
+    if (model.cfg.max_writes != 6'(MAX_WRITES) || model.cfg.max_reads != 6'(MAX_READS))
+      fail("the limits do not read back as their reset values");
+
+    // alone and together
+    value = model.cfg;
+    value.max_writes = 6'd1;
+    configure(value, 8'b01000000, STATUS_OK);
+    value.max_reads = 6'd1;
+    configure(value, 8'b10000000, STATUS_OK);
+    value.max_writes = 6'(MAX_WRITES);
+    value.max_reads = 6'(MAX_READS);
+    configure(value, 8'b11000000, STATUS_OK);
+    value.max_writes = 6'd17;
+    value.max_reads = 6'd9;
+    configure(value, 8'b11000000, STATUS_OK);
+
+    // refused, with another field in the same CONFIG
+    foreach (bad_writes[i]) begin
+      kept = model.cfg;
+      value = model.cfg;
+      value.max_writes = 6'(bad_writes[i]);
+      value.low_water = 8'd99;
+      value.qos = 4'd6;
+      configure(value, 8'b01011000, STATUS_ERROR);
+      if (model.cfg != kept)
+        fail($sformatf("a refused max_writes of %0d changed the configuration", bad_writes[i]));
+    end
+    foreach (bad_reads[i]) begin
+      kept = model.cfg;
+      value = model.cfg;
+      value.max_reads = 6'(bad_reads[i]);
+      value.cache = 4'b0111;
+      value.max_writes = 6'd3;
+      configure(value, 8'b11000010, STATUS_ERROR);
+      if (model.cfg != kept)
+        fail($sformatf("a refused max_reads of %0d changed the configuration", bad_reads[i]));
+    end
+
+    // out-of-range values with their mask bits clear are not fields written
+    value = model.cfg;
+    value.max_writes = 6'd0;
+    value.max_reads = 6'd63;
+    value.low_water = 8'd40;
+    configure(value, 8'b00010000, STATUS_OK);
+    value = model.cfg;
+    value.max_writes = 6'd63;
+    value.max_reads = 6'd0;
+    configure(value, 8'b00000000, STATUS_OK);
+    call(0, OP_CONFIG, '0, '0, config_request(config_reset(), 8'b11111111), q);
+    expect_status(q, STATUS_ERROR, "CONFIG with both limits on the traversal port");
+    configure(model.cfg, 8'b0, STATUS_OK);
+    if (model.cfg.max_writes != 6'd17 || model.cfg.max_reads != 6'd9)
+      fail($sformatf("limits read back as %0d and %0d, expected 17 and 9", model.cfg.max_writes, model.cfg.max_reads));
+    set_limits(MAX_WRITES, MAX_READS);
+  endtask
+
   // review cases, through the ports only
 
   task automatic signature_words(int ray, output logic [127:0] words[4]);
@@ -1792,6 +1898,8 @@
     review_full_cache();
     review_quiesce_sweep();
     held_victims();
+    limits_lowered();
+    limits_lowered_before_ready();
   endtask
 
   // ACTIVATE of every victim held behind a full line buffer
@@ -1913,6 +2021,7 @@
     check_held_rays();
     if (model.refills == 0)
       fail("no refill after the resets");
+    limits_reset();
   endtask
 
   // quiesce
@@ -1946,6 +2055,7 @@
     wait_cycles(1500);
     stop_traffic();
     check_held_rays();
+    limits_quiesce();
   endtask
 
   // R19 write failed as quiesce_req rises
@@ -2298,6 +2408,8 @@
       fail($sformatf("%0.4f lines per cycle at read %0d and write %0d cycles, below 0.25", line_rate, read_bound, write_bound));
     if (activate_port >= 0 && model.activates[1 - activate_port].size() + window_owed_peak[1 - activate_port] > 0)
       fail($sformatf("the %s port issued ACTIVATEs in the one-port window", port_name(1 - activate_port)));
+    if (activate_port < 0)
+      rate_at_limits(load);
 
     load.running = 1'b0;
     auto_traffic = 1'b0;
@@ -2306,6 +2418,45 @@
     check_held_rays();
   endtask
 
+  // Little's law gives min(max_reads / 205, max_writes / 245) lines a cycle in each direction, since
+  // every refill needs a slot that a spill freed. L2 holds a write 242 cycles and a read 203, so a
+  // window can count at most the limit times (cycles / latency + 1) lines while the limit holds.
+  // The free slots left from the full rate let refill run ahead of spill for about 2,000 cycles at
+  // a write limit of 4, so that setting comes last and settles longest.
+  task automatic rate_at_limits(workload_traffic load);
+    int settings[3][3];
+    settings = '{'{56, 4, 1000}, '{16, 8, 1000}, '{4, 32, 3000}};
+
+    // ACTIVATE answers wait on the slow direction, so fewer are kept open to stay within the request watchdog
+    load.activate_limit = 6;
+    foreach (settings[i]) begin
+      int writes;
+      int reads;
+      real spill_rate;
+      real refill_rate;
+      real formula;
+      writes = settings[i][0];
+      reads = settings[i][1];
+      set_limits(writes, reads);
+      wait_cycles(settings[i][2]);
+      measure(2500);
+      spill_rate = real'(window_spills) / real'(window_cycles);
+      refill_rate = real'(window_refills) / real'(window_cycles);
+      formula = real'(reads) / 205.0 < real'(writes) / 245.0 ? real'(reads) / 205.0 : real'(writes) / 245.0;
+      note($sformatf("limits %0d and %0d: %0.4f spill and %0.4f refill lines per cycle, %0.4f by the formula, %0.4f and %0.4f requests per cycle",
+                     writes, reads, spill_rate, refill_rate, formula,
+                     real'(window_accesses[0]) / real'(window_cycles), real'(window_accesses[1]) / real'(window_cycles)));
+      $display("RATE max_writes=%0d max_reads=%0d spill=%0.4f refill=%0.4f formula=%0.4f", writes, reads, spill_rate, refill_rate, formula);
+      if (window_spills > longint'(writes) * (window_cycles / 242 + 1))
+        fail($sformatf("%0d write responses in %0d cycles, more than %0d writes outstanding allow", window_spills, window_cycles, writes));
+      if (window_refills > longint'(reads) * (window_cycles / 203 + 1))
+        fail($sformatf("%0d refills in %0d cycles, more than %0d reads outstanding allow", window_refills, window_cycles, reads));
+      if (window_spills == 0 || window_refills == 0)
+        fail($sformatf("no spill or no refill at limits %0d and %0d", writes, reads));
+    end
+    set_limits(MAX_WRITES, MAX_READS);
+  endtask
+
   // TAP
 
   // TAP controller walk
@@ -3159,20 +3310,376 @@
       fail($sformatf("%s read %08h, expected %08h", what, value, TAP_IDCODE_VALUE));
   endtask
 
+  // outstanding limits
+
+  task automatic park_rays(int first, int count);
+    int rays[$];
+    bench_request q;
+    for (int r = first; r < first + count; r++)
+      rays.push_back(r);
+    activate_batch(rays);
+    foreach (rays[i]) begin
+      int r;
+      int port;
+      r = rays[i];
+      if (model.pins[r] == 0)
+        continue;
+      port = model.port_pins[0][r] > 0 ? 0 : 1;
+      for (int w = 0; w < 4; w++)
+        q = send(port, OP_WRITE, model.handle_of[r], 2'(w), rng.word());
+      q = send(port, OP_DEACTIVATE, model.handle_of[r], '0, '0);
+    end
+    drain();
+  endtask
+
+  task automatic wait_raised(bit write, int count, int limit = 4000);
+    int waited;
+    waited = 0;
+    while ((write ? l2.writes_raised : l2.reads_raised) < count && waited < limit) begin
+      @(cycle_done);
+      waited++;
+    end
+    if (waited >= limit)
+      fail($sformatf("%0d %s outstanding after %0d cycles, %0d expected", write ? l2.writes_raised : l2.reads_raised,
+                     write ? "writes" : "reads", limit, count));
+  endtask
+
+  // a spilled ray's words come back through a refill and a READ of each
+  task automatic refill_and_read(int rays[$]);
+    bench_request q;
+    activate_batch(rays);
+    foreach (rays[i])
+      if (model.pins[rays[i]] > 0) begin
+        int port;
+        port = model.port_pins[0][rays[i]] > 0 ? 0 : 1;
+        for (int w = 0; w < 4; w++)
+          q = send(port, OP_READ, model.handle_of[rays[i]], 2'(w), '0);
+        q = send(port, OP_DEACTIVATE, model.handle_of[rays[i]], '0, '0);
+      end
+    drain();
+  endtask
+
+  // L2 with random readies and gaps and a short latency, so that ACTIVATEs waiting on one or two
+  // bursts at a time stay within the request watchdog
+  task automatic l2_short(int latency);
+    l2_random();
+    void'($value$plusargs("l2_latency=%d", latency));
+    l2.read_latency_max = latency;
+    l2.write_latency_max = latency;
+  endtask
+
+  task automatic limits_at_one();
+    int spills_before;
+    int refills_before;
+    rsp_mode = '{1, 1};
+    l2_short(48);
+    spill_at(8'd180);
+    start_random_traffic(1500, 150);
+    wait_cycles(1500);
+    set_limits(1, 1);
+    l2.clear_peaks();
+    spills_before = model.spills;
+    refills_before = model.refills;
+    wait_cycles(3000);
+    note($sformatf("limits 1 and 1: %0d spills and %0d refills, at most %0d writes and %0d reads out",
+                   model.spills - spills_before, model.refills - refills_before, l2.writes_raised_peak, l2.reads_raised_peak));
+    if (l2.writes_raised_peak != 1 || l2.reads_raised_peak != 1)
+      fail($sformatf("at limits of 1, %0d writes and %0d reads were out together", l2.writes_raised_peak, l2.reads_raised_peak));
+    if (model.spills - spills_before < 20 || model.refills - refills_before < 5)
+      fail($sformatf("limits of 1 gave only %0d spills and %0d refills", model.spills - spills_before, model.refills - refills_before));
+
+    // raised again in mid-traffic
+    set_limits(MAX_WRITES, MAX_READS);
+    l2.clear_peaks();
+    wait_cycles(1500);
+    if (l2.writes_raised_peak < 2 || l2.reads_raised_peak < 2)
+      fail($sformatf("back at %0d and %0d, at most %0d writes and %0d reads were out", MAX_WRITES, MAX_READS,
+                     l2.writes_raised_peak, l2.reads_raised_peak));
+    stop_traffic();
+    check_held_rays();
+  endtask
+
+  // A lowered limit cancels nothing and starts no burst until the count falls below it.
+  task automatic limits_lowered();
+    int spilled[$];
+    int later;
+    int sent;
+    int waited;
+    bench_request acts[$];
+    stop_traffic();
+    rsp_mode = '{1, 1};
+    pulse_core_reset(6, 1'b1);
+    cycle_limit = cycle + 12000;
+    wait_open();
+    l2_fast();
+    enable_spilling(spill_base, 8'd16);
+    park_rays(0, 120);
+
+    // 56 writes held in L2, then max_writes 1
+    l2.hold_writes = 1'b1;
+    set_low_water(8'd255);
+    wait_raised(1'b1, SPILL_LINES);
+    wait_cycles(50);
+    if (l2.writes_outstanding != SPILL_LINES)
+      fail($sformatf("%0d writes outstanding with every spill line held, expected %0d", l2.writes_outstanding, SPILL_LINES));
+    set_limits(1, MAX_READS);
+    l2.clear_peaks();
+    l2.write_answer_period = 8;
+    l2.hold_writes = 1'b0;
+    waited = 0;
+    while (l2.write_raises < 50 && waited < 6000) begin
+      @(cycle_done);
+      waited++;
+    end
+    note($sformatf("max_writes lowered to 1 with %0d writes out: %0d spills after it, at most %0d out at a raise",
+                   SPILL_LINES, l2.write_raises, l2.writes_raised_peak));
+    if (l2.write_raises < 50 || l2.writes_raised_peak != 1)
+      fail($sformatf("after max_writes fell to 1 under %0d writes, %0d were raised with up to %0d out",
+                     SPILL_LINES, l2.write_raises, l2.writes_raised_peak));
+    set_low_water(8'd16);
+    set_limits(MAX_WRITES, MAX_READS);
+    l2.write_answer_period = 0;
+    wait_cycles(300);
+    for (int r = 0; r < 120; r++)
+      if (model.line_state[r] == LINE_SPILLED)
+        spilled.push_back(r);
+    if (spilled.size() < 32 + 16)
+      fail($sformatf("only %0d rays spilled for the read limit", spilled.size()));
+
+    // 32 reads held in L2, then max_reads 1; new refills start as entries free
+    l2.hold_reads = 1'b1;
+    for (int i = 0; i < 32; i++)
+      acts.push_back(send(i % 2, OP_ACTIVATE, '0, '0, 128'(spilled[i])));
+    wait_raised(1'b0, 32);
+    set_limits(MAX_WRITES, 1);
+    l2.clear_peaks();
+    l2.read_answer_period = 16;
+    l2.hold_reads = 1'b0;
+    sent = 0;
+    waited = 0;
+    while (sent < 16 && waited < 3000) begin
+      if (model.outstanding() + send_queue[0].size() + send_queue[1].size() < 32) begin
+        acts.push_back(send(sent % 2, OP_ACTIVATE, '0, '0, 128'(spilled[32 + sent])));
+        sent++;
+      end
+      @(cycle_done);
+      waited++;
+    end
+    drain();
+    begin
+      int again[$];
+      foreach (acts[i])
+        if (acts[i].done && acts[i].status == STATUS_RETRY)
+          again.push_back(acts[i].ray);
+      activate_batch(again);
+    end
+    later = 0;
+    foreach (acts[i])
+      if (acts[i].done && acts[i].status == STATUS_OK)
+        later++;
+    note($sformatf("max_reads lowered to 1 with 32 reads out: %0d refills after it, at most %0d out at a raise, %0d of %0d ACTIVATEs OK",
+                   l2.read_raises, l2.reads_raised_peak, later, acts.size()));
+    if (l2.read_raises < 16 || l2.reads_raised_peak != 1)
+      fail($sformatf("after max_reads fell to 1 under 32 reads, %0d were raised with up to %0d out", l2.read_raises, l2.reads_raised_peak));
+    set_limits(MAX_WRITES, MAX_READS);
+    l2.read_answer_period = 0;
+    release_all_pins();
+    spilled.delete();
+    for (int r = 0; r < 120; r++)
+      if (model.live[r] && model.pins[r] == 0)
+        spilled.push_back(r);
+    refill_and_read(spilled);
+  endtask
+
+  // The second burst under a lowered limit of 1 is raised after the first one's B handshake or
+  // last R beat, and within a few cycles of it, because it waited only for the limit.
+  task automatic raised_after_answer(bit write, longint first_raised);
+    string channel;
+    string answer;
+    longint raised;
+    longint answered;
+    int waited;
+    channel = write ? "AW" : "AR";
+    answer = write ? "B handshake" : "last R beat";
+    waited = 0;
+    while ((write ? l2.write_raises : l2.read_raises) == 0 && waited < 2000) begin
+      @(cycle_done);
+      waited++;
+    end
+    raised = write ? l2.write_raised_at : l2.read_raised_at;
+    answered = write ? l2.write_answered_at : l2.read_answered_at;
+    if ((write ? l2.write_raises : l2.read_raises) == 0)
+      fail($sformatf("no second %s within %0d cycles of the ready", channel, waited));
+    else if (answered <= first_raised || answered >= raised)
+      fail($sformatf("second %s raised at cycle %0d under a limit of 1, before the first burst's %s", channel, raised, answer));
+    else if (raised - answered > 8)
+      fail($sformatf("second %s raised %0d cycles after the first burst's %s, so the limit did not hold it", channel,
+                     raised - answered, answer));
+    else
+      note($sformatf("limit lowered to 1 behind a waiting %s: the second raised %0d cycles after the first burst's %s",
+                     channel, raised - answered, answer));
+  endtask
+
+  // The protocol model's trace on each channel: the first burst is raised and waits for its ready,
+  // the limit falls from 2 to 1, and a second burst starts after that CONFIG's answer. The limit
+  // assertion still allows the old limit at that raise, so the task above judges it.
+  task automatic limits_lowered_before_ready();
+    int rays[2];
+    logic [9:0] handles[2];
+    bench_request activates[2];
+    bench_request q;
+    longint first_raised;
+    stop_traffic();
+    pulse_core_reset(6, 1'b1);
+    cycle_limit = cycle + 5000;
+    wait_open();
+    l2_fast();
+    add_ballast();
+    enable_spilling(spill_base, 8'd255);
+    rays = '{300, 301};
+    for (int i = 0; i < 2; i++) begin
+      activate_ray(i, rays[i], handles[i]);
+      for (int w = 0; w < 4; w++)
+        q = send(i, OP_WRITE, handles[i], 2'(w), rng.word());
+    end
+    drain();
+
+    // writes, with the ballast pinned so that each DEACTIVATE gives the sweeps one victim
+    set_limits(2, MAX_READS);
+    l2.aw_ready_percent = 0;
+    q = send(0, OP_DEACTIVATE, handles[0], '0, '0);
+    wait_raised(1'b1, 1);
+    first_raised = l2.write_raised_at;
+    set_limits(1, MAX_READS);
+    l2.clear_peaks();
+    q = send(1, OP_DEACTIVATE, handles[1], '0, '0);
+    drain();
+
+    // Two turns of the hand (512 cycles) and the spill take well under 800 cycles, so the second
+    // line waits for its AW before awready rises.
+    wait_cycles(800);
+    l2.aw_ready_percent = 100;
+    raised_after_answer(1'b1, first_raised);
+    wait_line(rays[1], LINE_SPILLED);
+
+    // reads
+    set_limits(MAX_WRITES, 2);
+    l2.ar_ready_percent = 0;
+    activates[0] = send(0, OP_ACTIVATE, '0, '0, 128'(rays[0]));
+    wait_raised(1'b0, 1);
+    first_raised = l2.read_raised_at;
+    set_limits(MAX_WRITES, 1);
+    l2.clear_peaks();
+    activates[1] = send(1, OP_ACTIVATE, '0, '0, 128'(rays[1]));
+    wait_cycles(100);
+    l2.ar_ready_percent = 100;
+    raised_after_answer(1'b0, first_raised);
+    drain();
+    for (int i = 0; i < 2; i++) begin
+      expect_status(activates[i], STATUS_OK, "ACTIVATE under a lowered read limit");
+      if (activates[i].done && activates[i].status == STATUS_OK)
+        read_words(i, activates[i].rsp_handle);
+    end
+    set_limits(MAX_WRITES, MAX_READS);
+  endtask
+
+  // quiesce_ack waits for bursts held back by a limit as well as for those out
+  task automatic limits_quiesce();
+    int transfers;
+    random_traffic source;
+    rsp_mode = '{1, 1};
+    l2_short(32);
+    spill_at(8'd180);
+    set_limits(2, 2);
+    start_random_traffic(1500, 150);
+    void'($cast(source, traffic));
+    source.config_requests = 1'b0;
+    wait_cycles(1200);
+    for (int round = 0; round < 4; round++) begin
+      int waited;
+      wait_cycles(rng.range(100, 400));
+
+      // at the limit, with more bursts waiting behind it
+      waited = 0;
+      while (!(l2.writes_raised >= 2 || l2.reads_raised >= 2) && waited < 2000) begin
+        @(cycle_done);
+        waited++;
+      end
+      if (round == 2)
+        set_limits(1, 1);
+      @(negedge core_clk);
+      quiesce_req = 1'b1;
+      wait_quiesce_ack(8000);
+      transfers = l2.write_count + l2.read_count;
+      wait_cycles(rng.range(50, 300));
+      if (l2.write_count + l2.read_count != transfers)
+        fail("an AXI transaction started after quiesce_ack");
+      @(negedge core_clk);
+      quiesce_req = 1'b0;
+    end
+    wait_cycles(800);
+    stop_traffic();
+    check_held_rays();
+  endtask
+
+  // The core reset clears both counts and sets the limits back to 56 and 32. Random CONFIGs are left
+  // out, because a low-water mark that they lower would stop the spills.
+  task automatic limits_reset();
+    random_traffic source;
+    rsp_mode = '{1, 1};
+    l2_short(32);
+    l2.w_ready_percent = 40;
+    spill_at(8'd255);
+    set_limits(1, 1);
+    start_random_traffic(1500, 150);
+    void'($cast(source, traffic));
+    source.config_requests = 1'b0;
+    wait_cycles(1500);
+
+    // a read held in L2 and a write between its beats when the reset comes
+    wait_raised(1'b0, 1);
+    l2.hold_reads = 1'b1;
+    wait_mid_burst(4000);
+    auto_traffic = 1'b0;
+    pulse_core_reset(5, 1'b1);
+    l2.hold_reads = 1'b0;
+    first_access_after_reset();
+
+    // a count left over from before the reset would stop every burst at a limit of 1
+    enable_spilling(spill_base + 40'h20_0000, 8'd255);
+    set_limits(1, 1);
+    l2.clear_peaks();
+    start_random_traffic(1500, 150);
+    void'($cast(source, traffic));
+    source.config_requests = 1'b0;
+    wait_cycles(2500);
+    if (l2.write_raises < 10 || l2.read_raises < 2)
+      fail($sformatf("after the reset at limits of 1, only %0d writes and %0d reads", l2.write_raises, l2.read_raises));
+    @(negedge core_clk);
+    quiesce_req = 1'b1;
+    wait_quiesce_ack(6000);
+    @(negedge core_clk);
+    quiesce_req = 1'b0;
+    stop_traffic();
+    check_held_rays();
+  endtask
+
   // Every run is bounded at about twice its length in cycles, so that a hang ends on this watchdog
   // and never on a host's time limit, whatever the machine's load.
   function automatic longint cycle_budget(string name);
     case (name)
-      "workload", "one_port": return 30000;
+      "workload": return 45000;
+      "one_port": return 30000;
       "latency": return 12000;
-      "random": return 20000;
+      "random": return seed == 1 ? 30000 : 20000;
       "spill_errors": return 28000;
       "config": return 20000;
       "mbist": return 30000;
-      "core_reset": return 16000;
+      "core_reset": return 24000;
       "tap_reset": return 18000;
       "review": return 32000;
-      "quiesce", "quiesce_retry": return 14000;
+      "quiesce": return 24000;
+      "quiesce_retry": return 14000;
       "merge_entries": return 16000;
       "spill_decerr": return 40000;
       default: return 60000;
diff -ruN a/tb/tb_rpc_pkg.sv b/tb/tb_rpc_pkg.sv
--- a/tb/tb_rpc_pkg.sv
+++ b/tb/tb_rpc_pkg.sv
@@ -15,6 +15,10 @@
   // a spill takes a line only while more than 8 are free
   localparam int SPILL_LINES = 56;
 
+  // outstanding AXI limits, largest values
+  localparam int MAX_WRITES = 56;
+  localparam int MAX_READS = 32;
+
   localparam logic [2:0] OP_READ = 3'd0;
   localparam logic [2:0] OP_WRITE = 3'd1;
   localparam logic [2:0] OP_ACTIVATE = 3'd2;
@@ -44,6 +48,8 @@
   localparam int MASK_QOS = 3;
   localparam int MASK_LOW_WATER = 4;
   localparam int MASK_ENABLE = 5;
+  localparam int MASK_MAX_WRITES = 6;
+  localparam int MASK_MAX_READS = 7;
 
   // line state in L2
   localparam int LINE_NONE = 0;
@@ -88,6 +94,8 @@
     logic [3:0] qos;
     logic [7:0] low_water;
     logic enable;
+    logic [5:0] max_writes;
+    logic [5:0] max_reads;
   } config_t;
 
   function automatic config_t config_reset();
@@ -98,6 +106,8 @@
     value.qos = '0;
     value.low_water = 8'd4;
     value.enable = 1'b0;
+    value.max_writes = 6'(MAX_WRITES);
+    value.max_reads = 6'(MAX_READS);
     return value;
   endfunction
 
@@ -110,21 +120,32 @@
     word[51:48] = value.qos;
     word[59:52] = value.low_water;
     word[60] = value.enable;
+    word[77:72] = value.max_writes;
+    word[85:80] = value.max_reads;
     return word;
   endfunction
 
-  function automatic logic [127:0] config_request(config_t value, logic [5:0] mask);
+  function automatic logic [127:0] config_request(config_t value, logic [7:0] mask);
     logic [127:0] word;
     word = config_word(value);
-    word[69:64] = mask;
+    word[71:64] = mask;
     return word;
   endfunction
 
+  // a limit of 0 or above its largest value is refused, like a low-water mark of 0
+  function automatic bit config_value_refused(logic [127:0] request);
+    logic [7:0] mask;
+    mask = request[71:64];
+    return (mask[MASK_LOW_WATER] && request[59:52] == 8'd0) ||
+           (mask[MASK_MAX_WRITES] && (request[77:72] == 6'd0 || request[77:72] > 6'(MAX_WRITES))) ||
+           (mask[MASK_MAX_READS] && (request[85:80] == 6'd0 || request[85:80] > 6'(MAX_READS)));
+  endfunction
+
   function automatic config_t config_apply(config_t old, logic [127:0] request);
     config_t value;
-    logic [5:0] mask;
+    logic [7:0] mask;
     value = old;
-    mask = request[69:64];
+    mask = request[71:64];
     if (mask[MASK_BASE])
       value.base = {request[39:6], 6'b0};
     if (mask[MASK_CACHE])
@@ -137,6 +158,10 @@
       value.low_water = request[59:52];
     if (mask[MASK_ENABLE])
       value.enable = request[60];
+    if (mask[MASK_MAX_WRITES])
+      value.max_writes = request[77:72];
+    if (mask[MASK_MAX_READS])
+      value.max_reads = request[85:80];
     return value;
   endfunction
 
@@ -554,11 +579,11 @@
     endfunction
 
     function void accept_config(bench_request q);
-      logic [5:0] mask;
+      logic [7:0] mask;
       bit refused;
       bit doubtful;
       config_t start;
-      mask = q.data[69:64];
+      mask = q.data[71:64];
       q.check_handle = 1'b0;
       q.zero_data = 1'b0;
       if (q.port == 0) begin
@@ -568,10 +593,8 @@
       start = cfg_pending ? cfg_pending_value : cfg;
       q.config_before = start;
       q.config_after = config_apply(start, q.data);
-      refused = 1'b0;
+      refused = config_value_refused(q.data);
       doubtful = 1'b0;
-      if (mask[MASK_LOW_WATER] && q.data[59:52] == 8'd0)
-        refused = 1'b1;
       if (mask[MASK_BASE] || (mask[MASK_ENABLE] && !q.data[60])) begin
         if (any_line_in_l2())
           refused = 1'b1;
@@ -723,6 +746,26 @@
       return 1'b0;
     endfunction
 
+    // A limit may act from the CONFIG's handshake to its response, so the largest value in force
+    // is that of the last answer or of any CONFIG still open.
+    function int write_limit_bound();
+      int bound;
+      bound = int'(cfg.max_writes);
+      for (int i = 0; i < inorder[1].size(); i++)
+        if (inorder[1][i].op == OP_CONFIG && int'(inorder[1][i].config_after.max_writes) > bound)
+          bound = int'(inorder[1][i].config_after.max_writes);
+      return bound;
+    endfunction
+
+    function int read_limit_bound();
+      int bound;
+      bound = int'(cfg.max_reads);
+      for (int i = 0; i < inorder[1].size(); i++)
+        if (inorder[1][i].op == OP_CONFIG && int'(inorder[1][i].config_after.max_reads) > bound)
+          bound = int'(inorder[1][i].config_after.max_reads);
+      return bound;
+    endfunction
+
     function void answer_activate(bench_request q);
       int r;
       logic [1:0] status;
@@ -1112,6 +1155,9 @@
     int write_latency_max;
     int aw_ready_percent;
     int write_answer_period;
+    int read_answer_period;
+    bit hold_writes;
+    bit hold_reads;
     int w_ready_percent;
     int ar_ready_percent;
     int beat_gap_percent;
@@ -1130,6 +1176,24 @@
     int max_reads;
     bit ids_write[64];
     bit ids_read[64];
+
+    // bursts raised and not yet answered, against the limits
+    int writes_raised;
+    int reads_raised;
+    int write_window;
+    int read_window;
+    int writes_allowed;
+    int reads_allowed;
+    int writes_raised_peak;
+    int reads_raised_peak;
+    int writes_seen;
+    int reads_seen;
+    int write_raises;
+    int read_raises;
+    longint write_raised_at;
+    longint write_answered_at;
+    longint read_raised_at;
+    longint read_answered_at;
     bit quiesced;
     int write_count;
     int read_count;
@@ -1147,6 +1211,9 @@
       write_latency_max = 40;
       aw_ready_percent = 100;
       write_answer_period = 0;
+      read_answer_period = 0;
+      hold_writes = 1'b0;
+      hold_reads = 1'b0;
       w_ready_percent = 100;
       ar_ready_percent = 100;
       beat_gap_percent = 0;
@@ -1154,6 +1221,7 @@
       read_error_percent = 0;
       max_writes = 0;
       max_reads = 0;
+      clear_peaks();
       write_count = 0;
       read_count = 0;
       write_lines = 0;
@@ -1177,6 +1245,18 @@
       held_ar = 1'b0;
       writes_outstanding = 0;
       reads_outstanding = 0;
+      writes_raised = 0;
+      reads_raised = 0;
+      writes_seen = 0;
+      reads_seen = 0;
+      write_window = MAX_WRITES;
+      read_window = MAX_READS;
+      writes_allowed = MAX_WRITES;
+      reads_allowed = MAX_READS;
+      write_raised_at = 0;
+      write_answered_at = 0;
+      read_raised_at = 0;
+      read_answered_at = 0;
       quiesced = 1'b0;
       for (int i = 0; i < 64; i++) begin
         ids_write[i] = 1'b0;
@@ -1195,6 +1275,14 @@
       out.rlast = 1'b0;
     endfunction
 
+    // most bursts raised and not answered, seen at a raise
+    function void clear_peaks();
+      writes_raised_peak = 0;
+      reads_raised_peak = 0;
+      write_raises = 0;
+      read_raises = 0;
+    endfunction
+
     function int idle();
       return write_address.size() == 0 && write_beats.size() == 0 && write_wait.size() == 0 &&
              read_wait.size() == 0 && read_current == null && write_current == null &&
@@ -1285,6 +1373,39 @@
       end
     endfunction
 
+    // The design counts a burst from the cycle in which it leaves its address queue, which comes
+    // after the raise of the burst before it, so each raise is judged against the largest limit
+    // in force since the previous raise.
+    function void count_raised(axi_master_t m);
+      int bound;
+      bound = model.write_limit_bound();
+      if (bound > write_window)
+        write_window = bound;
+      if (m.awvalid === 1'b1 && !held_aw) begin
+        writes_raised++;
+        write_raises++;
+        write_raised_at = cycle;
+        writes_allowed = write_window;
+        write_window = bound;
+        if (writes_raised > writes_raised_peak)
+          writes_raised_peak = writes_raised;
+      end
+      bound = model.read_limit_bound();
+      if (bound > read_window)
+        read_window = bound;
+      if (m.arvalid === 1'b1 && !held_ar) begin
+        reads_raised++;
+        read_raises++;
+        read_raised_at = cycle;
+        reads_allowed = read_window;
+        read_window = bound;
+        if (reads_raised > reads_raised_peak)
+          reads_raised_peak = reads_raised;
+      end
+      writes_seen = writes_raised;
+      reads_seen = reads_raised;
+    endfunction
+
     // one rising edge
     function void step(axi_master_t m, ref string trace[$]);
       bit aw_fire;
@@ -1296,6 +1417,7 @@
           m.bready !== 1'b0 && m.bready !== 1'b1 || m.rready !== 1'b0 && m.rready !== 1'b1)
         fail("an AXI valid or ready of the master is unknown after reset");
       check_stable(m);
+      count_raised(m);
       aw_fire = m.awvalid === 1'b1 && out.awready;
       w_fire = m.wvalid === 1'b1 && out.wready;
       ar_fire = m.arvalid === 1'b1 && out.arready;
@@ -1367,6 +1489,8 @@
         trace.push_back($sformatf("AXI B id=%02h resp=%0d", out.bid, out.bresp));
         ids_write[out.bid] = 1'b0;
         writes_outstanding--;
+        writes_raised--;
+        write_answered_at = cycle;
         model.spill_response(write_current.ray, out.bresp);
         write_lines++;
         write_current = null;
@@ -1421,6 +1545,8 @@
         if (read_current.beats == 2) begin
           ids_read[read_current.id] = 1'b0;
           reads_outstanding--;
+          reads_raised--;
+          read_answered_at = cycle;
           model.refill_response(read_current.ray, read_current.first_resp != RESP_OKAY || read_current.resp != RESP_OKAY);
           read_lines++;
           read_current = null;
@@ -1460,7 +1586,7 @@
       if (write_current == null) begin
         int index;
         // a period, where set, gives at most one write response in that many cycles
-        if (write_answer_period > 0 && cycle % write_answer_period != 0)
+        if (hold_writes || write_answer_period > 0 && cycle % write_answer_period != 0)
           index = -1;
         else
           index = pick(write_wait);
@@ -1480,7 +1606,10 @@
       out.rlast = 1'b0;
       if (read_current == null) begin
         int index;
-        index = pick(read_wait);
+        if (hold_reads || read_answer_period > 0 && cycle % read_answer_period != 0)
+          index = -1;
+        else
+          index = pick(read_wait);
         if (index >= 0) begin
           read_current = read_wait[index];
           read_wait.delete(index);
diff -ruN a/tb/tb_rpc_traffic_pkg.sv b/tb/tb_rpc_traffic_pkg.sv
--- a/tb/tb_rpc_traffic_pkg.sv
+++ b/tb/tb_rpc_traffic_pkg.sv
@@ -34,6 +34,9 @@
     int idle_percent;
     int merge_ray;
     bit enabled;
+    int limit_percent;
+    int limit_low;
+    bit config_requests;
 
     function new(rpc_model model, bench_random rng, int ray_count);
       this.model = model;
@@ -45,6 +48,9 @@
       idle_percent = 5;
       merge_ray = -1;
       enabled = 1'b1;
+      limit_percent = 0;
+      limit_low = 8;
+      config_requests = 1'b1;
       for (int p = 0; p < PORTS; p++) begin
         pending[p] = null;
         for (int r = 0; r < RAYS; r++)
@@ -221,13 +227,29 @@
 
     function bench_request configure(int port);
       logic [127:0] data;
-      logic [5:0] mask;
+      logic [7:0] mask;
       data = rng.word();
-      mask = 6'(rng.below(32)) & 6'b011110;
+      mask = 8'(rng.below(32)) & 8'b00011110;
       if (rng.chance(30))
         mask = '0;
       data[59:52] = rng.chance(10) ? 8'd0 : 8'(rng.range(1, 255));
-      data[69:64] = mask;
+      if (limit_percent > 0 && rng.chance(limit_percent)) begin
+        mask[MASK_MAX_WRITES] = rng.chance(70);
+        mask[MASK_MAX_READS] = rng.chance(70);
+        data[77:72] = 6'(rng.range(limit_low, MAX_WRITES));
+        data[85:80] = 6'(rng.range(limit_low, MAX_READS));
+        if (rng.chance(10))
+          data[77:72] = rng.chance(50) ? 6'd0 : 6'(rng.range(MAX_WRITES + 1, 63));
+        if (rng.chance(10))
+          data[85:80] = rng.chance(50) ? 6'd0 : 6'(rng.range(MAX_READS + 1, 63));
+      end
+
+      // unused bits are written as zero
+      data[47] = 1'b0;
+      data[63:61] = '0;
+      data[79:78] = '0;
+      data[127:86] = '0;
+      data[71:64] = mask;
       return make(port, OP_CONFIG, 10'(rng.below(HANDLES)), '0, data);
     endfunction
 
@@ -258,7 +280,7 @@
           q = stale(port);
         else if (choice < 94)
           q = make(port, 3'(rng.range(6, 7)), 10'(rng.below(HANDLES)), 2'(rng.below(4)), rng.word());
-        else if (choice < 97 && (port == 1 || rng.chance(20)))
+        else if (choice < 97 && config_requests && (port == 1 || rng.chance(20)))
           q = configure(port);
         else
           q = read_write(port, rng.chance(50));
diff -ruN a/tests/cases/trace_bad_read.log b/tests/cases/trace_bad_read.log
--- a/tests/cases/trace_bad_read.log
+++ b/tests/cases/trace_bad_read.log
@@ -3,7 +3,7 @@
 TRACE 0 RESET tap
 TRACE 140 shd REQ op=5 handle=000 word=0 data=00000000000000311080031234567800
 TRACE 141 trv REQ op=5 handle=000 word=0 data=00000000000000100000000000000000
-TRACE 146 shd RSP op=5 status=0 handle=000 data=00000000000000001080031234567800
+TRACE 146 shd RSP op=5 status=0 handle=000 data=00000000002038001080031234567800
 TRACE 147 trv RSP op=5 status=2 handle=000 data=00000000000000000000000000000000
 TRACE 150 trv REQ op=2 handle=000 word=0 data=00000000000000000000000000000005
 TRACE 156 trv RSP op=2 status=0 handle=105 data=00000000000000000000000000000005
@@ -83,9 +83,9 @@
 TRACE 720 trv REQ op=3 handle=2a0 word=0 data=00000000000000000000000000000000
 TRACE 726 trv RSP op=3 status=0 handle=2a0 data=00000000000000000000000000000000
 TRACE 730 shd REQ op=5 handle=000 word=0 data=00000000000000010000000000000000
-TRACE 736 shd RSP op=5 status=2 handle=000 data=00000000000000001080031234567800
+TRACE 736 shd RSP op=5 status=2 handle=000 data=00000000002038001080031234567800
 TRACE 740 shd REQ op=5 handle=000 word=0 data=00000000000000000000000000000000
-TRACE 746 shd RSP op=5 status=0 handle=000 data=00000000000000001080031234567800
+TRACE 746 shd RSP op=5 status=0 handle=000 data=00000000002038001080031234567800
 TRACE 760 trv REQ op=2 handle=000 word=0 data=00000000000000000000000000000005
 TRACE 770 trv RSP op=2 status=0 handle=2a0 data=00000000000000000000000000000005
 TRACE 780 trv REQ op=4 handle=2a0 word=0 data=00000000000000000000000000000000
diff -ruN a/tests/cases/trace_good.log b/tests/cases/trace_good.log
--- a/tests/cases/trace_good.log
+++ b/tests/cases/trace_good.log
@@ -3,7 +3,7 @@
 TRACE 0 RESET tap
 TRACE 140 shd REQ op=5 handle=000 word=0 data=00000000000000311080031234567800
 TRACE 141 trv REQ op=5 handle=000 word=0 data=00000000000000100000000000000000
-TRACE 146 shd RSP op=5 status=0 handle=000 data=00000000000000001080031234567800
+TRACE 146 shd RSP op=5 status=0 handle=000 data=00000000002038001080031234567800
 TRACE 147 trv RSP op=5 status=2 handle=000 data=00000000000000000000000000000000
 TRACE 150 trv REQ op=2 handle=000 word=0 data=00000000000000000000000000000005
 TRACE 156 trv RSP op=2 status=0 handle=105 data=00000000000000000000000000000005
@@ -83,9 +83,9 @@
 TRACE 720 trv REQ op=3 handle=2a0 word=0 data=00000000000000000000000000000000
 TRACE 726 trv RSP op=3 status=0 handle=2a0 data=00000000000000000000000000000000
 TRACE 730 shd REQ op=5 handle=000 word=0 data=00000000000000010000000000000000
-TRACE 736 shd RSP op=5 status=2 handle=000 data=00000000000000001080031234567800
+TRACE 736 shd RSP op=5 status=2 handle=000 data=00000000002038001080031234567800
 TRACE 740 shd REQ op=5 handle=000 word=0 data=00000000000000000000000000000000
-TRACE 746 shd RSP op=5 status=0 handle=000 data=00000000000000001080031234567800
+TRACE 746 shd RSP op=5 status=0 handle=000 data=00000000002038001080031234567800
 TRACE 760 trv REQ op=2 handle=000 word=0 data=00000000000000000000000000000005
 TRACE 770 trv RSP op=2 status=0 handle=2a0 data=00000000000000000000000000000005
 TRACE 780 trv REQ op=4 handle=2a0 word=0 data=00000000000000000000000000000000
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,8 +10,9 @@
 
 import check_trace  # noqa: E402
 from rpc_model import (  # noqa: E402
-    ACTIVATE, AXI_DECERR, AXI_OKAY, AXI_SLVERR, CONFIG, DEACTIVATE, ERROR, LOST, MERGE_ENTRIES,
-    OK, RAY_LOST, RAY_SPILLED, READ, RELEASE, RETRY, WRITE, Config, RpcModel,
+    ACTIVATE, AXI_DECERR, AXI_OKAY, AXI_SLVERR, CONFIG, DEACTIVATE, ERROR, LOST, MAX_READS,
+    MAX_WRITES, MERGE_ENTRIES, OK, RAY_LOST, RAY_SPILLED, READ, RELEASE, RETRY, WRITE, Config,
+    RpcModel,
 )
 from trace_sim import TraceSimulator  # noqa: E402
 
@@ -19,8 +20,13 @@
 BASE = 0x40_0000_0000
 
 
-def config_word(base=BASE, low_water=4, enable=True, mask=0x31):
-    return base | 3 << 40 | low_water << 52 | int(enable) << 60 | mask << 64
+def config_word(base=BASE, low_water=4, enable=True, mask=0x31, max_writes=0, max_reads=0):
+    return (base | 3 << 40 | low_water << 52 | int(enable) << 60 | mask << 64
+            | max_writes << 72 | max_reads << 80)
+
+
+def config_answer(**fields):
+    return config_word(mask=0, max_writes=MAX_WRITES, max_reads=MAX_READS, **fields)
 
 
 def spilling_model(low_water=4):
@@ -134,6 +140,35 @@
     assert model.configure(config_word(low_water=8, mask=0x10)).status == OK
 
 
+def test_limits_read_back_with_a_zero_mask():
+    model = RpcModel()
+    answer = model.configure(0)
+    assert answer.status == OK
+    assert (answer.data >> 72) & 0x3F == MAX_WRITES and (answer.data >> 80) & 0x3F == MAX_READS
+    assert model.configure(config_word(mask=0x40, max_writes=4)).status == OK
+    assert model.configure(config_word(mask=0x80, max_reads=1)).status == OK
+    assert (model.config.max_writes, model.config.max_reads) == (4, 1)
+    assert model.configure(0).data == model.config.word()
+
+
+@pytest.mark.parametrize("mask,writes,reads", [(0x40, 0, 0), (0x40, MAX_WRITES + 1, 0),
+                                               (0x40, 63, 0), (0x80, 0, 0),
+                                               (0x80, 0, MAX_READS + 1), (0xC0, 5, 0),
+                                               (0xD0, 0, 9)])
+def test_bad_limits_are_refused_and_change_no_field(mask, writes, reads):
+    model = RpcModel()
+    before = model.config
+    answer = model.configure(config_word(low_water=9, mask=mask, max_writes=writes, max_reads=reads))
+    assert answer.status == ERROR
+    assert model.config == before and answer.data == before.word()
+
+
+def test_limit_values_under_a_clear_mask_bit_are_ignored():
+    model = RpcModel()
+    assert model.configure(config_word(low_water=9, mask=0x10, max_writes=0, max_reads=63)).status == OK
+    assert model.config == Config(low_water=9)
+
+
 # model: spill, refill and merging
 
 def test_spill_and_refill_keep_the_words():
@@ -300,6 +335,13 @@
     assert out[-1] == "0 passed, 1 failed"
 
 
+def test_refused_limit_must_be_answered_error():
+    request = config_word(mask=0x80, max_reads=MAX_READS + 1)
+    lines = [req(1, "shd", CONFIG, data=request)]
+    assert trace(lines + [rsp(6, "shd", CONFIG, ERROR, data=Config().word())]).failed == 0
+    assert trace(lines + [rsp(6, "shd", CONFIG, OK, data=Config().word())]).failed == 1
+
+
 def test_two_ports_on_one_word_may_see_old_or_new_data():
     setup = [req(10, "trv", ACTIVATE, data=4), rsp(16, "trv", ACTIVATE, OK, 0x010, 4),
              req(20, "trv", WRITE, 0x010, 1, 0xAA), rsp(26, "trv", WRITE, OK, 0x010),
@@ -316,7 +358,7 @@
 
 def test_lost_needs_four_failed_writes_of_one_line():
     setup = [req(1, "shd", CONFIG, data=config_word()), rsp(6, "shd", CONFIG, OK,
-                                                            data=config_word() & ((1 << 64) - 1)),
+                                                            data=config_answer()),
              req(10, "trv", ACTIVATE, data=4), rsp(16, "trv", ACTIVATE, OK, 0x010, 4),
              req(20, "trv", DEACTIVATE, 0x010), rsp(26, "trv", DEACTIVATE, OK, 0x010)]
     fails = ["TRACE %d AXI B id=2a resp=2" % (40 + k) for k in range(4)]
@@ -329,7 +371,7 @@
 
 def test_release_after_refill_allows_the_units_own_pin_for_a_while():
     setup = [req(1, "shd", CONFIG, data=config_word()), rsp(6, "shd", CONFIG, OK,
-                                                            data=config_word() & ((1 << 64) - 1)),
+                                                            data=config_answer()),
              req(10, "trv", ACTIVATE, data=4), rsp(16, "trv", ACTIVATE, OK, 0x010, 4),
              req(20, "trv", DEACTIVATE, 0x010), rsp(26, "trv", DEACTIVATE, OK, 0x010),
              "TRACE 40 AXI B id=20 resp=0",
