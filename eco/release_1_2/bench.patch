diff -ruN pa/tb/rce_tb.sv pb/tb/rce_tb.sv
--- a/tb/rce_tb.sv
+++ b/tb/rce_tb.sv
@@ -2201,6 +2201,112 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Run: core reset pulse shorter than a cycle
+  // ---------------------------------------------------------------
+  // Every rule requires local fragment 5 of its partition, which hits at
+  // offset 0, so each step word of a packet with that event in every
+  // partition has all its bits set, and the batch steps at the encoder's
+  // pace. The 28 rules R with R mod 37 = 0 alert, each with its own ID.
+  localparam int PULSE_FRAGMENT = 5;
+
+  // Called in the drive phase. The pulse falls in the low phase of
+  // core_clk and ends about 200 ps later, before the next rising edge, so
+  // no edge falls inside it. The interface gives no minimum width
+  // (interface, section 9.1).
+  task automatic core_reset_short_pulse();
+    wait_mid_cycle();
+    core_rst_n = 1'b0;
+    scoreboard_core_reset();
+    #(period_ns * 0.22);
+    core_rst_n    = 1'b1;
+    release_guard = 4;
+  endtask
+
+  // Packets of contexts 0 to B - 1, the pulse a given number of cycles
+  // after the last packet-end transfer, then one packet of context 64.
+  // From the pulse on, exactly the alerts of context 64 must come, in rule
+  // order (interface, sections 5.3 and 9.1).
+  task automatic reset_pulse_trial(int trial, logic after_filler, int delay);
+    logic [31:0] tag;
+    longint      target;
+    longint      pulse_cycle;
+    logic [63:0] expected [$];
+    int          wrong;
+
+    if (after_filler)
+      send_filler(100);
+    target = ends_accepted + batch_contexts;
+    for (int s = 0; s < batch_contexts; s++) begin
+      for (int p = 0; p < 4; p++)
+        send_event(p, s, 256 * p + PULSE_FRAGMENT, 16'h0);
+      send_end(s, 32'hC000_0000 + 32'(256 * trial + s));
+    end
+    while (ends_accepted < target)
+      @(tick);
+    wait_cycles(delay);
+    if (outstanding_alerts() == 0)
+      fail($sformatf("bench: reset pulse trial %0d met no running batch", trial));
+
+    // Pulse, then the packet of a new context
+    arrival_cycle.delete();
+    arrival_word.delete();
+    arrival_logging = 1'b1;
+    pulse_cycle     = cycle;
+    core_reset_short_pulse();
+    wait_cycles(300);
+    tag = 32'hC640_0000 + 32'(trial);
+    for (int p = 0; p < 4; p++)
+      send_event(p, 64, 256 * p + PULSE_FRAGMENT, 16'h0);
+    send_end(64, tag);
+    for (int r = 0; r < RULES; r += 37)
+      expected.push_back(alert_word(tag, r, model_action[r], 64));
+    wait_quiet();
+    arrival_logging = 1'b0;
+
+    // Alert by alert
+    wrong = 0;
+    foreach (arrival_word[i]) begin
+      if (i < expected.size() && arrival_word[i] == expected[i])
+        continue;
+      wrong++;
+      if (i < expected.size())
+        fail($sformatf("reset pulse trial %0d: alert %0d after the pulse (%0d cycles after it) is %s, expected %s",
+                       trial, i, arrival_cycle[i] - pulse_cycle, alert_text(arrival_word[i]),
+                       alert_text(expected[i])));
+      else
+        fail($sformatf("reset pulse trial %0d: extra alert %s, %0d cycles after the pulse", trial,
+                       alert_text(arrival_word[i]), arrival_cycle[i] - pulse_cycle));
+    end
+    if (arrival_word.size() != expected.size())
+      fail($sformatf("reset pulse trial %0d: %0d alerts after the pulse, expected %0d", trial,
+                     arrival_word.size(), expected.size()));
+    $display("reset pulse trial %0d: %0d cycles after the last packet-end%s, %0d alerts after the pulse, %0d wrong",
+             trial, delay, choose(after_filler, " of a full batch", ""), arrival_word.size(), wrong);
+    check_counters();
+  endtask
+
+  task automatic run_reset_pulse();
+    int trial;
+    cycle_limit = 400000;
+    for (int p = 0; p < 4; p++)
+      set_fragment(256 * p + PULSE_FRAGMENT, 0, 16'hFFFF);
+    for (int r = 0; r < RULES; r++)
+      set_rule(r, bits(PULSE_FRAGMENT), r % 256, 1, r % 37 == 0);
+    axi_wait_all();
+    sink_mode = 0;
+
+    // One trial for each delay of 0 to 55 cycles after the last packet-end.
+    // The packets are sent to an idle engine, so the first one has a batch
+    // of its own, and then behind an empty packet-end, so all B share one.
+    trial = 0;
+    for (int series = 0; series < 2; series++)
+      for (int delay = 0; delay <= 55; delay++) begin
+        reset_pulse_trial(trial, series == 1, delay);
+        trial++;
+      end
+  endtask
+
+  // ---------------------------------------------------------------
   // Run: AXI reset in mid-traffic
   // ---------------------------------------------------------------
   task automatic axi_reset_during(int id, int state, logic hold_write, int hold_cycles = 12);
@@ -3010,6 +3116,114 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Run: mask and fragment accesses during an alert stall
+  // ---------------------------------------------------------------
+  // A stall of alert_ready stalls the batch test and nothing else
+  // (interface, section 5.4). A mask or fragment access goes in between two
+  // steps or outside a batch (interface, section 10) and costs traffic one
+  // or two beats (specification, section 8), so the bench allows it 64
+  // core cycles from its offer to its response, whatever alert_ready does.
+  // Without a stall the bench sees 20 to 28.
+  localparam int ACCESS_BOUND = 64;
+
+  // Rule 16k + 4p + m requires local fragment k of partition p, and four
+  // fifths of the rules alert. Mask word 3 of rule 500 (0xBE8C) is read and
+  // written, and rule 500 has action enable 0.
+  localparam int          STALL_RULE  = 500;
+  localparam logic [15:0] STALL_WORD  = ADDR_MASK + 16'(32 * STALL_RULE + 12);
+  localparam int          STALL_ENTRY = 256 * 2 + 200;
+
+  // A late access fails, and is then let through by raising alert_ready
+  task automatic access_within_bound(int id, string name);
+    longint offered;
+    offered = cycle;
+    while (axi_completed < id && cycle - offered < ACCESS_BOUND)
+      @(tick);
+    if (axi_completed >= id) begin
+      $display("%s answered in %0d cycles", name, axi_result_edge[id] - offered);
+      return;
+    end
+    fail($sformatf("%s not answered within %0d cycles", name, ACCESS_BOUND));
+    sink_mode = 0;
+    axi_wait(id);
+    $display("%s answered %0d cycles after it was offered, once alert_ready was raised", name,
+             axi_result_edge[id] - offered);
+  endtask
+
+  task automatic access_in_stall(int kind, string name);
+    logic [15:0] entry_address;
+    entry_address = ADDR_FRAGMENT + 16'(4 * STALL_ENTRY);
+    case (kind)
+      0: access_within_bound(post_read(STALL_WORD), {name, " mask word read"});
+      1: access_within_bound(post_write(entry_address, {1'b1, 11'h0, 4'd2, 16'(random_word())}),
+                             {name, " fragment entry write"});
+      2: access_within_bound(post_write(STALL_WORD, random_word()), {name, " mask word write"});
+      default: access_within_bound(post_read(entry_address), {name, " fragment entry read"});
+    endcase
+  endtask
+
+  // Packet A alone in its batch, then packet B pending behind it, each with
+  // events for half of the pairs (p, k) of the last rows. The number of
+  // rows sets how many hit words wait when A's steps are done, and so
+  // whether the batch test stands in A's steps, before B's first step or
+  // after it. The four accesses follow in turn from the first one given.
+  task automatic stall_access_round(int round, int rows, int first);
+    int          fragments [$];
+    string       name;
+    logic [31:0] value;
+    logic [1:0]  response;
+
+    for (int k = 64 - rows; k < 64; k++)
+      for (int p = 0; p < 4; p++)
+        if ((k + p + first) % 2 == 0)
+          fragments.push_back(256 * p + k);
+    sink_mode = 2;
+    send_packet(2 * round, fragments, 32'hB000_0000 + 32'(16 * round));
+    wait_stimulus();
+    wait_cycles(8);
+    send_packet(2 * round + 1, fragments, 32'hB000_0001 + 32'(16 * round));
+    wait_stimulus();
+    wait_cycles(600);
+
+    // The alert queue is full
+    if (outstanding_alerts() <= ALERT_CAPACITY)
+      fail("bench: too few alerts waiting to fill the alert queue");
+    axi_read(ADDR_ALERT_COUNT, value, response);
+    if (response != OKAY || value != 32'(alerts_since_reset + ALERT_CAPACITY))
+      fail($sformatf("ALERT_COUNT %0d (response %0d) with the alert queue full, expected %0d", value, response,
+                     alerts_since_reset + ALERT_CAPACITY));
+
+    // Accesses with alert_ready low
+    name = $sformatf("stall round %0d (%0d rows):", round, rows);
+    for (int i = 0; i < 4; i++)
+      access_in_stall((first + i) % 4, name);
+
+    // Every alert, once alert_ready is released
+    sink_mode    = 1;
+    sink_percent = 50;
+    drain();
+    sink_mode = 0;
+    wait_quiet();
+  endtask
+
+  task automatic run_stall_access();
+    cycle_limit = 600000;
+    for (int p = 0; p < 4; p++)
+      for (int k = 0; k < 64; k++)
+        set_fragment(256 * p + k, 0, 16'hFFFF);
+    for (int r = 0; r < RULES; r++)
+      set_rule(r, bits(r >> 4), r % 256, (r >> 4) + 1, r % 5 != 0);
+    axi_wait_all();
+    sink_mode = 0;
+    wait_quiet();
+    access_within_bound(post_read(STALL_WORD), "mask word read with the engine idle");
+
+    for (int round = 0; round < 44; round++)
+      stall_access_round(round, 20 + round % 11, round / 11);
+    check_counters();
+  endtask
+
+  // ---------------------------------------------------------------
   // Run: one-context batches after full ones and after reset (DR-2)
   // ---------------------------------------------------------------
   task automatic run_short_batch();
@@ -4055,7 +4269,8 @@
 
     case (test_name)
       "workload", "latency", "reset_core", "reset_axi", "config", "dedupe", "backpressure",
-      "short_batch", "back_to_back", "reuse", "action_row", "cases", "repeat": ;
+      "short_batch", "back_to_back", "reuse", "action_row", "cases", "repeat", "reset_pulse",
+      "stall_access": ;
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_bench();
@@ -4072,16 +4287,21 @@
   // one process small enough to compile quickly
   initial begin @(start_run); if (test_name == "workload")     begin run_workload();     finish_bench(); end end
   initial begin @(start_run); if (test_name == "latency")      begin run_latency();      finish_bench(); end end
-  initial begin @(start_run); if (test_name == "reset_core")   begin run_reset_core();   finish_bench(); end end
+  // The core reset run also takes the sub-cycle reset pulses, and the
+  // backpressure run the configuration accesses in a long alert stall, so
+  // that the bench keeps to twelve runs. Each can also run alone.
+  initial begin @(start_run); if (test_name == "reset_core")   begin run_reset_core();   run_reset_pulse();  finish_bench(); end end
   initial begin @(start_run); if (test_name == "reset_axi")    begin run_reset_axi();    finish_bench(); end end
   initial begin @(start_run); if (test_name == "config")       begin run_config();       finish_bench(); end end
   initial begin @(start_run); if (test_name == "dedupe")       begin run_dedupe();       finish_bench(); end end
-  initial begin @(start_run); if (test_name == "backpressure") begin run_backpressure(); finish_bench(); end end
+  initial begin @(start_run); if (test_name == "backpressure") begin run_backpressure(); run_stall_access(); finish_bench(); end end
   initial begin @(start_run); if (test_name == "short_batch")  begin run_short_batch();  finish_bench(); end end
   initial begin @(start_run); if (test_name == "back_to_back") begin run_back_to_back(); finish_bench(); end end
   initial begin @(start_run); if (test_name == "reuse")        begin run_reuse();        finish_bench(); end end
   initial begin @(start_run); if (test_name == "action_row")   begin run_action_row();   finish_bench(); end end
   initial begin @(start_run); if (test_name == "cases")        begin run_cases();        finish_bench(); end end
   initial begin @(start_run); if (test_name == "repeat")       begin run_repeat();       finish_bench(); end end
+  initial begin @(start_run); if (test_name == "reset_pulse")  begin run_reset_pulse();  finish_bench(); end end
+  initial begin @(start_run); if (test_name == "stall_access") begin run_stall_access(); finish_bench(); end end
 
 endmodule
