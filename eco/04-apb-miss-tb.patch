--- a/tb/mirepoix_txs_tb.sv
+++ b/tb/mirepoix_txs_tb.sv
@@ -230,6 +230,11 @@
   int     latency_max;
   int     latency_count;
   int     apb_wait_max;                // most wait states of a core access so far
+  string  apb_miss;                    // directed phase of the apb run, from +apb_miss
+  bit     apb_miss_on;
+  bit     apb_miss_done;
+  int     apb_miss_wait;               // most wait states of a core access in that phase
+  int     apb_miss_last;
   int     errors;
   string  test_name;
   bit     trace;
@@ -269,6 +274,8 @@
   function automatic void finish_run();
     if (test_name == "apb")
       $display("FIGURE apb_wait_pclk %0d", apb_wait_max);
+    if (apb_miss_done)
+      $display("FIGURE apb_miss_%s_pclk %0d", apb_miss, apb_miss_wait);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -1017,6 +1024,9 @@
                                              address[11:2] == REG_DEFAULT_R2T_LIMIT[11:2]))) begin
       if (waits > apb_wait_max)
         apb_wait_max = waits;
+      apb_miss_last = waits;
+      if (apb_miss_on && waits > apb_miss_wait)
+        apb_miss_wait = waits;
       if (waits > APB_CORE_WAIT_LIMIT)
         fail($sformatf("APB access to %h took %0d wait states", address, waits));
     end else if (waits > (first_after_reset ? 2 : 0)) begin
