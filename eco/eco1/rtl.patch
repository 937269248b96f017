diff -ruN a/rtl/genista_rpc.sv b/rtl/genista_rpc.sv
--- a/rtl/genista_rpc.sv
+++ b/rtl/genista_rpc.sv
@@ -198,6 +198,8 @@
   logic [3:0]                         cfg_qos;
   logic [7:0]                         cfg_low_water;
   logic                               cfg_spill_enable;
+  logic [5:0]                         cfg_max_writes;
+  logic [5:0]                         cfg_max_reads;
   logic                               spill_active;
 
   // status
@@ -325,7 +327,9 @@
     .cfg_prot         (cfg_prot),
     .cfg_qos          (cfg_qos),
     .cfg_low_water    (cfg_low_water),
-    .cfg_spill_enable (cfg_spill_enable)
+    .cfg_spill_enable (cfg_spill_enable),
+    .cfg_max_writes   (cfg_max_writes),
+    .cfg_max_reads    (cfg_max_reads)
   );
 
   // banks
@@ -688,6 +692,8 @@
     .cfg_prot              (cfg_prot),
     .cfg_qos               (cfg_qos),
     .cfg_spill_enable      (cfg_spill_enable),
+    .cfg_max_writes        (cfg_max_writes),
+    .cfg_max_reads         (cfg_max_reads),
     .spill_active          (spill_active),
     .quiesce               (quiesce),
     .idle                  (control_idle),
diff -ruN a/rtl/rpc_config.sv b/rtl/rpc_config.sv
--- a/rtl/rpc_config.sv
+++ b/rtl/rpc_config.sv
@@ -18,7 +18,9 @@
   output logic [2:0]              cfg_prot,
   output logic [3:0]              cfg_qos,
   output logic [7:0]              cfg_low_water,
-  output logic                    cfg_spill_enable
+  output logic                    cfg_spill_enable,
+  output logic [5:0]              cfg_max_writes,
+  output logic [5:0]              cfg_max_reads
 );
 
   localparam int LINE_BITS = 6;
@@ -30,29 +32,37 @@
   localparam int MASK_QOS = 3;
   localparam int MASK_LOW_WATER = 4;
   localparam int MASK_ENABLE = 5;
+  localparam int MASK_MAX_WRITES = 6;
+  localparam int MASK_MAX_READS = 7;
 
-  logic [5:0]             mask;
+  logic [7:0]             mask;
   logic [39:LINE_BITS]    new_base;
   logic [3:0]             new_cache;
   logic [2:0]             new_prot;
   logic [3:0]             new_qos;
   logic [7:0]             new_low_water;
   logic                   new_enable;
+  logic [5:0]             new_max_writes;
+  logic [5:0]             new_max_reads;
   logic                   refuse;
   logic                   write;
 
-  assign mask = cfg_data[CFG_MASK_LSB +: 6];
+  assign mask = cfg_data[CFG_MASK_LSB +: 8];
   assign new_base = cfg_data[CFG_BASE_LSB + LINE_BITS +: 40 - LINE_BITS];
   assign new_cache = cfg_data[CFG_CACHE_LSB +: 4];
   assign new_prot = cfg_data[CFG_PROT_LSB +: 3];
   assign new_qos = cfg_data[CFG_QOS_LSB +: 4];
   assign new_low_water = cfg_data[CFG_LOW_WATER_LSB +: 8];
   assign new_enable = cfg_data[CFG_ENABLE_BIT];
