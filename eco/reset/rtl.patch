Reset mend: psum_out sends nothing while the logic reset is high, and the
masked-product assertion waits until rst has been low at the two edges
before. Applied after the patches of eco/handshake.

--- a/rtl/rbf_cascade.sv
+++ b/rtl/rbf_cascade.sv
@@ -45,13 +45,15 @@
   logic [SUM_BITS-1:0] out_data;
 
   assign upstream_match = !head && upstream_valid && (upstream_beam == {1'b0, sum_beam});
-  assign send           = sum_valid && port_enable;
+  assign send           = sum_valid && port_enable && !rst;
   assign cascade_sum    = upstream_data + sum_data;
   assign out_data       = upstream_match ? cascade_sum : sum_data;
 
   // OUTPUT PORT REGISTERS
-  // The valid bit follows the second reset synchronizer stage, so nothing is
-  // sent in the first cycle of a core reset.
+  // The port registers load from the second reset synchronizer stage and
+  // from the logic reset, so nothing is sent from the first cycle of a core
+  // reset until the logic has left it, also after a reset of one edge, whose
+  // second stage is high again while rst still is.
   always_ff @(posedge clk) begin
     psum_out_valid     <= send;
     psum_out_data      <= out_data & {SUM_BITS{send}};
--- a/rtl/rbf_reduce.sv
+++ b/rtl/rbf_reduce.sv
@@ -120,9 +120,16 @@
         else $error("beam sum out of step with its last read slot");
       assert (!sum_valid || (sum_beam == tag_beam[TAG_DEPTH-1]))
         else $error("beam sum carries beam %0d, expected %0d", sum_beam, tag_beam[TAG_DEPTH-1]);
-      for (int g = 0; g < NUM_BANKS; g++) begin
-        assert (product_valid[g] || (product_data[g] == '0))
-          else $error("masked pair of lane %0d has a product", g);
+      // The core reset clears product_valid while the sample and product
+      // registers beside it still load from stages that the same edge has
+      // not cleared, so a masked pair may hold a stale product for two cycles
+      // after an edge with rst high. The check waits until rst has been low
+      // at the two edges before.
+      if (!$past(rst) && !$past(rst, 2)) begin
+        for (int g = 0; g < NUM_BANKS; g++) begin
+          assert (product_valid[g] || (product_data[g] == '0))
+            else $error("masked pair of lane %0d has a product", g);
+        end
       end
     end
   end