@@ -2433,6 +2443,179 @@
     expect_register(REG_STALE_RELEASES, 0, "STALE_RELEASES after a clear");
     final_checks('{517, 518, 519, 520});
     eviction_churn();
+    void'($value$plusargs("apb_miss=%s", apb_miss));
+    case (apb_miss)
+      "": ;
+      "claims": claims_miss();
+      "retry": retry_miss();
+      default: fail($sformatf("unknown APB miss phase '%s'", apb_miss));
+    endcase
+  endtask
+
+  // APB MISSES
+
+  bit grant_stream_on;
+  int grant_stream_runs;
+  int grant_stream [$];
+
+  // One grant of 1 a cycle, to the connections of grant_stream in turn. A stream that was stopped
+  // and started again before its loop saw the stop ends on the run count.
+  task automatic run_grant_stream(int run);
+    int next;
+    next = 0;
+    while (grant_stream_on && grant_stream_runs == run) begin
+      @(posedge clk);
+      if (grant_stream_on && grant_stream_runs == run && offers[PORT_WIN].size() < 2) begin
+        push_grant(grant_stream[next], 1, 0);
+        next = (next + 1) % grant_stream.size();
+      end
+    end
+  endtask
+
+  task automatic start_grant_stream(int conns [$]);
+    grant_stream = conns;
+    grant_stream_on = 1'b1;
+    grant_stream_runs++;
+    fork
+      run_grant_stream(grant_stream_runs);
+    join_none
+  endtask
+
+  task automatic stop_grant_stream();
+    grant_stream_on = 1'b0;
+    wait_port(PORT_WIN, 200);
+  endtask
+
+  bit access_open;
+
+  // Ends the grant stream once the open access has waited the given number of pclk cycles.
+  task automatic stream_cutoff(int limit);
+    int waited;
+    waited = 0;
+    while (access_open && waited < limit) begin
+      @(negedge pclk);
+      if (apb_sel && apb_enable && apb_ready !== 1'b1)
+        waited++;
+    end
+    grant_stream_on = 1'b0;
+  endtask
+
+  // A dequeue holds the sequencer in DEQUEUE_REFILL until no claim waits for its refill, so cold
+  // claims made one after the other, each as the refill before it is taken, would keep it there.
+  // Thirty-two connections of bank 0 with work and no credit fill the hot set, and cold connections
+  // with credit arrive at random gaps. Each stalled cold claim evicts a blocked connection, which
+  // joins the waiting list and is dequeued, still blocked, when an entry frees. Grants to cold
+  // connections of bank 0 stall the refills, while the quantum of an idle connection is written and
+  // its state read back to back.
+  task automatic claims_miss();
+    int blocked [$];
+    int cold [$];
+    int next_cold;
+    bit cold_on;
+    longint start;
+    logic [31:0] value;
+    apb_miss_on = 1'b1;
+    watchdog_cycles = cycle + 40000;
+    write_register(REG_DEFAULT_QUANTUM, 48);
+    core_reset_pulse(10);
+    wait_core_up();
+    wait_status_ready();
+    for (int k = 0; k < 32; k++)
+      blocked.push_back(800 + 4 * k);
+    for (int k = 0; k < 96; k++) begin
+      cold.push_back(600 + k);
+      push_grant(600 + k, 100000, 0);
+    end
+    foreach (blocked[i]) begin
+      send_completion(blocked[i], 1'b0, 0);
+      send_completion(blocked[i], 1'b0, 0);
+    end
+    wait_port(PORT_WIN, 2000);
+    wait_port(PORT_CPL, 2000);
+    wait_cycles(40);
+
+    start_grant_stream('{1000, 1004, 1008, 1012});
+    cold_on = 1'b1;
+    next_cold = 0;
+    fork
+      while (cold_on) begin
+        send_completion(cold[next_cold], 1'b0, 0);
+        next_cold = (next_cold + 1) % cold.size();
+        wait_cycles(random_range(4, 60));
+      end
+    join_none
+
+    select_context(1020);
+    start = cycle;
+    for (int k = 0; cycle - start < 8000; k++) begin
+      write_register(REG_CTX_QUANTUM, 100 + k % 1000);
+      read_register(REG_CTX_STATE, value);
+    end
+    cold_on = 1'b0;
+    stop_grant_stream();
+    apb_miss_done = 1'b1;
+    final_checks('{blocked[0], blocked[31], cold[0], 1000, 1020});
+  endtask
+
+  // A context access to a filling entry looks the entry up again every five cycles, and the refill
+  // can issue only in the IDLE cycle between two lookups. Grants to cold connections in the bank of
+  // the filling entry keep a bank write in the last stage in that cycle, so the refill stalls each
+  // time. The grants run through banks 1, 2, 0 and 0, four to the five cycles of a lookup, so that a
+  // bank 0 grant issues two cycles before each IDLE cycle. That holds only for half the places the
+  // stream can stand at when the access first finds the entry filling, so the trials send the
+  // completion at six offsets from the access, each with the stream at four rotations.
+  task automatic retry_miss();
+    int subjects [$];
+    int stream [4] = '{901, 902, 904, 908};
+    int order [$];
+    int subject;
+    int over;
+    apb_miss_on = 1'b1;
+    watchdog_cycles = cycle + 40000;
+    core_reset_pulse(10);
+    wait_core_up();
+    wait_status_ready();
+    for (int k = 0; k < 24; k++) begin
+      subjects.push_back(700 + 4 * k);
+      push_grant(700 + 4 * k, 1000, 0);
+    end
+    wait_port(PORT_WIN, 200);
+    wait_cycles(20);
+
+    // trials, until three accesses exceed the limit
+    over = 0;
+    foreach (subjects[k]) begin
+      subject = subjects[k];
+      select_context(subject);
+      order.delete();
+      for (int i = 0; i < 4; i++)
+        order.push_back(stream[(k + i) % 4]);
+      start_grant_stream(order);
+      wait_cycles(40);
+
+      // The stream stops once the access has waited 96 pclk cycles, short of the testbench's abort
+      // at 128, so that the access ends and the next trial can start.
+      access_open = 1'b1;
+      fork
+        begin
+          write_register(REG_CTX_QUANTUM, 100 + k);
+          access_open = 1'b0;
+        end
+        begin
+          wait_cycles(10 + k / 4);
+          send_completion(subject, 1'b0, 0);
+        end
+        stream_cutoff(96);
+      join
+      stop_grant_stream();
+      wait_sent(subject, 400, "retry trial");
+      if (apb_miss_last > APB_CORE_WAIT_LIMIT)
+        over++;
+      if (over == 3)
+        break;
+    end
+    apb_miss_done = 1'b1;
+    final_checks('{subjects[0], subjects[1], 901, 904});
   endtask
 
   // TEST: RESETS
@@ -2658,6 +2841,13 @@
     latency_max = 0;
     latency_count = 0;
     apb_wait_max = 0;
+    apb_miss = "";
+    apb_miss_on = 1'b0;
+    apb_miss_done = 1'b0;
+    apb_miss_wait = 0;
+    apb_miss_last = 0;
+    grant_stream_on = 1'b0;
+    grant_stream_runs = 0;
     headers_total = 0;
     appends_total = 0;
     last_activity = 0;
