diff -ruN pa/model/rce_model.py pb/model/rce_model.py
--- a/model/rce_model.py
+++ b/model/rce_model.py
@@ -4,8 +4,10 @@
 # ---------------------------------------------------------------
 
 import argparse
+import re
 import sys
 from dataclasses import dataclass, field
+from pathlib import Path
 
 PARTITIONS = 4
 RULES = 1024
@@ -15,6 +17,16 @@
 SLVERR = 2
 DECERR = 3
 
+# Batch size as built, read from the RTL's parameter file
+PARAMETERS = Path(__file__).resolve().parents[1] / "rtl" / "rce_params.vh"
+
+
+def built_batch_contexts():
+    if not PARAMETERS.exists():
+        return None
+    found = re.search(r"BATCH_CONTEXTS\s*=\s*(\d+)", PARAMETERS.read_text())
+    return int(found.group(1)) if found else None
+
 # ---------------------------------------------------------------
 # Vector file records
 # ---------------------------------------------------------------
@@ -170,10 +182,13 @@
             if not action >> 31 & 1:
                 continue
             alert_id = action & 0xFF
-            if alert_id in reported:
-                packet.drops += 1
-                continue
-            reported.add(alert_id)
+
+            # A repeat rule (bit 30) always alerts and never claims its ID.
+            if not action >> 30 & 1:
+                if alert_id in reported:
+                    packet.drops += 1
+                    continue
+                reported.add(alert_id)
             word = alert_word(packet.flow_tag, rule, alert_id, action >> 8 & 0x7F, packet.context)
             packet.alerts.append(Alert(rule, packet.context, word))
         self.alert_count += len(packet.alerts)
@@ -221,8 +236,10 @@
 def main():
     parser = argparse.ArgumentParser(description="Check a directed vector file against the model.")
     parser.add_argument("files", nargs="+")
-    parser.add_argument("--batch-contexts", type=int, default=4)
+    parser.add_argument("--batch-contexts", type=int, default=built_batch_contexts())
     arguments = parser.parse_args()
+    if arguments.batch_contexts is None:
+        parser.error(f"--batch-contexts is needed, since {PARAMETERS} gives none")
     failed = 0
     for name in arguments.files:
         with open(name) as handle:
diff -ruN pa/rtl/rce_encoder.v pb/rtl/rce_encoder.v
--- a/rtl/rce_encoder.v
+++ b/rtl/rce_encoder.v
@@ -106,6 +106,7 @@
 reg                 check_valid;
 reg                 check_header;
 reg                 check_enable;
+reg                 check_repeat;
 reg                 check_seen;
 reg [6:0]           check_code;
 reg [7:0]           check_id;
@@ -200,7 +201,7 @@
 wire [7:0]   table_address;
 wire [127:0] table_write_data;
 wire [127:0] table_read;
-// bits 30:15 of an action word have no function
+// bits 29:15 of an action word have no function
 /* verilator lint_off UNUSEDSIGNAL */
 wire [31:0]  action_word;
 /* verilator lint_on UNUSEDSIGNAL */
@@ -290,6 +291,9 @@
     check_rule   <= action_rule;
     check_slot   <= action_slot;
     check_enable <= action_word[31];
+    // Loaded only with a pick, so that it is known after reset while the
+    // table still holds unwritten words.
+    check_repeat <= action_valid & action_word[30];
     check_code   <= action_word[14:8];
     check_id     <= action_word[7:0];
 end
@@ -310,13 +314,17 @@
 wire                         action_seen_stored;
 wire                         action_seen_ahead;
 wire                         send;
+wire                         claim;
 wire                         drop;
 
 assign apply_batch   = check_valid & check_header;
 assign batch_applied = apply_batch;
 assign check_alert   = check_valid & ~check_header & check_enable;
