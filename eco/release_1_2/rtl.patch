diff -ruN pa/rtl/rce_config.v pb/rtl/rce_config.v
--- a/rtl/rce_config.v
+++ b/rtl/rce_config.v
@@ -27,6 +27,7 @@
     north_cfg_entry,
     north_cfg_wdata,
     north_cfg_accept,
+    reply_reset,
     partition_cfg_rvalid,
     partition_cfg_rdata,
     south_cfg_valid,
@@ -79,6 +80,8 @@
 output wire [7:0]                 north_cfg_entry;
 output wire [31:0]                north_cfg_wdata;
 input  wire                       north_cfg_accept;
+// the partitions' reset copies, for the reply stages (see rce_top)
+input  wire [PARTITIONS-1:0]      reply_reset;
 input  wire [PARTITIONS-1:0]      partition_cfg_rvalid;
 input  wire [PARTITIONS*32-1:0]   partition_cfg_rdata;
 
@@ -163,15 +166,27 @@
 
 integer p;
 
+// Each reply stage is cleared by the reset copy of its own partition, so a
+// reply that a partition gives before its reset has reached it is dropped.
 always @(posedge clk) begin
-    if (reset) begin
-        reply_valid <= {PARTITIONS{1'b0}};
-        south_reply <= 1'b0;
+    if (reply_reset[PARTITIONS-1]) begin
+        reply_valid[PARTITIONS-1] <= 1'b0;
     end else begin
         reply_valid[PARTITIONS-1] <= partition_cfg_rvalid[PARTITIONS-1];
-        for (p = 0; p < PARTITIONS - 1; p = p + 1) begin
+    end
+    for (p = 0; p < PARTITIONS - 1; p = p + 1) begin
+        if (reply_reset[p]) begin
+            reply_valid[p] <= 1'b0;
+        end else begin
             reply_valid[p] <= partition_cfg_rvalid[p] | reply_valid[p+1];
         end
+    end
+end
+
+always @(posedge clk) begin
+    if (reset) begin
+        south_reply <= 1'b0;
+    end else begin
         south_reply <= south_cfg_done;
     end
 end
diff -ruN pa/rtl/rce_sequencer.v pb/rtl/rce_sequencer.v
--- a/rtl/rce_sequencer.v
+++ b/rtl/rce_sequencer.v
@@ -107,9 +107,13 @@
 wire [2:0] config_op;
 reg  [CONTEXT_BITS-1:0] slot_context;
 
+// A batch starts only with two credits, the header's and step 0's, so that
+// it never stands between its loads and step 0 waiting for a credit, where
+// no configuration beat may go in.
 assign insert_allowed = ~idle_beat & ~loading & (~stepping | (row != 6'd0));
 assign do_config      = cfg_valid & insert_allowed;
-assign do_start       = ~loading & ~stepping & ~idle_beat & ~cfg_valid & (batch_count != 3'd0) & (credit != {CREDIT_BITS{1'b0}});
+assign do_start       = ~loading & ~stepping & ~idle_beat & ~cfg_valid & (batch_count != 3'd0)
+                      & (credit > {{(CREDIT_BITS-1){1'b0}}, 1'b1});
 assign do_step        = stepping & ~idle_beat & ~do_config & (credit != {CREDIT_BITS{1'b0}});
 
 assign config_op = cfg_fragment ? (cfg_write ? OP_FRAGMENT_WRITE : OP_FRAGMENT_READ)
diff -ruN pa/rtl/rce_top.v pb/rtl/rce_top.v
--- a/rtl/rce_top.v
+++ b/rtl/rce_top.v
@@ -136,6 +136,9 @@
 wire axi_reset;
 wire axi_ports_open;
 
+// The command link's reset copies, one to each partition (see the hit link)
+wire [PARTITIONS-1:0] partition_reset;
+
 rce_reset_sync u_core_reset_sync (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
@@ -250,6 +253,7 @@
     .north_cfg_entry      (north_cfg_entry),
     .north_cfg_wdata      (north_cfg_wdata),
     .north_cfg_accept     (north_cfg_accept),
+    .reply_reset          (partition_reset),
     .partition_cfg_rvalid (partition_cfg_rvalid),
     .partition_cfg_rdata  (partition_cfg_rdata),
     .south_cfg_valid      (south_cfg_valid),
@@ -358,7 +362,6 @@
     .beat_wdata       (beat_wdata)
 );
 
-wire [PARTITIONS-1:0]              partition_reset;
 wire [PARTITIONS-1:0]              partition_evt_valid;
 wire [PARTITIONS*CONTEXT_BITS-1:0] partition_evt_context;
 wire [PARTITIONS*8-1:0]            partition_evt_fragment;
@@ -536,9 +539,14 @@
 wire [WORD_BITS-1:0]        step_bits;
 wire                        step_batch_start;
 
+// The hit link and the configuration replies take the partitions' reset
+// copies, which the partitions' own reset register follows one edge later,
+// rather than the top's reset. They are so held clear until the last word
+// or reply of a partition that had not yet been reset has passed, whatever
+// the length of the core reset pulse.
 rce_hit_link u_hit_link (
     .clk              (core_clk),
-    .core_reset       (core_reset),
+    .core_reset       (partition_reset[0]),
     .hit_valid        (partition_hit_valid[0]),
     .hit_row          (partition_hit_row[5:0]),
     .hit_batch_start  (partition_hit_batch_start[0]),
