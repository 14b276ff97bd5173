--- a/rtl/txs_context.sv
+++ b/rtl/txs_context.sv
@@ -854,6 +854,27 @@
 
   assign dequeue_ready = waiting_valid & entry_free_any & ~claim_pending & ~refill_busy;
 
+  // EVICTION AND APB TURNS
+
+  logic evict_turn;                              // an eviction goes before a waiting APB request
+  logic evict_go;
+
+  // A waiting APB request goes before an eviction, so that its wait for a turn is bounded
+  // (Mirepoix-TXS specification, section APB wait bound). After each response an eviction goes
+  // first once, so that evictions cannot starve either. While a request waits for a refill to
+  // end, no eviction starts.
+  always_ff @(posedge clk_ctx) begin
+    if (!core_rst_n) begin
+      evict_turn <= 1'b0;
+    end else if (evict_close) begin
+      evict_turn <= 1'b0;
+    end else if (cfg_done) begin
+      evict_turn <= 1'b1;
+    end
+  end
+
+  assign evict_go = evict_needed & (evict_turn | ~request_pending);
+
   // SEQUENCES
 
   logic [2:0] settle;
@@ -917,7 +938,7 @@
         end
 
         IDLE: begin
-          if (evict_needed) begin
+          if (evict_go) begin
             evict_entry <= evict_victim;
             evict_close <= 1'b1;
             settle      <= 3'd3;
