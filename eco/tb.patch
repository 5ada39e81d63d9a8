--- a/tb/dmap_tb.sv
+++ b/tb/dmap_tb.sv
@@ -61,6 +61,7 @@
   localparam logic [7:0] STATUS_CONFIGURED  = 8'h10;
 
   // SCRIPT OPERATIONS
+  localparam logic [3:0] OP_TABLE_ALL  = 4'h0;
   localparam logic [3:0] OP_SYMBOL     = 4'h1;
   localparam logic [3:0] OP_WRITE      = 4'h2;
   localparam logic [3:0] OP_WAIT       = 4'h3;
@@ -85,6 +86,8 @@
   localparam int CASE_WORDS    = 16384;
 
   // RUN SETTINGS
+  string       test_list;
+  string       test_names [$];
   string       test_name;
   int unsigned seed;
   real         period_ns;
@@ -102,17 +105,30 @@
     return int'(next_random() % limit);
   endfunction
 
+  // Each run of a list starts from the power-on reset with its own seed, the seed of the list plus its place.
+  function automatic void seed_random(input int unsigned run_seed);
+    random_state = 32'h9E3779B9 ^ (run_seed * 32'h85EBCA6B);
+    if (random_state == 0)
+      random_state = 1;
+    void'(next_random());
+  endfunction
+
   initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    int start;
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 7.352;
-    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
-    if (random_state == 0)
-      random_state = 1;
-    void'(next_random());
+    start = 0;
+    for (int index = 0; index <= test_list.len(); index++)
+      if (index == test_list.len() || test_list[index] == ",") begin
+        test_names.push_back(test_list.substr(start, index - 1));
+        start = index + 1;
+      end
+    test_name = test_names[0];
+    seed_random(seed);
     ring_phase_ns = real'(next_random() % 40000) / 1000.0;
   end
 
@@ -150,10 +166,20 @@
       @(posedge clk);
   endtask
 
+  function automatic real run_limit_us(input string name);
+    if (name == "beat_counter")
+      return 70000.0;
+    if (name == "reinit_table" || name.substr(0, 6) == "freeze_")
+      return 9000.0;
+    return 3000.0;
+  endfunction
+
   initial begin
     real limit_us;
     #2;
-    limit_us = (test_name == "reinit_table") ? 9000.0 : (test_name == "beat_counter") ? 70000.0 : 3000.0;
+    limit_us = 0.0;
+    foreach (test_names[index])
+      limit_us += run_limit_us(test_names[index]);
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
   end
@@ -511,7 +537,7 @@
   logic [31:0] candidates [0:CASE_WORDS-1];
 
   function automatic string case_file(input string name);
-    return {"tests/cases/", name, ".hex"};
+    return {"build/eco1/src/cases/", name, ".hex"};
   endfunction
 
   // SCRIPTS
@@ -528,6 +554,7 @@
     longint wait_start;
     bit done;
     int polls;
