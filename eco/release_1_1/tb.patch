diff -ruN a/tb/tb_link_pkg.sv b/tb/tb_link_pkg.sv
--- a/tb/tb_link_pkg.sv
+++ b/tb/tb_link_pkg.sv
@@ -117,6 +117,10 @@
   // Far-end link end
   // ------------------------------------------------------------------
 
+  // A restart by the block's request moves delivery back only after a
+  // reset of the block, one by the far end's own answer after its reset
+  typedef enum int { DELIVERY_FLIT, DELIVERY_BY_REQUEST, DELIVERY_BY_ANSWER } delivery_t;
+
   class far_end;
 
     // settings
@@ -164,9 +168,9 @@
     seq_t ack_value;
 
     // flits for the upper layer, with a mark where delivery restarts
-    seq_t  delivered_seq [$];
-    flit_t delivered_flit [$];
-    bit    delivered_restart [$];
+    seq_t      delivered_seq [$];
+    flit_t     delivered_flit [$];
+    delivery_t delivered_mark [$];
 
     // statistics
     int duplicates;
@@ -318,7 +322,7 @@
           if (number == expected) begin
             delivered_seq.push_back(number);
             delivered_flit.push_back(f);
-            delivered_restart.push_back(1'b0);
+            delivered_mark.push_back(DELIVERY_FLIT);
             expected = expected + 1;
             nak_sent = 0;
             count_flit(number);
@@ -351,7 +355,7 @@
             nak_queue.delete();
             delivered_seq.push_back(number);
             delivered_flit.push_back('0);
-            delivered_restart.push_back(1'b1);
+            delivered_mark.push_back(DELIVERY_BY_REQUEST);
           end
         end
         KIND_ANSWER: begin
@@ -361,7 +365,7 @@
             expected = number;
             delivered_seq.push_back(number);
             delivered_flit.push_back('0);
-            delivered_restart.push_back(1'b1);
+            delivered_mark.push_back(DELIVERY_BY_ANSWER);
             waiting = 0;
             request_pending = 0;
             request_timer = 0;
diff -ruN a/tb/toliman_fec_tb.sv b/tb/toliman_fec_tb.sv
--- a/tb/toliman_fec_tb.sv
+++ b/tb/toliman_fec_tb.sv
@@ -115,6 +115,8 @@
 
   string  test_name;
   int     seed;
+  string  test_list [$];
+  int     seed_list [$];
   bit     trace;
   longint cycle;
   longint watchdog_cycles;
@@ -167,6 +169,11 @@
     seq_t   number;
   } retire_t;
 
+  typedef struct {
+    longint from;
+    int     value;
+  } timeout_step_t;
+
   // ------------------------------------------------------------------
   // Reset state of the core domain
   // ------------------------------------------------------------------
@@ -210,6 +217,7 @@
   int     limit_pending;
   int     timeout_pending;
   int     idle_pending;
+  timeout_step_t timeout_steps [$];
   bit     limit_probe;
   logic   open_at_apply;
   logic   open_after_apply;
@@ -239,6 +247,8 @@
   int        tl_gap_left;
   bit        asserts_off;
   int        tl_faults_done;
+  int        tl_control_lag;
+  longint    tl_data_at;
 
   // records of stored codewords, by generation and number
   flit_t  records [2][4096];
@@ -342,6 +352,9 @@
   bit        tag_known;
   bit        tags_cleared;
   int        stale_answers;
+  int        repeat_answers;
+  int        answer_behind;
+  bit        open_risen;
   longint    last_nak_trigger;
   longint    last_retire;
   bit        rx_second;
@@ -357,6 +370,11 @@
   seq_t      delivered_next;
   bit        delivered_known;
 
+  // retry timer of the block while it waits
+  bit        retry_known;
+  longint    retry_start;
+  longint    retry_raises [$];
+
   // far-end delivery
   longint far_reset_at;
   seq_t   far_expect;
@@ -450,6 +468,8 @@
     idle_model = IDLE_TIMER_RESET;
     config_changed = cycle;
     config_pending = 0;
+    timeout_steps.delete();
+    timeout_steps.push_back('{cycle, RETRY_TIMEOUT_RESET});
   endfunction
 
   // A configuration packet takes effect in the second cycle after its
@@ -470,6 +490,7 @@
       idle_model = idle_pending;
       config_changed = cycle;
       config_pending = 0;
+      timeout_steps.push_back('{cycle, timeout_model});
     end
   endfunction
 
@@ -490,6 +511,9 @@
     pr_uncovered = 0;
     rx_events.delete();
     segment_on = 0;
+    retry_known = 0;
+    retry_raises.delete();
+    open_risen = 0;
   endfunction
 
   // When tl_tx_ready has fallen the transaction layer drops its transfer
@@ -593,6 +617,55 @@
     late_retires.push_back(r);
   endfunction
 
+  // ------------------------------------------------------------------
+  // Retry timer while waiting
+  // ------------------------------------------------------------------
+
+  // The count is 0 in the cycle before the first request of a life
+  // leaves tl_ack. An expiry in cycle x raises the request again in
+  // x + 1, which advances the tag, and the request leaves tl_ack in x + 3.
+
+  function automatic int timeout_at(longint at);
+    return (config_pending && at >= config_apply_at) ? timeout_pending : timeout_model;
+  endfunction
+
+  function automatic void retry_step();
+    if (!retry_known)
+      return;
+    if (!(pr_waiting || cycle < pr_answer_at)) begin
+      retry_known = 0;
+      return;
+    end
+    if (cycle - retry_start + 1 >= timeout_model) begin
+      if (pr_waiting || cycle + 1 < pr_answer_at)
+        retry_raises.push_back(cycle + 1);
+      retry_start = cycle + 1;
+    end
+  endfunction
+
+  // Tag of the block in the verdict cycle of an answer, and whether the
+  // request is raised again in that very cycle
+  function automatic void tag_at_verdict(longint verdict, output seq_t tag, output bit repeated);
+    longint start = retry_start;
+    tag = request_tag;
+    repeated = 0;
+    foreach (retry_raises[i])
+      if (retry_raises[i] < verdict)
+        tag++;
+      else if (retry_raises[i] == verdict)
+        repeated = 1;
+    if (!retry_known)
+      return;
+    for (longint at = cycle + 1; at < verdict; at++)
+      if (at - start + 1 >= timeout_at(at)) begin
+        if (at + 1 < verdict)
+          tag++;
+        else
+          repeated = 1;
+        start = at + 1;
+      end
+  endfunction
+
   function automatic void predict(rx_event_t ev);
     flit_t  f = ev.clean;
     seq_t   number = flit_seq(f);
@@ -659,10 +732,16 @@
         end
       end
       KIND_ANSWER: begin
-        if (pr_waiting && requests_seen > 0 && flit_ack_seq(f) == request_tag) begin
+        // An answer judged in the cycle that raises the request again
+        // answers the superseded tag and is ignored
+        seq_t latest;
+        bit   repeated;
+        tag_at_verdict(cycle + LATENCY - 2, latest, repeated);
+        if (pr_waiting && requests_seen > 0 && flit_ack_seq(f) == latest && !repeated) begin
           // The far end resends from its answer. Flits from there on that
           // tl_rx delivered before the reset come again, at most a window
           // of them, and none may be skipped.
+          answer_behind = -1;
           if (delivered_known) begin
             int again = seq_distance(number, delivered_next);
             if (again > 2047)
@@ -670,12 +749,15 @@
                              number, delivered_next - 1));
             else if (again > far.window_limit)
               fail($sformatf("answer restarts at %0d, %0d flits behind the last delivered", number, again));
+            answer_behind = again;
           end
           pr_waiting = 0;
           pr_expected = number;
           delivery_next = number;
           pr_answer_at = cycle + LATENCY - 1;
-        end else if (pr_waiting)
+        end else if (pr_waiting && requests_seen > 0 && flit_ack_seq(f) == latest)
+          repeat_answers++;
+        else if (pr_waiting)
           stale_answers++;
       end
     endcase
@@ -822,6 +904,11 @@
         fail($sformatf("tl_ack: ACK %0d was not raised", ack_expect[0].value));
       void'(ack_expect.pop_front());
     end
+    if (retry_raises.size() > 0 && cycle > retry_raises[0] + 2 + ACK_DEADLINE) begin
+      fail($sformatf("tl_ack: no initialization request after the retry timer expired in cycle %0d",
+                     retry_raises[0] - 1));
+      void'(retry_raises.pop_front());
+    end
     if (pr_waiting && core_live()) begin
       longint since = (last_request < 0) ? core_rise + 3 : last_request;
       int     allowed = (last_request < 0) ? FIRST_REQUEST : timeout_model + ACK_DEADLINE;
@@ -920,6 +1007,24 @@
       OUT_REQUEST: begin
         if (!pr_waiting && cycle > pr_answer_at + PRIORITY_SLACK)
           fail($sformatf("tl_ack: initialization request %0d while not waiting", value));
+        // The transaction layer may have stored a codeword with the first
+        // tl_tx_open, which would leave ahead of this request
+        if (open_risen || tl_tx_open === 1'b1)
+          fail($sformatf("tl_ack: initialization request %0d after tl_tx_open rose", value));
+
+        // repeats follow the retry timer of the block exactly
+        if (requests_seen == 0) begin
+          retry_known = 1;
+          retry_start = cycle - 1;
+          retry_raises.delete();
+        end else if (retry_raises.size() == 0)
+          fail($sformatf("tl_ack: initialization request %0d repeated with no expiry of the retry timer", value));
+        else begin
+          longint raised = retry_raises.pop_front();
+          if (cycle < raised + 2 || cycle > raised + 2 + PRIORITY_SLACK)
+            fail($sformatf("tl_ack: initialization request repeated in cycle %0d, the retry timer expired in %0d",
+                           cycle, raised - 1));
+        end
         if (value != window_now.next)
           fail($sformatf("tl_ack: initialization request carries %0d, next is %0d", value, window_now.next));
         // The tag counter advances once at every reset of clk_core's domain
@@ -1009,6 +1114,12 @@
   // Transaction layer transmit
   // ==================================================================
 
+  // With a lag of 1 the transaction layer sees tl_ack a cycle late, as a
+  // registered one would
+  function automatic bit control_waiting();
+    return tl_controls.size() > 0 && cycle >= tl_controls[0].queued + tl_control_lag;
+  endfunction
+
   function automatic bit tl_pick();
     transfer_t t;
     bit open_now = (tl_tx_open === 1'b1);
@@ -1017,7 +1128,7 @@
     // Acknowledgment flits always go ahead of new data. New data is paced
     // to about half the line rate, so that the far end's ACKs for it leave
     // room for the far end's own data.
-    if (tl_controls.size() > 0) begin
+    if (control_waiting()) begin
       tl_current = tl_controls.pop_front();
       return 1;
     end
@@ -1028,7 +1139,7 @@
                                     ACKKIND_NONE, 12'd0, tl_current.data);
       return 1;
     end
-    if (data_ready && (open_now || chance(tl_offer_closed))) begin
+    if (cycle == tl_data_at || (data_ready && (open_now || chance(tl_offer_closed)))) begin
       tl_last_data = cycle;
       t.tx_kind = TX_SEQUENCED;
       t.data = make_sequenced($isunknown(tl_tx_seq) ? window_now.next : seq_t'(tl_tx_seq));
@@ -1121,7 +1232,7 @@
     // A waiting acknowledgment goes ahead of a sequenced codeword or a
     // configuration packet whose beat 0 has not moved yet
     if (tl_active && !tl_second && tl_current.fault == TL_CLEAN && tl_current.tx_kind != TX_CONTROL &&
-        tl_controls.size() > 0) begin
+        control_waiting()) begin
       if (tl_current.tx_kind != TX_SEQUENCED)
         tl_configs.push_front(tl_current);
       tl_active = 0;
@@ -1234,6 +1345,18 @@
     return record_valid[generation & 1][number] && records[generation & 1][number] == f;
   endfunction
 
+  // A count from `start` that reached the retry timeout in force at some
+  // cycle of it. A timeout written after the expiry does not undo it, and
+  // one lowered below the count ends the count at once.
+  function automatic bit timeout_reached(longint start);
+    foreach (timeout_steps[i]) begin
+      longint last = (i + 1 < timeout_steps.size()) ? timeout_steps[i + 1].from - 1 : cycle;
+      if (last >= start && last >= timeout_steps[i].from && last - start >= timeout_steps[i].value - 16)
+        return 1;
+    end
+    return 0;
+  endfunction
+
   function automatic void replay_cause_check(seq_t first);
     seq_t   low;
     seq_t   high = window_now.oldest;
@@ -1259,8 +1382,7 @@
 
     if (strict_replay && replay_seen) begin
       bit by_nak = last_nak_trigger >= replay_last_cycle - 16;
-      bit by_timeout = cycle - replay_last_cycle >= timeout_model - 16 &&
-                       cycle - last_retire >= timeout_model - 16;
+      bit by_timeout = timeout_reached(replay_last_cycle > last_retire ? replay_last_cycle : last_retire);
       if (!by_nak && !by_timeout)
         fail($sformatf("pcs_tx: replay from %0d without a NAK or timeout since the last one", first));
     end
@@ -1374,10 +1496,16 @@
       far.receive(ff.data, ff.good);
     end
     while (far.delivered_seq.size() > 0) begin
-      seq_t  number = far.delivered_seq.pop_front();
-      flit_t f = far.delivered_flit.pop_front();
-      bit    restart = far.delivered_restart.pop_front();
-      if (restart) begin
+      seq_t      number = far.delivered_seq.pop_front();
+      flit_t     f = far.delivered_flit.pop_front();
+      delivery_t mark = far.delivered_mark.pop_front();
+
+      // Within one life of the block every request carries the same next,
+      // so a second one may not take delivery back
+      if (mark == DELIVERY_BY_REQUEST && far_generation == generation && number != far_expect)
+        fail($sformatf("far end: a request of the same life restarts delivery at %0d, %0d expected, so flits come twice",
+                       number, far_expect));
+      if (mark != DELIVERY_FLIT) begin
         far_expect = number;
         far_generation = generation;
         continue;
@@ -1606,6 +1734,7 @@
       tags_cleared = 1;
 
     config_step();
+    retry_step();
     process_rx_events();
     cover_timer();
     apply_late_retires();
@@ -1615,6 +1744,8 @@
     if (core_live()) begin
       monitor_tl_rx();
       monitor_tl_ack();
+      if (tl_tx_open === 1'b1)
+        open_risen = 1;
     end else
       rx_data_seen = 0;
     check_tx_status();
@@ -1922,22 +2053,36 @@
       fail("pm_idle did not rise after the idle timer");
   endtask
 
-  task automatic finish_run();
-    finished = 1;
-    $display("STATS run %s: rx codewords %0d forwarded %0d dropped %0d, tx codewords %0d replayed %0d replays %0d,",
-             test_name, rx_codewords, forwarded, dropped_bad, tx_codewords, tx_replayed, replays_seen);
+  function automatic void report_run();
+    $display("STATS run %s seed %0d: rx codewords %0d forwarded %0d dropped %0d, tx codewords %0d replayed %0d replays %0d,",
+             test_name, seed, rx_codewords, forwarded, dropped_bad, tx_codewords, tx_replayed, replays_seen);
     $display("STATS stored %0d discarded %0d controls %0d far delivered %0d far replays %0d far NAKs %0d requests %0d,",
              tl_stored, tl_discarded, tl_controls_sent, far_delivered, far.replays, far.naks_sent, requests_seen);
-    $display("STATS predicted ACKs %0d NAKs %0d duplicates %0d stale answers %0d, far duplicates %0d stale answers %0d,",
-             predicted_acks, predicted_naks, duplicate_acks, stale_answers, far.duplicates, far.stale_answers);
-    $display("STATS largest latency %0d, acknowledgment delay %0d, cycles %0d", latency_max, ack_delay_seen, cycle);
+    $display("STATS predicted ACKs %0d NAKs %0d duplicates %0d stale answers %0d answers at a repeat %0d,",
+             predicted_acks, predicted_naks, duplicate_acks, stale_answers, repeat_answers);
+    $display("STATS far duplicates %0d stale answers %0d, largest latency %0d, acknowledgment delay %0d, cycles %0d",
+             far.duplicates, far.stale_answers, latency_max, ack_delay_seen, cycle);
+  endfunction
+
+  // Ends the simulation, after the last run or at the first that fails
+  task automatic finish_run();
+    finished = 1;
+    report_run();
     if (error_count == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
+      $display("BENCH FAIL: %0d errors in run %s seed %0d", error_count, test_name, seed);
     $finish;
   endtask
 
+  // Only seed 1 gives the figures of the bench
+  function automatic void figure(string name, string value);
+    if (seed == 1)
+      $display("FIGURE %s %s", name, value);
+    else
+      $display("seed %0d: %s %s", seed, name, value);
+  endfunction
+
   // ==================================================================
   // Runs
   // ==================================================================
@@ -2022,6 +2167,8 @@
     tl_gap_left = 0;
     asserts_off = 0;
     tl_faults_done = 0;
+    tl_control_lag = 0;
+    tl_data_at = -1;
     tl_produce = 0;
     tl_budget = -1;
     tl_data_gap = 6;
@@ -2124,6 +2271,12 @@
     tag_known = 0;
     tags_cleared = 1;
     stale_answers = 0;
+    repeat_answers = 0;
+    answer_behind = -1;
+    open_risen = 0;
+    retry_known = 0;
+    retry_start = 0;
+    retry_raises.delete();
     last_nak_trigger = -1000000;
     last_retire = 0;
     rx_second = 0;
@@ -2197,7 +2350,7 @@
     lower = (block_share < far_share) ? block_share : far_share;
     $display("data share: block to far end %.1f %% of %0d codewords, far end to block %.1f %% of %0d",
              block_share, share_tx_all, far_share, share_rx_all);
-    $display("FIGURE data_share_pct %.1f", lower);
+    figure("data_share_pct", $sformatf("%.1f", lower));
     if (lower < 90.0)
       fail($sformatf("data share %.1f %% is below 90 %%", lower));
   endtask
@@ -2239,12 +2392,12 @@
       fail("back-to-back segment did not complete");
     else begin
       real elapsed_us = (segment_end_time - segment_start_time) / 1000.0;
-      $display("FIGURE decode_mcw_per_s %.1f", segment_count / elapsed_us);
+      figure("decode_mcw_per_s", $sformatf("%.1f", segment_count / elapsed_us));
     end
     tl_produce = 1;
     wait_cycles(1000);
     drain();
-    $display("FIGURE decode_latency_cycles %0d", latency_max);
+    figure("decode_latency_cycles", $sformatf("%0d", latency_max));
   endtask
 
   // ------------------------------------------------------------------
@@ -2538,10 +2691,10 @@
     drain();
     // The idle window of the idle ratio: from the end of traffic, over
     // the idle timer and 3000 cycles with the regional gates closed.
-    $display("FIGURE idle_start_ns %.3f", $realtime);
+    figure("idle_start_ns", $sformatf("%.3f", $realtime));
     wait_idle();
     wait_cycles(3000);
-    $display("FIGURE idle_end_ns %.3f", $realtime);
+    figure("idle_end_ns", $sformatf("%.3f", $realtime));
 
     // a single control flit, then a configuration packet, at idle
     send_control_none();
@@ -2784,6 +2937,79 @@
   // init: lost requests and answers, requests meeting requests
   // ------------------------------------------------------------------
 
+  // The answer to the first request after a reset of both domains (tag 0,
+  // retry timeout 2,048) is held, and reaches pcs_rx so that its verdict
+  // falls `offset` cycles after the cycle x in which the retry timer
+  // expires. The repeat is raised in x + 1 and leaves tl_ack in x + 3.
+  task automatic answer_at_repeat(int offset);
+    longint expiry;
+    longint verdict;
+    int     stale_before;
+    int     repeat_before;
+    flit_t  answer;
+
+    traffic(1);
+    wait_cycles(400);
+    drain();
+    rx_faults.add_rule(KIND_ANSWER, -1, FATE_HOLD, 1);
+    both_reset();
+    while (!((retry_known && rx_held.size() > 0) || cycle > core_rise + 600))
+      @(posedge clk_core);
+    if (!retry_known || rx_held.size() == 0) begin
+      fail($sformatf("bench: no request and held answer after the reset (offset %0d)", offset));
+      return;
+    end
+    answer = rx_held.pop_front();
+    if (request_tag != 12'd0 || flit_ack_seq(answer) != 12'd0 || timeout_model != RETRY_TIMEOUT_RESET)
+      fail($sformatf("bench: request tag %0d, answer tag %0d, retry timeout %0d", request_tag,
+                     flit_ack_seq(answer), timeout_model));
+
+    // Beat 1 is on pcs_rx two cycles after the injection and the verdict
+    // ten cycles after beat 1. The transaction layer takes tl_ack a cycle
+    // late and offers a sequenced codeword in x + 3, so that a block that
+    // opens the window with the repeat would store it ahead of the request.
+    expiry = retry_start + timeout_model - 1;
+    verdict = expiry + offset;
+    stale_before = stale_answers;
+    repeat_before = repeat_answers;
+    rx_inject.push_back(answer);
+    rx_inject_fate.push_back(FATE_CLEAN);
+    rx_inject_at = verdict - LATENCY;
+    tl_control_lag = 1;
+    tl_data_at = expiry + 3;
+    while (!(cycle > expiry + 8))
+      @(posedge clk_core);
+    tl_control_lag = 0;
+    tl_data_at = -1;
+    if (rx_inject_sent != verdict - LATENCY)
+      fail($sformatf("bench: the answer entered pcs_rx in cycle %0d, %0d expected", rx_inject_sent, verdict - LATENCY));
+    wait_linked();
+
+    // outcome by the offset
+    if (offset <= 0) begin
+      if (requests_seen != 1 || pr_answer_at != verdict + 1)
+        fail($sformatf("answer at offset %0d: the wait should end on it (%0d requests, wait ended in cycle %0d)",
+                       offset, requests_seen, pr_answer_at - 1));
+    end else begin
+      if (offset == 1 && repeat_answers != repeat_before + 1)
+        fail("answer at offset 1: not judged in the cycle of the repeat");
+      if (offset == 2 && stale_answers != stale_before + 1)
+        fail("answer at offset 2: not judged as the answer to a superseded request");
+      if (requests_seen != 2 || request_tag != 12'd1 || pr_answer_at <= verdict + 1)
+        fail($sformatf("answer at offset %0d: the wait should go on to the repeat with tag 1 (%0d requests, tag %0d)",
+                       offset, requests_seen, request_tag));
+    end
+    if (answer_behind != 0)
+      fail($sformatf("answer at offset %0d: delivery on tl_rx restarts %0d flits behind the last one delivered",
+                     offset, answer_behind));
+    note($sformatf("answer at offset %0d: %0d requests, wait ended in cycle %0d, the retry timer expired in %0d",
+                   offset, requests_seen, pr_answer_at - 1, expiry));
+
+    traffic(1);
+    wait_cycles(600);
+    drain();
+  endtask
+
   task automatic run_init();
     int   requests_before;
     seq_t previous_tag;
@@ -2890,6 +3116,10 @@
     rx_inject_fate.push_back(FATE_CLEAN);
     wait_cycles(800);
     drain();
+
+    // answers whose verdict meets the repeat of the request
+    for (int offset = -1; offset <= 2; offset++)
+      answer_at_repeat(offset);
   endtask
 
   // ------------------------------------------------------------------
@@ -3050,36 +3280,90 @@
   // Run selection
   // ------------------------------------------------------------------
 
+  function automatic void split_list(string text, output string items [$]);
+    int from = 0;
+    items.delete();
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        if (i > from)
+          items.push_back(text.substr(from, i - 1));
+        from = i + 1;
+      end
+  endfunction
+
+  // Between two runs of one simulation both resets are held for the
+  // length of a reset of both domains with the bench stopped, and the
+  // bench then starts again from its own reset state
+  task automatic restart_bench();
+    started = 0;
+    if (asserts_off) begin
+      $asserton;
+      asserts_off = 0;
+    end
+    rst_core_n = 1'b0;
+    rst_aon_n = 1'b0;
+    pcs_rx_valid = 1'b0;
+    pcs_rx_early = 1'b0;
+    tl_tx_valid = 1'b0;
+    pm_wake_req = 1'b0;
+    repeat (BOTH_RESETS + 16) @(posedge clk_core);
+    init_bench();
+  endtask
+
   initial begin
-    int unsigned name_hash;
+    string text;
+    string seed_texts [$];
     init_bench();
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
     trace = $test$plusargs("trace");
-    name_hash = 0;
-    for (int i = 0; i < test_name.len(); i++)
-      name_hash = name_hash * 31 + test_name[i];
-    random_seed(seed ^ name_hash);
-    started = 1;
-    $display("run %s seed %0d clk_core period %.3f ns", test_name, seed, period_ns);
-
-    case (test_name)
-      "workload":    run_workload();
-      "errors":      run_errors();
-      "replay":      run_replay();
-      "config":      run_config();
-      "idle":        run_idle();
-      "resets":      run_resets();
-      "reset_start": run_reset_start();
-      "init":        run_init();
-      "lost_ack":    run_lost_ack();
-      "dual_replay": run_dual_replay();
-      "decode":      run_decode();
-      default:       fail($sformatf("unknown run %s", test_name));
-    endcase
-    finish_run();
+    if (!$value$plusargs("test=%s", text))
+      text = "workload";
+    split_list(text, test_list);
+    if (!$value$plusargs("seed=%s", text))
+      text = "1";
+    split_list(text, seed_texts);
+    foreach (seed_texts[i])
+      seed_list.push_back(seed_texts[i].atoi());
+
+    foreach (test_list[t])
+      foreach (seed_list[k]) begin
+        int unsigned name_hash;
+        if (finished)
+          break;
+        if (t > 0 || k > 0)
+          restart_bench();
+        test_name = test_list[t];
+        seed = seed_list[k];
+        name_hash = 0;
+        for (int i = 0; i < test_name.len(); i++)
+          name_hash = name_hash * 31 + test_name[i];
+        random_seed(seed ^ name_hash);
+        started = 1;
+        $display("run %s seed %0d clk_core period %.3f ns", test_name, seed, period_ns);
+
+        case (test_name)
+          "workload":    run_workload();
+          "errors":      run_errors();
+          "replay":      run_replay();
+          "config":      run_config();
+          "idle":        run_idle();
+          "resets":      run_resets();
+          "reset_start": run_reset_start();
+          "init":        run_init();
+          "lost_ack":    run_lost_ack();
+          "dual_replay": run_dual_replay();
+          "decode":      run_decode();
+          default:       fail($sformatf("unknown run %s", test_name));
+        endcase
+        if (error_count > 0)
+          finish_run();
+        else
+          report_run();
+      end
+    if (!finished) begin
+      finished = 1;
+      $display("BENCH PASS");
+      $finish;
+    end
   end
 
 endmodule
