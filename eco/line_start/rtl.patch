Release 1.3 RTL: a line_start pulse of any length is one strobe, taken in its first cycle. One
register is added, and every other register keeps its name. Apply with patch -p1 to a copy.

--- a/rtl/rbf_sequencer.sv
+++ b/rtl/rbf_sequencer.sv
@@ -21,6 +21,7 @@
   // Copies of the pin flop split the insert decode and keep the grid check
   // and the commit sample on their own drivers.
   logic [4:0]            start_seen;     // taps 0 to 8, 9 to 17, 18 to 24, commit sample, grid check
+  logic                  line_start_previous;
   logic [DELAY_TAPS-1:0] offset_hot;     // offset decoded in the cycle of the pin strobe
   logic [1:0]            commit_at_start;
 
@@ -28,10 +29,17 @@
     if (rst) begin
       start_seen <= '0;
     end else begin
-      start_seen <= {5{line_start_pin}};
+      start_seen <= {5{line_start_pin && !line_start_previous}};
     end
   end
 
+  // A held pulse is one strobe, taken in its first cycle. The previous pin
+  // value has no reset and follows the pin in reset too, so a pulse that
+  // begins in reset is ignored whole.
+  always_ff @(posedge clk) begin
+    line_start_previous <= line_start_pin;
+  end
+
   always_ff @(posedge clk) begin
     for (int k = 0; k < DELAY_TAPS; k++) begin
       offset_hot[k] <= (offset[k / 13] == 5'(k));