-assign send          = check_alert & ~check_seen;
-assign drop          = check_alert & check_seen;
+// A repeat alert is sent whatever the bitmap holds, and neither sets its
+// ID nor counts as a drop.
+assign send          = check_alert & (~check_seen | check_repeat);
+assign claim         = check_alert & ~check_seen & ~check_repeat;
+assign drop          = check_alert & check_seen & ~check_repeat;
 assign id_select     = {{(ID_COUNT-1){1'b0}}, 1'b1} << check_id;
 
 always @(posedge clk) begin
@@ -351,7 +359,7 @@
 end
 
 assign action_seen_stored = action_reported[action_word[7:0]];
-assign action_seen_ahead  = send & (check_slot == action_slot) & (check_id == action_word[7:0]);
+assign action_seen_ahead  = claim & (check_slot == action_slot) & (check_id == action_word[7:0]);
 
 always @(posedge clk) begin
     check_seen <= ~apply_batch & (action_seen_stored | action_seen_ahead);
@@ -366,7 +374,7 @@
         wire               reported_clock;
         reg [ID_COUNT-1:0] reported;
 
-        assign reported_enable = core_reset | apply_batch | (send & (check_slot == SLOT));
+        assign reported_enable = core_reset | apply_batch | (claim & (check_slot == SLOT));
 
         rce_clock_gate u_reported_gate (
             .clk         (clk),
diff -ruN pa/tb/rce_tb.sv pb/tb/rce_tb.sv
--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -492,6 +492,9 @@
   longint      alerts_received;
   longint      alerts_since_reset;
   longint      last_alert_cycle;
+  logic        arrival_logging;
+  longint      arrival_cycle [$];
+  logic [63:0] arrival_word [$];
 
   function automatic void sink_drive();
     case (sink_mode)
@@ -970,6 +973,10 @@
     logic [63:0]  old_word;
     logic [7:0]   id;
     logic [7:0]   old_id;
+    logic         now_repeat;
+    logic         old_repeat;
+    logic         now_blocked;
+    logic         old_blocked;
 
     if (active_dirty)
       rebuild_active_rules();
@@ -981,25 +988,33 @@
                                  model_maybe[context_id]);
       now_word    = alert_word(flow_tag, rule, model_action[rule], context_id);
       id          = model_action[rule][7:0];
+      now_repeat  = model_action[rule][30];
       if (rule_uncertain[rule]) begin
         old_outcome = rule_outcome(rule, model_action_other[rule], model_mask_other[rule],
                                    model_vector[context_id], model_maybe[context_id]);
         old_word    = alert_word(flow_tag, rule, model_action_other[rule], context_id);
         old_id      = model_action_other[rule][7:0];
+        old_repeat  = model_action_other[rule][30];
       end else begin
         old_outcome = now_outcome;
         old_word    = now_word;
         old_id      = id;
+        old_repeat  = now_repeat;
       end
       if (now_outcome == 0 && old_outcome == 0)
         continue;
       entry.packet_number = packet_sequence;
-      if (now_outcome == 1 && old_outcome == 1 && now_word == old_word && !ids_possible[id]) begin
-        if (ids_sure[id]) begin
+
+      // A repeat rule always alerts and never claims its ID, so only plain
+      // rules take part in the dedupe
+      if (now_outcome == 1 && old_outcome == 1 && now_word == old_word && now_repeat == old_repeat &&
+          (now_repeat || !ids_possible[id])) begin
+        if (!now_repeat && ids_sure[id]) begin
           model_drop_count++;
           continue;
         end
-        ids_sure[id]      = 1'b1;
+        if (!now_repeat)
+          ids_sure[id] = 1'b1;
         entry.word        = now_word;
         entry.alternative = now_word;
         entry.optional    = 1'b0;
@@ -1010,11 +1025,13 @@
         entry.word        = (now_outcome != 0) ? now_word : old_word;
         entry.alternative = (old_outcome != 0) ? old_word : now_word;
         entry.optional    = 1'b1;
-        if (now_outcome != 0)
+        if (now_outcome != 0 && !now_repeat)
           ids_possible[id] = 1'b1;
-        if (old_outcome != 0)
+        if (old_outcome != 0 && !old_repeat)
           ids_possible[old_id] = 1'b1;
-        if ((now_outcome == 0 || ids_sure[id]) && (old_outcome == 0 || ids_sure[old_id]))
+        now_blocked = (now_outcome == 0) || (!now_repeat && ids_sure[id]);
+        old_blocked = (old_outcome == 0) || (!old_repeat && ids_sure[old_id]);
+        if (now_blocked && old_blocked)
           continue;
       end
       expect_queue[context_id].push_back(entry);
@@ -1076,6 +1093,10 @@
     alerts_received++;
     alerts_since_reset++;
     last_alert_cycle = cycle;
+    if (arrival_logging) begin
+      arrival_cycle.push_back(cycle);
+      arrival_word.push_back(word);
+    end
 
     if (case_checking) begin
       if (case_expect[context_id].size() == 0)
@@ -1556,17 +1577,27 @@
     end
   endfunction
 
-  function automatic logic [31:0] action_value(logic enable, int id, int code);
-    return {enable, 16'(random_word()), 7'(code), 8'(id)};
+  // Bits 29:15 of an action word are written at random. The repeat bit
+  // (30) is given, or left to the random word with REPEAT_RANDOM, as the
+  // random configurations of release 1.0 wrote it.
+  localparam int REPEAT_RANDOM = 2;
+
+  function automatic logic [31:0] action_value(logic enable, int id, int code, int repeat_bit = 0);
+    logic [15:0] spare;
+    spare = 16'(random_word());
+    if (repeat_bit != REPEAT_RANDOM)
+      spare[15] = (repeat_bit != 0);
+    return {enable, spare, 7'(code), 8'(id)};
   endfunction
 
-  function automatic void set_action(int rule, logic enable, int id, int code);
-    void'(post_write(ADDR_ACTION + 16'(4 * rule), action_value(enable, id, code)));
+  function automatic void set_action(int rule, logic enable, int id, int code, int repeat_bit = 0);
+    void'(post_write(ADDR_ACTION + 16'(4 * rule), action_value(enable, id, code, repeat_bit)));
   endfunction
 
