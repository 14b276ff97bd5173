--- a/rtl/txs_hotset_list.sv
+++ b/rtl/txs_hotset_list.sv
@@ -131,6 +131,13 @@
     end
   end
 
+  // REFILL INVARIANT
+  // A refill follows only the claim of a free entry, and an entry is freed only after its fetch has
+  // cleared, so a refill never meets a pop in flight. The append term of work_next differs only there.
+  always @(posedge clk_hot) begin
+    assert (!core_rst_n || !(refill && fetch_q));
+  end
+
   assign valid    = valid_q;
   assign fetching = fetch_q;
   assign head     = head_q;