+  assign new_max_writes = cfg_data[CFG_MAX_WRITES_LSB +: 6];
+  assign new_max_reads = cfg_data[CFG_MAX_READS_LSB +: 6];
 
   // a spilled ray is found at base + 64 x ray, so the base and the enable hold while any ray is out
   assign refuse = (mask[MASK_LOW_WATER] && new_low_water == '0)
                || (spill_active && mask[MASK_BASE])
-               || (spill_active && mask[MASK_ENABLE] && !new_enable);
+               || (spill_active && mask[MASK_ENABLE] && !new_enable)
+               || (mask[MASK_MAX_WRITES] && (new_max_writes == '0 || new_max_writes > 6'(MAX_WRITES)))
+               || (mask[MASK_MAX_READS] && (new_max_reads == '0 || new_max_reads > 6'(MAX_READS)));
   assign write = cfg_valid && !refuse;
 
   logic [39:LINE_BITS] base_q;
@@ -65,6 +75,8 @@
       cfg_qos <= 4'b0000;
       cfg_low_water <= 8'd4;
       cfg_spill_enable <= 1'b0;
+      cfg_max_writes <= 6'(MAX_WRITES);
+      cfg_max_reads <= 6'(MAX_READS);
       cfg_rsp_status <= STATUS_OK;
     end else begin
       if (write && mask[MASK_BASE]) begin
@@ -85,6 +97,12 @@
       if (write && mask[MASK_ENABLE]) begin
         cfg_spill_enable <= new_enable;
       end
+      if (write && mask[MASK_MAX_WRITES]) begin
+        cfg_max_writes <= new_max_writes;
+      end
+      if (write && mask[MASK_MAX_READS]) begin
+        cfg_max_reads <= new_max_reads;
+      end
       cfg_rsp_status <= (cfg_valid && refuse) ? STATUS_ERROR : STATUS_OK;
     end
   end
@@ -100,6 +118,8 @@
     cfg_rsp_data[CFG_QOS_LSB +: 4] = cfg_qos;
     cfg_rsp_data[CFG_LOW_WATER_LSB +: 8] = cfg_low_water;
     cfg_rsp_data[CFG_ENABLE_BIT] = cfg_spill_enable;
+    cfg_rsp_data[CFG_MAX_WRITES_LSB +: 6] = cfg_max_writes;
+    cfg_rsp_data[CFG_MAX_READS_LSB +: 6] = cfg_max_reads;
   end
 
 endmodule
diff -ruN a/rtl/rpc_control.sv b/rtl/rpc_control.sv
--- a/rtl/rpc_control.sv
+++ b/rtl/rpc_control.sv
@@ -112,6 +112,8 @@
   input  logic [2:0]                          cfg_prot,
   input  logic [3:0]                          cfg_qos,
   input  logic                                cfg_spill_enable,
+  input  logic [5:0]                          cfg_max_writes,
+  input  logic [5:0]                          cfg_max_reads,
   output logic                                spill_active,
 
   input  logic                                quiesce,
@@ -291,6 +293,8 @@
     .cfg_cache          (cfg_cache),
     .cfg_prot           (cfg_prot),
     .cfg_qos            (cfg_qos),
+    .cfg_max_writes     (cfg_max_writes),
+    .cfg_max_reads      (cfg_max_reads),
     .take_valid         (take_valid),
     .take_ray           (take_ray),
     .take_accept        (take_accept),
diff -ruN a/rtl/rpc_pkg.sv b/rtl/rpc_pkg.sv
--- a/rtl/rpc_pkg.sv
+++ b/rtl/rpc_pkg.sv
@@ -65,5 +65,9 @@
   localparam int CFG_LOW_WATER_LSB = 52;
   localparam int CFG_ENABLE_BIT = 60;
   localparam int CFG_MASK_LSB = 64;
+  localparam int CFG_MAX_WRITES_LSB = 72;
+  localparam int CFG_MAX_READS_LSB = 80;
+  localparam int MAX_WRITES = 56;
+  localparam int MAX_READS = 32;
 
 endpackage
diff -ruN a/rtl/rpc_spill_engine.sv b/rtl/rpc_spill_engine.sv
--- a/rtl/rpc_spill_engine.sv
+++ b/rtl/rpc_spill_engine.sv
@@ -75,6 +75,8 @@
   input  logic [3:0]                                cfg_cache,
   input  logic [2:0]                                cfg_prot,
   input  logic [3:0]                                cfg_qos,
+  input  logic [5:0]                                cfg_max_writes,
+  input  logic [5:0]                                cfg_max_reads,
 
   // events to the activation unit
   output logic                                      take_valid,
@@ -459,7 +461,26 @@
     .count     (aw_count)
   );
 
-  assign aw_pop = !aw_next_valid && !aw_empty;
+  // bursts that L2 may hold, counted from the pop so that axi_awready stays off the gate
+  // A B handshake comes from a pin late in the cycle, so the register counts it a cycle later
+  // and the count of bursts out takes the registered handshake off again.
+  logic [5:0]                writes_out;
+  logic [5:0]                writes_held;
+  logic                      b_done;
+
+  assign writes_out = writes_held - 6'(b_done);
+  assign aw_pop = !aw_next_valid && !aw_empty && writes_out < cfg_max_writes;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      writes_held <= '0;
+      b_done <= 1'b0;
+    end
+    else begin
+      writes_held <= writes_held + 6'(aw_pop) - 6'(b_done);
+      b_done <= b_push;
+    end
+  end
   assign aw_load = aw_next_valid && (!axi_awvalid || axi_awready);
 
   always_ff @(posedge clk) begin
@@ -631,7 +652,23 @@
     .count     (ar_count)
   );
 
-  assign ar_pop = !ar_next_valid && !ar_empty;
+  logic [5:0]                reads_out;
+  logic [5:0]                reads_held;
+  logic                      r_done;
+
+  assign reads_out = reads_held - 6'(r_done);
+  assign ar_pop = !ar_next_valid && !ar_empty && reads_out < cfg_max_reads;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reads_held <= '0;
+      r_done <= 1'b0;
+    end
+    else begin
+      reads_held <= reads_held + 6'(ar_pop) - 6'(r_done);
+      r_done <= axi_rvalid && axi_rready && axi_rlast;
+    end
+  end
   assign ar_load = ar_next_valid && (!axi_arvalid || axi_arready);
 
   always_ff @(posedge clk) begin
@@ -1010,7 +1047,8 @@
       idle <= 1'b0;
     else
       idle <= !(|line_busy) && refills_idle && !(|outstanding) && !(|done_flag) &&
-              b_empty && r_empty && !axi_awvalid && !axi_wvalid && !axi_arvalid;
+              b_empty && r_empty && !axi_awvalid && !axi_wvalid && !axi_arvalid &&
+              writes_out == '0 && reads_out == '0;
   end
 
 endmodule