+    int sent_base;
 
     operations[0] = {OP_END, 28'h0};
     expected_beats[0] = 32'hFFFFFFFF;
@@ -546,6 +573,7 @@
     capture_log.delete();
     strict_base = beat_total;
     strict = 1'b1;
+    sent_base = sent_count;
     flush_pending = 1'b0;
     done = 1'b0;
     pc = 0;
@@ -614,11 +642,15 @@
         OP_PACKET:
           ring_packet(word[23:16], word[15:8], word[7:0], int'(word[25:24]) + 1);
         OP_SENT:
-          wait_sent(int'(word[27:0]));
+          wait_sent(sent_base + int'(word[27:0]));
         OP_RING_RESET:
           ring_reset_items(int'(word[27:0]));
         OP_STATUS:
           ring_expect(ADDRESS_STATUS, word[7:0], word[15:8]);
+        OP_TABLE_ALL: begin
+          table_load(name);
+          table_expect_whole();
+        end
         OP_END:
           done = 1'b1;
         default:
@@ -705,6 +737,101 @@
       fail($sformatf("CNT_DROP %0d after the core reset, expected %0d", count_drop, first_symbol - ignored));
   endtask
 
+  // WHOLE TABLE
+  // The model gives one nominal word for each point and every entry that holds another word.
+  logic [31:0] table_words [0:CASE_WORDS-1];
+  logic [31:0] table_nominal [16];
+  logic [31:0] table_entries [int];
+
+  task automatic table_load(input string name);
+    table_words[16] = 32'hFFFFFFFF;
+    $readmemh(case_file({name, ".table"}), table_words);
+    if (table_words[16] == 32'hFFFFFFFF)
+      fail({"no table for ", name});
+    table_entries.delete();
+    for (int point = 0; point < 16; point++)
+      table_nominal[point] = table_words[point];
+    for (int index = 0; index < int'(table_words[16]); index++)
+      table_entries[int'(table_words[17 + 2 * index])] = table_words[18 + 2 * index];
+  endtask
+
+  task automatic table_expect_whole();
+    logic [31:0] word;
+    logic [31:0] expected;
+    for (int context_index = 0; context_index < 256; context_index++) begin
+      ring_write(ADDRESS_TABLE_CONTEXT, 8'(context_index));
+      for (int point = 0; point < 16; point++) begin
+        table_read(4'(point), word);
+        expected = table_entries.exists(16 * context_index + point) ? table_entries[16 * context_index + point] : table_nominal[point];
+        if (word !== expected)
+          fail($sformatf("table entry %h point %0d reads %h, the model gives %h", 8'(context_index), point, word, expected));
+      end
+    end
+    $display("%s: all 4096 table entries read back", test_name);
+  endtask
+
+  // SHIFT APPLIED IN MID-BURST
+  // The outcome must be one single switch from the old to the new value, both in the beats and in the
+  // entries that the burst moves, which are read back after it. The matching entries join the whole table.
+  task automatic apply_in_burst(input string name);
+    int first_beat;
+    int first;
+    int last;
+    int count;
+    int touched;
+    int base;
+    int switch_found;
+    logic [31:0] observed [$];
+    logic [31:0] word;
+    first_beat = beat_total;
+    start_stream(name);
+    wait_sent(12);
+    ring_write(ADDRESS_CONTROL, REQUEST_APPLY);
+    wait_status(REQUEST_APPLY);
+    wait_stream_sent();
+    idle_cycles(80);
+
+    candidates[2] = 0;
+    $readmemh(case_file({name, ".switch"}), candidates);
+    first = int'(candidates[0]);
+    last = int'(candidates[1]);
+    count = int'(candidates[2]);
+    touched = int'(candidates[3]);
+    if (count == 0)
+      fail({"no switch table for ", name});
+    if (beat_total - first_beat != count)
+      fail($sformatf("%0d beats in the %s burst, expected %0d", beat_total - first_beat, name, count));
+    for (int index = 0; index < touched; index++) begin
+      word = candidates[4 + count + 2 * index];
+      ring_write(ADDRESS_TABLE_CONTEXT, word[11:4]);
+      table_read(word[3:0], word);
+      observed.push_back(word);
+    end
+
+    switch_found = -1;
+    for (int switch_index = first; switch_index < last && switch_found < 0; switch_index++) begin
+      base = 4 + (switch_index - first) * (count + 2 * touched);
+      switch_found = switch_index;
+      for (int index = 0; index < count; index++)
+        if (beat_value[first_beat + index] !== candidates[base + index][23:0])
+          switch_found = -1;
+      for (int index = 0; index < touched; index++)
+        if (observed[index] !== candidates[base + count + 2 * index + 1])
+          switch_found = -1;
+    end
+    if (switch_found < 0) begin
+      for (int index = 0; index < count; index++)
+        $display("%s beat %0d: %h", name, index, beat_value[first_beat + index]);
+      foreach (observed[index])
+        $display("%s entry %h: %h", name, candidates[4 + count + 2 * index][11:0], observed[index]);
+      fail($sformatf("the %s burst matches no single switch of SHIFT", name));
+    end
+    base = 4 + (switch_found - first) * (count + 2 * touched);
+    for (int index = 0; index < touched; index++)
+      table_entries[int'(candidates[base + count + 2 * index])] = candidates[base + count + 2 * index + 1];
+    $display("%s: SHIFT applied in mid-burst from symbol %0d", name, switch_found);
+  endtask
+
   // RUNS
   task automatic run_workload();
     longint latency;
@@ -759,7 +886,6 @@
 
   task automatic run_core_reset();
     int event_beat;
-    int first_beat;
     int first_symbol;
     longint release_cycle;
     logic [31:0] count [3];
@@ -802,35 +928,44 @@
 
     // core reset alone in mid-traffic with settings other than the reset values
     run_script("core_reset_setup");
+    stream_through_core_reset("core_reset");
+    ring_expect(ADDRESS_SCALE, 8'h58);
+    ring_expect(ADDRESS_THRESHOLD_HI, 8'h03);
+    ring_expect(ADDRESS_THRESHOLD_LO, 8'h40);
+
+    // settings written while the re-apply after a long core reset waits must not reach the core
+    rst_n = 1'b0;
+    #400;
+    run_script("set_a");
+    #200;
+    rst_n = 1'b1;
+    settle();
+    run_script("core_reset_write");
+  endtask
+
+  task automatic stream_through_core_reset(input string name);
+    int event_beat;
+    int first_beat;
+    int first_symbol;
+    longint release_cycle;
+    logic [31:0] count [3];
     first_beat = beat_total;
-    start_stream("core_reset");
+    start_stream(name);
     wait_sent(150);
     #(real'(random_below(1000)) * period_ns / 1000.0);
     rst_n = 1'b0;
     event_beat = beat_total;
-    check_prefix("core_reset", first_beat, event_beat - first_beat);
+    check_prefix(name, first_beat, event_beat - first_beat);
     #200;
     @(negedge clk);
     rst_n = 1'b1;
     release_cycle = cycle;
     stop_after_restart(event_beat);
-    check_restart("core_reset", event_beat, first_symbol);
+    check_restart(name, event_beat, first_symbol);
     read_counters(count[0], count[1], count[2]);
     if (int'(count[0]) != sent_count - first_symbol)
       fail($sformatf("CNT_IN %0d after the core reset, expected %0d", count[0], sent_count - first_symbol));
     check_drops_after_release(release_cycle, first_symbol, count[2]);
-    ring_expect(ADDRESS_SCALE, 8'h58);
-    ring_expect(ADDRESS_THRESHOLD_HI, 8'h03);
-    ring_expect(ADDRESS_THRESHOLD_LO, 8'h40);
-
-    // settings written while the re-apply after a long core reset waits must not reach the core
-    rst_n = 1'b0;
-    #400;
-    run_script("set_a");
-    #200;
-    rst_n = 1'b1;
-    settle();
-    run_script("core_reset_write");
   endtask
 
   task automatic run_both_resets();
@@ -1101,13 +1236,6 @@
   endtask
 
   task automatic run_fill();
-    int event_beat;
-    int first_beat;
-    int first_symbol;
-    int flushed;
-    longint init_cycle;
-    logic [31:0] counts_before [3];
-    logic [31:0] counts_after [3];
     power_on(200.0, 200.0);
     settle();
 
@@ -1124,11 +1252,21 @@
     ring_write(ADDRESS_CONTROL, REQUEST_INIT);
     run_script("fill_table");
     wait_status(REQUEST_INIT);
+    stream_through_fill("fill_flush");
+  endtask
 
-    // symbols through a flush and a fill
+  // symbols through a flush and a fill
+  task automatic stream_through_fill(input string name);
+    int event_beat;
+    int first_beat;
+    int first_symbol;
+    int flushed;
+    longint init_cycle;
+    logic [31:0] counts_before [3];
+    logic [31:0] counts_after [3];
     read_counters(counts_before[0], counts_before[1], counts_before[2]);
     first_beat = beat_total;
-    start_stream("fill_flush");
+    start_stream(name);
     wait_sent(40);
     ring_write(ADDRESS_CONTROL, REQUEST_INIT);
     init_cycle = cycle;
@@ -1136,8 +1274,8 @@
       @(negedge clk);
     event_beat = beat_total;
     stop_after_restart(event_beat);
-    check_prefix("fill_flush", first_beat, event_beat - first_beat);
-    check_restart("fill_flush", event_beat, first_symbol);
+    check_prefix(name, first_beat, event_beat - first_beat);
+    check_restart(name, event_beat, first_symbol);
     read_counters(counts_after[0], counts_after[1], counts_after[2]);
     if (int'(counts_after[1] - counts_before[1]) != beat_total - first_beat)
       fail($sformatf("CNT_OUT rose by %0d for %0d beats", counts_after[1] - counts_before[1], beat_total - first_beat));
@@ -1148,6 +1286,35 @@
       fail($sformatf("%0d symbols flushed by the init request", flushed));
   endtask
 
+  // LEARNING FREEZE
+  task automatic run_freeze_burst();
+    power_on(200.0, 200.0);
+    run_script("freeze_burst_setup");
+    table_load("freeze_burst");
+    apply_in_burst("freeze_burst_stop");
+    run_script("freeze_burst_resume_setup");
+    apply_in_burst("freeze_burst_resume");
+    table_expect_whole();
+  endtask
+
+  task automatic run_freeze_init();
+    power_on(200.0, 200.0);
+    run_script("freeze_init");
+    stream_through_fill("freeze_flush");
+    table_load("freeze_flush");
+    table_expect_whole();
+  endtask
+
+  // The ring keeps SHIFT at 0 through the core reset, so the re-apply freezes the core again.
+  task automatic run_freeze_reset();
+    power_on(200.0, 200.0);
+    run_script("freeze_ring_reset");
+    stream_through_core_reset("freeze_core_reset");
+    ring_expect(ADDRESS_SHIFT, 8'h00);
+    table_load("freeze_core_reset");
+    table_expect_whole();
+  endtask
+
   // LONG RUN
   // Random symbols at full rate past bit 22 of the counters, 62 ms at 136 MHz. The LLRs are only counted here,
   // and the counters are read in a gap just below 2^22 beats and again just above.
@@ -1199,22 +1366,35 @@
   initial begin
     rst_n = 1'b0;
     #2;
-    case (test_name)
-      "workload":       run_workload();
-      "irregular":      begin power_on(200.0, 200.0); run_script("irregular"); end
-      "same_context":   begin power_on(200.0, 200.0); run_script("same_context"); end
-      "reinit_table":   run_reinit_table();
-      "core_reset":     run_core_reset();
-      "ring_reset":     begin power_on(200.0, 200.0); run_script("ring_reset"); run_test_mode(); end
-      "both_resets":    run_both_resets();
-      "snapshot_reset": run_snapshot_reset();
-      "settings":       run_settings();
-      "extremes":       begin power_on(200.0, 200.0); run_script("extremes"); end
-      "fill":           run_fill();
-      "ring":           begin power_on(200.0, 200.0); run_script("ring"); end
-      "beat_counter":   run_beat_counter();
-      default:          fail({"unknown test ", test_name});
-    endcase
+    foreach (test_names[index]) begin
+      test_name = test_names[index];
+      if (index != 0)
+        seed_random(seed + index);
+      sent_count = 0;
+      $display("run %s, seed %0d", test_name, seed + index);
+      case (test_name)
+        "workload":       run_workload();
+        "irregular":      begin power_on(200.0, 200.0); run_script("irregular"); end
+        "same_context":   begin power_on(200.0, 200.0); run_script("same_context"); end
+        "reinit_table":   run_reinit_table();
+        "core_reset":     run_core_reset();
+        "ring_reset":     begin power_on(200.0, 200.0); run_script("ring_reset"); run_test_mode(); end
+        "both_resets":    run_both_resets();
+        "snapshot_reset": run_snapshot_reset();
+        "settings":       run_settings();
+        "extremes":       begin power_on(200.0, 200.0); run_script("extremes"); end
+        "fill":           run_fill();
+        "ring":           begin power_on(200.0, 200.0); run_script("ring"); end
+        "beat_counter":   run_beat_counter();
+        "freeze_burst":   run_freeze_burst();
+        "freeze_gap":     begin power_on(200.0, 200.0); run_script("freeze_gap"); end
+        "freeze_init":    run_freeze_init();
+        "freeze_reset":   run_freeze_reset();
+        "freeze_read":    begin power_on(200.0, 200.0); run_script("freeze_read"); end
+        "freeze_shift":   begin power_on(200.0, 200.0); run_script("freeze_shift"); end
+        default:          fail({"unknown test ", test_name});
+      endcase
+    end
     $display("BENCH PASS");
     $finish;
   end
