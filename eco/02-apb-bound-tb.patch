--- a/tb/mirepoix_txs_tb.sv
+++ b/tb/mirepoix_txs_tb.sv
@@ -229,6 +229,7 @@
   longint last_activity;
   int     latency_max;
   int     latency_count;
+  int     apb_wait_max;                // most wait states of a core access so far
   int     errors;
   string  test_name;
   bit     trace;
@@ -266,6 +267,8 @@
   // REPORTING
 
   function automatic void finish_run();
+    if (test_name == "apb")
+      $display("FIGURE apb_wait_pclk %0d", apb_wait_max);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -1012,6 +1015,8 @@
       fail($sformatf("APB access to %h ended with unknown data %h or slverr %b", address, read_data, error));
     if (core_register(address) || (write && (address[11:2] == REG_DEFAULT_QUANTUM[11:2] ||
                                              address[11:2] == REG_DEFAULT_R2T_LIMIT[11:2]))) begin
+      if (waits > apb_wait_max)
+        apb_wait_max = waits;
       if (waits > APB_CORE_WAIT_LIMIT)
         fail($sformatf("APB access to %h took %0d wait states", address, waits));
     end else if (waits > (first_after_reset ? 2 : 0)) begin
@@ -2247,6 +2252,37 @@
 
   // TEST: APB
 
+  // 96 connections at quantum 48 are fed one completion at a time, so nearly every completion is a
+  // cold append whose entry empties after one header. With the 32 entries full, each emptied entry
+  // is evicted at once, and a core access waits behind that stream of evictions.
+  task automatic eviction_churn();
+    int conns [$];
+    int reads;
+    longint start;
+    logic [31:0] value;
+    write_register(REG_DEFAULT_QUANTUM, 48);
+    core_reset_pulse(10);
+    wait_core_up();
+    wait_status_ready();
+    for (int k = 0; k < 96; k++)
+      conns.push_back(600 + k);
+    setup_traffic(conns);
+    feed_depth[PORT_CPL] = 1;
+
+    // context reads back to back
+    start = cycle;
+    reads = 0;
+    while (cycle - start < 6000) begin
+      if (reads % 8 == 0)
+        select_context(conns[(reads / 8) % conns.size()]);
+      read_register(REG_CTX_STATE, value);
+      if (value[15:7] !== 9'd0)
+        fail($sformatf("CTX_STATE of connection %0d reads %h under eviction churn", apb_ctx_conn, value));
+      reads++;
+    end
+    final_checks('{conns[0], conns[47], conns[95]});
+  endtask
+
   task automatic run_apb();
     logic [11:0] unmapped [7] = '{12'h008, 12'h00C, 12'h01C, 12'h038, 12'h0FC, 12'h800, 12'hFFC};
     logic [31:0] value;
@@ -2396,6 +2432,7 @@
     write_register(REG_STALE_RELEASES, 32'hFFFF_FFFF);
     expect_register(REG_STALE_RELEASES, 0, "STALE_RELEASES after a clear");
     final_checks('{517, 518, 519, 520});
+    eviction_churn();
   endtask
 
   // TEST: RESETS
@@ -2620,6 +2657,7 @@
     errors = 0;
     latency_max = 0;
     latency_count = 0;
+    apb_wait_max = 0;
     headers_total = 0;
     appends_total = 0;
     last_activity = 0;