-  function automatic void set_rule(int rule, logic [255:0] mask, int id, int code, logic enable = 1'b1);
+  function automatic void set_rule(int rule, logic [255:0] mask, int id, int code, logic enable = 1'b1,
+                                   int repeat_bit = 0);
     set_mask(rule, mask);
-    set_action(rule, enable, id, code);
+    set_action(rule, enable, id, code, repeat_bit);
   endfunction
 
   function automatic logic [255:0] bits(int a, int b = -1, int c = -1, int d = -1);
@@ -1616,7 +1647,7 @@
       end
       id   = random_below(id_count);
       code = random_below(128);
-      set_rule(rule, mask, id, code, random_below(10) != 0);
+      set_rule(rule, mask, id, code, random_below(10) != 0, REPEAT_RANDOM);
     end
   endfunction
 
@@ -2642,7 +2673,7 @@
         continue;
       // Packets that end while the write is in flight may see either word
       rule  = rules_a[i];
-      value = action_value(1'b1, 150 + i, 99);
+      value = action_value(1'b1, 150 + i, 99, REPEAT_RANDOM);
       model_action_other[rule] = value;
       model_mask_other[rule]   = model_mask[rule];
       rule_uncertain[rule]     = 1'b1;
@@ -3271,6 +3302,505 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Run: repeat bit of the action word
+  // ---------------------------------------------------------------
+  // Each case lists its alerts in arrival order, each with its distance in
+  // cycles from the alert before (0 where it is not checked), and the
+  // change of ALERT_COUNT and DROP_COUNT. With alert_ready high and the
+  // alert queue empty, alerts of picks in adjacent cycles arrive in
+  // adjacent cycles. A gap of one therefore shows that a pick met the one
+  // directly ahead at the bitmap check, and a dropped pick or a batch
+  // header between two alerts adds one cycle.
+  logic [63:0] case_words [$];
+  int          case_gaps [$];
+  logic [31:0] case_alert_base;
+  logic [31:0] case_drop_base;
+
+  task automatic read_alert_drop(output logic [31:0] alerts, output logic [31:0] drops);
+    logic [1:0] alert_response;
+    logic [1:0] drop_response;
+    axi_read(ADDR_ALERT_COUNT, alerts, alert_response);
+    axi_read(ADDR_DROP_COUNT, drops, drop_response);
+    if (alert_response != OKAY || drop_response != OKAY)
+      fail($sformatf("ALERT_COUNT and DROP_COUNT read with responses %0d and %0d", alert_response,
+                     drop_response));
+  endtask
+
+  task automatic repeat_case_start();
+    read_alert_drop(case_alert_base, case_drop_base);
+    arrival_cycle.delete();
+    arrival_word.delete();
+    case_words.delete();
+    case_gaps.delete();
+    arrival_logging = 1'b1;
+  endtask
+
+  function automatic void expect_alert(int rule, int context_id, logic [31:0] flow_tag, int gap);
+    case_words.push_back(alert_word(flow_tag, rule, model_action[rule], context_id));
+    case_gaps.push_back(gap);
+  endfunction
+
+  task automatic repeat_case_finish(string name, int alert_change, int drop_change);
+    logic [31:0] alerts;
+    logic [31:0] drops;
+    longint      gap;
+    wait_quiet();
+    arrival_logging = 1'b0;
+    if (arrival_word.size() != case_words.size())
+      fail($sformatf("repeat case %s: %0d alerts, expected %0d", name, arrival_word.size(), case_words.size()));
+    foreach (arrival_word[i]) begin
+      if (i >= case_words.size())
+        break;
+      gap = (i == 0) ? 0 : arrival_cycle[i] - arrival_cycle[i - 1];
+      if (arrival_word[i] != case_words[i])
+        fail($sformatf("repeat case %s: alert %0d is %s, expected %s", name, i, alert_text(arrival_word[i]),
+                       alert_text(case_words[i])));
+      else if (case_gaps[i] > 0 && gap != longint'(case_gaps[i]))
+        fail($sformatf("repeat case %s: alert %0d came %0d cycles after the one before, expected %0d", name, i,
+                       gap, case_gaps[i]));
+    end
+    read_alert_drop(alerts, drops);
+    $display("repeat case %s: %0d alerts, ALERT_COUNT +%0d, DROP_COUNT +%0d", name, arrival_word.size(),
+             alerts - case_alert_base, drops - case_drop_base);
+    if (alerts - case_alert_base != 32'(alert_change) || drops - case_drop_base != 32'(drop_change))
+      fail($sformatf("repeat case %s: ALERT_COUNT +%0d and DROP_COUNT +%0d, expected +%0d and +%0d", name,
+                     alerts - case_alert_base, drops - case_drop_base, alert_change, drop_change));
+    check_counters();
+  endtask
+
+  // Rules of one row in partition 0 are adjacent picks of a slot. Each
+  // case has its own local fragment in every partition and its own ID.
+  task automatic repeat_adjacent_cases();
+    int rule [4];
+
+    // Repeat directly ahead of a plain rule: the plain rule claims the ID
+    for (int m = 0; m < 2; m++)
+      rule[m] = rule_number(20, 0, m);
+    rule[2] = rule_number(22, 0, 0);
+    set_rule(rule[0], bits(44), 7, 1, 1'b1, 1);
+    set_rule(rule[1], bits(44), 7, 2);
+    set_rule(rule[2], bits(44), 7, 3);
+    axi_wait_all();
+    repeat_case_start();
+    send_packet(47, '{44}, 32'hE000_0047);
+    expect_alert(rule[0], 47, 32'hE000_0047, 0);
+    expect_alert(rule[1], 47, 32'hE000_0047, 1);
+    repeat_case_finish("repeat ahead of plain", 2, 1);
+
+    // Plain directly ahead of a repeat rule
+    for (int m = 0; m < 2; m++)
+      rule[m] = rule_number(24, 0, m);
+    set_rule(rule[0], bits(46), 8, 4);
+    set_rule(rule[1], bits(46), 8, 5, 1'b1, 1);
+    axi_wait_all();
+    repeat_case_start();
+    send_packet(48, '{46}, 32'hE000_0048);
+    expect_alert(rule[0], 48, 32'hE000_0048, 0);
+    expect_alert(rule[1], 48, 32'hE000_0048, 1);
+    repeat_case_finish("plain ahead of repeat", 2, 0);
+
+    // Plain, repeat, plain: the second plain rule is dropped
+    for (int m = 0; m < 3; m++)
+      rule[m] = rule_number(26, 0, m);
+    set_rule(rule[0], bits(45), 9, 6);
+    set_rule(rule[1], bits(45), 9, 7, 1'b1, 1);
+    set_rule(rule[2], bits(45), 9, 8);
+    axi_wait_all();
+    repeat_case_start();
+    send_packet(49, '{45}, 32'hE000_0049);
+    expect_alert(rule[0], 49, 32'hE000_0049, 0);
+    expect_alert(rule[1], 49, 32'hE000_0049, 1);
+    repeat_case_finish("plain, repeat, plain", 2, 1);
+
+    // Two repeat rules back to back, then two plain rules
+    for (int m = 0; m < 4; m++)
+      rule[m] = rule_number(28, 0, m);
+    set_rule(rule[0], bits(47), 10, 9, 1'b1, 1);
+    set_rule(rule[1], bits(47), 10, 10, 1'b1, 1);
+    set_rule(rule[2], bits(47), 10, 11);
+    set_rule(rule[3], bits(47), 10, 12);
+    axi_wait_all();
+    repeat_case_start();
+    send_packet(50, '{47}, 32'hE000_0050);
+    expect_alert(rule[0], 50, 32'hE000_0050, 0);
+    expect_alert(rule[1], 50, 32'hE000_0050, 1);
+    expect_alert(rule[2], 50, 32'hE000_0050, 1);
+    repeat_case_finish("repeat, repeat, plain, plain", 3, 1);
+
+    // Repeat rules with enable 0 ahead of and behind a plain claim yield
+    // nothing and claim nothing
+    for (int m = 0; m < 4; m++)
+      rule[m] = rule_number(30, 0, m);
+    set_rule(rule[0], bits(48), 11, 13, 1'b0, 1);
+    set_rule(rule[1], bits(48), 11, 14);
+    set_rule(rule[2], bits(48), 11, 15, 1'b0, 1);
+    set_rule(rule[3], bits(48), 11, 16);
+    axi_wait_all();
+    repeat_case_start();
+    send_packet(51, '{48}, 32'hE000_0051);
+    expect_alert(rule[1], 51, 32'hE000_0051, 0);
+    repeat_case_finish("repeat with enable 0", 1, 1);
+  endtask
+
+  // Repeat rules ahead of and behind plain rules of the same ID, in rows
+  // apart in one packet, then in one batch of several packets
+  task automatic repeat_order_cases();
+    int rule [5];
+    int slot_fragments [6][$];
+    int pick_rule [13];
+    int pick_slot [13];
+    int pick_sent [13];
+    int last_pick;
+    int sent;
+    int dropped;
+    int slots;
+
+    rule[0] = rule_number(2, 0, 1);
+    rule[1] = rule_number(5, 1, 2);
+    rule[2] = rule_number(9, 0, 3);
+    rule[3] = rule_number(12, 1, 0);
+    set_rule(rule[0], bits(40), 5, 20, 1'b1, 1);
+    set_rule(rule[1], bits(40), 5, 21);
+    set_rule(rule[2], bits(40), 5, 22, 1'b1, 1);
+    set_rule(rule[3], bits(40), 5, 23);
+    axi_wait_all();
+    repeat_case_start();
+    send_packet(40, '{40, 256 + 40}, 32'hE000_0040);
+    expect_alert(rule[0], 40, 32'hE000_0040, 0);
+    expect_alert(rule[1], 40, 32'hE000_0040, 0);
+    expect_alert(rule[2], 40, 32'hE000_0040, 0);
+    repeat_case_finish("repeat, plain, repeat, plain in rows apart", 3, 1);
+
+    // Row 1 of partition 0 and row 2 of partition 1, one batch. In slots 0
+    // and 1 alone, slot 0 satisfies R16 (repeat), R17 and R18 and slot 1
+    // R17 and R18, so three alerts come and R18 is dropped in both slots.
+    for (int m = 0; m < 4; m++)
+      rule[m] = rule_number(1, 0, m);
+    rule[4] = rule_number(2, 1, 0);
+    set_rule(rule[0], bits(41), 6, 30, 1'b1, 1);
+    set_rule(rule[1], bits(42), 6, 31);
+    set_rule(rule[2], bits(42), 6, 32);
+    set_rule(rule[3], bits(43), 6, 33, 1'b1, 1);
+    set_rule(rule[4], bits(41), 6, 34);
+    axi_wait_all();
+    slot_fragments[0] = '{41, 42};
+    slot_fragments[1] = '{42};
+    slot_fragments[2] = '{41, 43};
+    slot_fragments[3] = '{43, 256 + 41};
+    slot_fragments[4] = '{42, 43, 256 + 41};
+    pick_rule = '{rule[0], rule[0], rule[1], rule[1], rule[1], rule[2], rule[2], rule[2], rule[3], rule[3],
+                  rule[3], rule[4], rule[4]};
+    pick_slot = '{0, 2, 0, 1, 4, 0, 1, 4, 2, 3, 4, 3, 4};
+    pick_sent = '{1, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1, 1, 0};
+    slots = (batch_contexts < 6) ? batch_contexts : 6;
+
+    repeat_case_start();
+    send_filler(100);
+    for (int s = 0; s < slots; s++) begin
+      if (slot_fragments[s].size() == 0)
+        send_end(41 + s, 32'hE100_0000 + 32'(s));
+      else
+        send_packet(41 + s, slot_fragments[s], 32'hE100_0000 + 32'(s), s);
+    end
+    last_pick = -1;
+    sent      = 0;
+    dropped   = 0;
+    for (int i = 0, pick = 0; i < 13; i++) begin
+      if (pick_slot[i] >= slots)
+        continue;
+      if (pick_sent[i] != 0) begin
+        expect_alert(pick_rule[i], 41 + pick_slot[i], 32'hE100_0000 + 32'(pick_slot[i]),
+                     (last_pick < 0) ? 0 : pick - last_pick);
+        last_pick = pick;
+        sent++;
+      end else begin
+        dropped++;
+      end
+      pick++;
+    end
+    repeat_case_finish($sformatf("repeat and plain rules in a batch of %0d", slots), sent, dropped);
+  endtask
+
+  // A batch header directly between the last pick of a full batch (row 63)
+  // and the first pick of the next (row 0), in the same slot and with the
+  // same ID. The picks of rules 1008 and 1009 in every slot keep the
+  // encoder busy until the header and the next batch's first word wait in
+  // the completion queue.
+  task automatic repeat_header_case(int round);
+    int          fragment;
+    int          slots;
+    logic [31:0] tag;
+    fragment = 49 + 2 * round;
+    slots    = batch_contexts;
+    set_rule(1008, bits(fragment), 13, 40);
+    set_rule(1009, bits(fragment), 14, 41);
+    set_rule(1022, bits(fragment), 12, 42, 1'b1, (round == 0) ? 0 : 1);
+    set_rule(1023, bits(fragment), 12, 43, 1'b1, (round == 0) ? 1 : 0);
+    set_rule(0, bits(fragment + 1), 12, 44, 1'b1, (round == 0) ? 0 : 1);
+    set_rule(1, bits(fragment + 1), 12, 45);
+    set_rule(2, bits(fragment + 1), 12, 46, 1'b1, (round == 0) ? 1 : 0);
+    axi_wait_all();
+
+    repeat_case_start();
+    send_filler(100);
+    for (int s = 0; s < slots; s++) begin
+      tag = 32'hE200_0000 + 32'(16 * round + s);
+      if (s == 0)
+        send_packet(52 + s, '{fragment, 768 + fragment}, tag);
+      else
+        send_packet(52 + s, '{fragment}, tag, s);
+    end
+    send_packet(60, '{fragment + 1}, 32'hE300_0000 + 32'(round));
+    for (int s = 0; s < slots; s++)
+      expect_alert(1008, 52 + s, 32'hE200_0000 + 32'(16 * round + s), (s == 0) ? 0 : 1);
+    for (int s = 0; s < slots; s++)
+      expect_alert(1009, 52 + s, 32'hE200_0000 + 32'(16 * round + s), 1);
+    expect_alert(1022, 52, 32'hE200_0000 + 32'(16 * round), 1);
+    expect_alert(1023, 52, 32'hE200_0000 + 32'(16 * round), 1);
+    if (round == 0) begin
+      // repeat, header, plain claims, plain dropped, repeat
+      expect_alert(0, 60, 32'hE300_0000 + 32'(round), 2);
+      expect_alert(2, 60, 32'hE300_0000 + 32'(round), 2);
+    end else begin
+      // plain claims, header, repeat, plain claims, plain dropped
+      expect_alert(0, 60, 32'hE300_0000 + 32'(round), 2);
+      expect_alert(1, 60, 32'hE300_0000 + 32'(round), 1);
+    end
+    repeat_case_finish($sformatf("batch header between %s and %s", choose(round == 0, "repeat", "plain"),
+                                 choose(round == 0, "plain", "repeat")), 2 * slots + 4, 1);
+  endtask
+
+  // A write of the repeat bit of rule R between its picks in two slots.
+  // Rule Q directly ahead claims the ID in both slots, so a pick of R alerts
+  // where it reads repeat 1 and is dropped where it reads 0. From trial to
+  // trial the packet-ends go later against a write at a fixed cycle, so
+  // the write moves across the picks Q/s0, Q/s1, R/s0 and R/s1. end_ready
+  // and the AXI side both move in steps of two cycles, so in every other
+  // trial a pick of rule P ahead of Q moves the picks by one more cycle.
+  // The later the picks, the newer the word they read: old in both slots,
+  // old in slot 0 and new in slot 1, then new in both. The write must fall
+  // between R's picks at least once.
+  task automatic repeat_write_sweep(int old_repeat, int steps, int write_lead);
+    int          p_rule;
+    int          q_rule;
+    int          r_rule;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    int          sent [2];
+    int          stage;
+    int          stage_at [int];
+    int          previous_stage;
+    int          between;
+    int          offset;
+    longint      start;
+    logic        saved_uncertain;
+    logic [31:0] saved_drops;
+    logic [31:0] alerts_before;
+    logic [31:0] drops_before;
+    logic [31:0] alerts;
+    logic [31:0] drops;
+    string       stages;
+    p_rule = rule_number(50, 0, 0);
+    q_rule = rule_number(50, 0, 1);
+    r_rule = rule_number(50, 0, 2);
+    set_rule(p_rule, bits(55), 21, 49);
+    set_rule(q_rule, bits(53), 20, 50);
+    set_mask(r_rule, bits(53));
+    axi_wait_all();
+    for (int trial = 0; trial < 2 * steps; trial++) begin
+      old_value = action_value(1'b1, 20, 51, old_repeat);
+      new_value = old_value ^ 32'h4000_0000;
+      void'(axi_post(1'b1, ADDR_ACTION + 16'(4 * r_rule), old_value, 32'h0, OKAY, 1'b1));
+      axi_wait_all();
+      read_alert_drop(alerts_before, drops_before);
+
+      // Either word for both packets in the bench model, resolved below
+      model_action_other[r_rule] = new_value;
+      model_mask_other[r_rule]   = model_mask[r_rule];
+      rule_uncertain[r_rule]     = 1'b1;
+      active_dirty               = 1'b1;
+      saved_uncertain            = model_drop_uncertain;
+      saved_drops                = model_drop_count;
+      arrival_cycle.delete();
+      arrival_word.delete();
+      arrival_logging = 1'b1;
+
+      while (!axi_edge)
+        @(tick);
+      start = cycle;
+      for (int t = 0; t <= 2 * (trial / 2) || t <= write_lead; t++) begin
+        if (t == 2 * (trial / 2)) begin
+          send_end(61, random_word(), 1'b0);
+          if (trial % 2 == 1)
+            send_packet(62, '{53, 55}, 32'hE400_0000 + 32'(trial));
+          else
+            send_packet(62, '{53}, 32'hE400_0000 + 32'(trial));
+          send_packet(63, '{53}, 32'hE500_0000 + 32'(trial), 2);
+        end
+        if (t == write_lead)
+          void'(axi_post(1'b1, ADDR_ACTION + 16'(4 * r_rule), new_value, 32'h0, OKAY, 1'b1));
+        @(tick);
+      end
+      drain(1500, 10);
+      arrival_logging        = 1'b0;
+      rule_uncertain[r_rule] = 1'b0;
+      active_dirty           = 1'b1;
+      model_drop_uncertain   = saved_uncertain;
+
+      sent = '{0, 0};
+      foreach (arrival_word[i])
+        if (int'(arrival_word[i][31:22]) == r_rule)
+          sent[(arrival_word[i][6:0] == 7'd63) ? 1 : 0]++;
+      if (sent[0] == 1 - old_repeat && sent[1] == 1 - old_repeat)
+        stage = 2;
+      else if (sent[0] == old_repeat && sent[1] == 1 - old_repeat)
+        stage = 1;
+      else if (sent[0] == old_repeat && sent[1] == old_repeat)
+        stage = 0;
+      else
+        stage = 3;
+      offset = int'(end_edge_of[61] - start) + trial % 2;
+      if (stage == 3)
+        fail($sformatf("repeat write sweep, trial %0d: rule %0d alerted %0d times in slot 0 and %0d in slot 1",
+                       trial, r_rule, sent[0], sent[1]));
+      else if (stage_at.exists(offset) && stage_at[offset] != stage)
+        fail($sformatf("repeat write sweep, trial %0d: picks %0d cycles after the start read %0d and %0d",
+                       trial, offset, stage_at[offset], stage));
+      stage_at[offset] = stage;
+
+      // Q alerts in both slots, and each pick of R either alerts or drops
+      read_alert_drop(alerts, drops);
+      if (alerts - alerts_before != 32'(2 + trial % 2 + sent[0] + sent[1]) ||
+          drops - drops_before != 32'(2 - sent[0] - sent[1]))
+        fail($sformatf("repeat write sweep, trial %0d: ALERT_COUNT +%0d and DROP_COUNT +%0d, expected +%0d and +%0d",
+                       trial, alerts - alerts_before, drops - drops_before, 2 + trial % 2 + sent[0] + sent[1],
+                       2 - sent[0] - sent[1]));
+      model_drop_count = saved_drops + 32'(2 - sent[0] - sent[1]);
+    end
+
+    // In the order of the picks
+    previous_stage = 0;
+    between        = 0;
+    stages         = "";
+    foreach (stage_at[o]) begin
+      stages = {stages, $sformatf("%0d", stage_at[o])};
+      if (stage_at[o] < previous_stage)
+        fail($sformatf("repeat write sweep: picks %0d cycles after the start read an older word than earlier ones", o));
+      previous_stage = stage_at[o];
+      between += (stage_at[o] == 1);
+    end
+    $display("repeat write sweep, old repeat bit %0d: %s by pick time (0 old, 1 between, 2 new), %0d between",
+             old_repeat, stages, between);
+    if (between == 0 || previous_stage != 2 || stages[0] != "0")
+      fail($sformatf("repeat write sweep, old repeat bit %0d: the write never fell between the two picks of rule %0d",
+                     old_repeat, r_rule));
+    check_counters();
+  endtask
+
+  // Core reset while the encoder streams the picks of a full batch of
+  // repeat and plain rules with shared IDs, then the same batch again
+  task automatic repeat_reset_case();
+    int     rule;
+    int     target;
+    int     fragments [$];
+    int     adjacent [3];
+    for (int k = 40; k < 44; k++)
+      for (int p = 0; p < 4; p++)
+        for (int m = 0; m < 4; m++) begin
+          rule = rule_number(k, p, m);
+          set_rule(rule, bits(54), 30 + (4 * p + m) % 3, k, 1'b1, (k + m) % 2);
+        end
+    axi_wait_all();
+    for (int p = 0; p < 4; p++)
+      fragments.push_back(256 * p + 54);
+
+    send_filler(100);
+    target = int'(alerts_received) + 40;
+    for (int s = 0; s < batch_contexts; s++)
+      send_packet(70 + s, fragments, 32'hE600_0000 + 32'(s), s);
+    while (int'(alerts_received) < target)
+      @(tick);
+    $display("core reset after %0d of the batch's alerts, the last one %0d cycles before, %0d still expected",
+             40, cycle - last_alert_cycle, outstanding_alerts());
+    if (cycle - last_alert_cycle > 1 || outstanding_alerts() == 0)
+      fail("bench: the core reset did not meet the batch's picks");
+    core_reset_pulse(10);
+    wait_cycles(20);
+    check_counters();
+
+    // The same batch, then plain, repeat and plain adjacent in one packet
+    send_filler(100);
+    for (int s = 0; s < batch_contexts; s++)
+      send_packet(70 + s, fragments, 32'hE700_0000 + 32'(s), s);
+    wait_quiet();
+    check_counters();
+    for (int m = 0; m < 3; m++)
+      adjacent[m] = rule_number(26, 0, m);
+    repeat_case_start();
+    send_packet(76, '{45}, 32'hE800_0076);
+    expect_alert(adjacent[0], 76, 32'hE800_0076, 0);
+    expect_alert(adjacent[1], 76, 32'hE800_0076, 1);
+    repeat_case_finish("plain, repeat, plain after the core reset", 2, 1);
+  endtask
+
+  // Random packets over four fragments, rules with four IDs and random
+  // repeat bits, through a random sink
+  task automatic repeat_random_traffic();
+    logic [RULES-1:0] used;
+    logic [255:0]     mask;
+    int               rule;
+    used = '0;
+    for (int p = 0; p < 4; p++) begin
+      generator_pool[p] = '{56, 57, 58, 59};
+      set_fragments_always('{256 * p + 56, 256 * p + 57, 256 * p + 58, 256 * p + 59});
+    end
+    for (int i = 0; i < 40; i++) begin
+      do
+        rule = random_below(RULES);
+      while (used[rule]);
+      used[rule] = 1'b1;
+      mask = bits(56 + random_below(4), 56 + random_below(4));
+      set_rule(rule, mask, random_below(4), random_below(128), random_below(8) != 0, random_below(2));
+    end
+    axi_wait_all();
+    sink_mode    = 1;
+    sink_percent = 60;
+    generator_setup(0, 6, 2, 12, 3, 90, 30);
+    generator_on = 1'b1;
+    wait_cycles(3000);
+    generator_close();
+    drain();
+    sink_mode = 0;
+    check_counters();
+  endtask
+
+  // The dedupe run, with every repeat bit at 0, comes first, so that this
+  // run covers the dedupe of both releases.
+  task automatic run_repeat();
+    int local_fragments [$];
+    run_dedupe();
+    cycle_limit = 200000;
+    for (int b = 40; b < 56; b++)
+      for (int p = 0; p < 4; p++)
+        local_fragments.push_back(256 * p + b);
+    set_fragments_always(local_fragments);
+    axi_wait_all();
+    sink_mode = 0;
+    wait_quiet();
+
+    repeat_adjacent_cases();
+    repeat_order_cases();
+    repeat_header_case(0);
+    repeat_header_case(1);
+    // Posted 134 cycles into a trial, the write meets R's picks in the
+    // twelfth of 24 trials.
+    repeat_write_sweep(1, 12, 134);
+    repeat_write_sweep(0, 12, 134);
+    repeat_reset_case();
+    repeat_random_traffic();
+  endtask
+
+  // ---------------------------------------------------------------
   // Run: directed cases of the reference model
   // ---------------------------------------------------------------
   logic [127:0] case_record [0:16383];
@@ -3430,6 +3960,7 @@
     alerts_received    = 0;
     alerts_since_reset = 0;
     last_alert_cycle   = 0;
+    arrival_logging    = 1'b0;
     axi_state          = 0;
     axi_start          = 0;
     axi_aw_done        = 1'b0;
@@ -3524,7 +4055,7 @@
 
     case (test_name)
       "workload", "latency", "reset_core", "reset_axi", "config", "dedupe", "backpressure",
-      "short_batch", "back_to_back", "reuse", "action_row", "cases": ;
+      "short_batch", "back_to_back", "reuse", "action_row", "cases", "repeat": ;
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_bench();
@@ -3551,5 +4082,6 @@
   initial begin @(start_run); if (test_name == "reuse")        begin run_reuse();        finish_bench(); end end
   initial begin @(start_run); if (test_name == "action_row")   begin run_action_row();   finish_bench(); end end
   initial begin @(start_run); if (test_name == "cases")        begin run_cases();        finish_bench(); end end
+  initial begin @(start_run); if (test_name == "repeat")       begin run_repeat();       finish_bench(); end end
 
 endmodule
