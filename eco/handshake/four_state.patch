Release 1.1 four-state test: both resets as the power-up rule allows, in the release order given by
+order=apb_first or +order=core_first, then a window write, a register write and read and a window
read, failing on unknown control outputs and unknown read data. Apply with patch -p1 to a copy.

--- a/tests/four_state_reset_tb.sv
+++ b/tests/four_state_reset_tb.sv
@@ -2,9 +2,20 @@
 `timescale 1ns/1ps
 module four_state_reset_tb;
 
-  localparam int RESET_CYCLES = 20;               // apb_clk cycles
+  localparam real APB_PERIOD = 10.0;
+  localparam int APB_RESET_CYCLES = 5;            // apb_clk cycles from the fall of both resets
+  localparam int CORE_RESET_CYCLES = 6;
+  localparam int LATER_RESET_CYCLES = 12;
+  localparam int HOLD_CYCLES = 5;
   localparam int SETTLE_CYCLES = 4;
+  localparam int ACCESS_TIMEOUT = 200;
   localparam int WATCH_CYCLES = 60;
+  localparam int REPORT_LIMIT = 10;
+
+  localparam bit [11:0] DELAY_ADDRESS = 12'h010;  // COMMON_DELAY
+  localparam bit [31:0] DELAY_VALUE = 32'h0000_003C;
+  localparam bit [11:0] POINT_ADDRESS = 12'h814;  // window point 5
+  localparam bit [31:0] POINT_VALUE = 32'h0000_0A5C;
 
   // CLOCKS
   logic clk = 1'b0;
@@ -44,44 +55,134 @@
   // CORE CONTROL OUTPUTS
   bit watching = 1'b0;
   int unknown = 0;
+  int watched = 0;
 
   always @(posedge clk) begin
     if (watching && $isunknown({s_axis_tready, psum_out_valid})) begin
       unknown++;
-      $error("unknown control output at %0t: s_axis_tready %b psum_out_valid %b", $time, s_axis_tready,
-             psum_out_valid);
+      if (unknown <= REPORT_LIMIT) begin
+        $error("unknown control output at %0t: s_axis_tready %b psum_out_valid %b", $time, s_axis_tready,
+               psum_out_valid);
+      end
     end
   end
 
   // REGISTER CONTROL OUTPUTS
   always @(posedge apb_clk) begin
+    if (watching) begin
+      watched++;
+    end
     if (watching && $isunknown({apb_pready, apb_pslverr})) begin
       unknown++;
-      $error("unknown control output at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
+      if (unknown <= REPORT_LIMIT) begin
+        $error("unknown control output at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
+      end
     end
   end
 
+  // APB MASTER
+  // Signals change 1 ns after the rising edge, so the values seen there are
+  // those that the next edge samples.
+  int failures = 0;
+  bit stalled = 1'b0;
+
+  task automatic apb_access(input string name, input bit [11:0] address, input bit write, input bit [31:0] data);
+    int waited;
+    if (stalled) begin
+      return;
+    end
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = data;
+    @(posedge apb_clk);
+    #1;
+    apb_penable = 1'b1;
+    waited = 1;
+    while (apb_pready !== 1'b1 && waited < ACCESS_TIMEOUT) begin
+      @(posedge apb_clk);
+      #1;
+      waited++;
+    end
+    if (apb_pready !== 1'b1) begin
+      failures++;
+      stalled = 1'b1;
+      $error("%s %h not completed in %0d apb_clk cycles, apb_pready %b", name, address, ACCESS_TIMEOUT, apb_pready);
+    end else if (apb_pslverr !== 1'b0) begin
+      failures++;
+      $error("%s %h completed with apb_pslverr %b", name, address, apb_pslverr);
+    end else if (!write && $isunknown(apb_prdata)) begin
+      failures++;
+      $error("%s %h returned unknown read data %h", name, address, apb_prdata);
+    end else if (!write && apb_prdata !== data) begin
+      failures++;
+      $error("%s %h returned %h, written %h", name, address, apb_prdata, data);
+    end else if (write) begin
+      $display("four-state: %s %h completed in %0d apb_clk cycles", name, address, waited + 1);
+    end else begin
+      $display("four-state: %s %h completed in %0d apb_clk cycles, apb_prdata %h", name, address, waited + 1,
+               apb_prdata);
+    end
+    @(posedge apb_clk);
+    #1;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
   // SEQUENCE
-  // No APB access is started, because the handshake toggles have no reset and
-  // an access from the power-up state stays unknown in four states.
+  // Both resets fall at time zero. The core reset is released no earlier
+  // than 6 apb_clk cycles after that, and the APB reset no earlier than 5.
+  string order;
+  int apb_release;
+  int core_release;
+
   initial begin
-    repeat (RESET_CYCLES) @(posedge apb_clk);
-    #1;
-    rst_n = 1'b1;
-    apb_rst_n = 1'b1;
+    if (!$value$plusargs("order=%s", order)) begin
+      order = "";
+    end
+    if (order == "apb_first") begin
+      apb_release = APB_RESET_CYCLES;
+      core_release = LATER_RESET_CYCLES;
+    end else if (order == "core_first") begin
+      apb_release = LATER_RESET_CYCLES;
+      core_release = CORE_RESET_CYCLES;
+    end else begin
+      $error("four-state: the release order is +order=apb_first or +order=core_first, not '%s'", order);
+      $display("FAIL");
+      $finish;
+    end
+    $display("four-state: order %s, apb_rst_n rises at %0.0f ns, rst_n at %0.0f ns", order,
+             apb_release * APB_PERIOD, core_release * APB_PERIOD);
+
+    fork
+      #(HOLD_CYCLES * APB_PERIOD) watching = 1'b1;
+      #(apb_release * APB_PERIOD) apb_rst_n = 1'b1;
+      #(core_release * APB_PERIOD) rst_n = 1'b1;
+    join
     repeat (SETTLE_CYCLES) @(posedge apb_clk);
     #1;
     if ($test$plusargs("unknown_line_start")) begin
       line_start = 1'bx;
     end
-    watching = 1'b1;
+
+    // ACCESSES
+    apb_access("window write", POINT_ADDRESS, 1'b1, POINT_VALUE);
+    apb_access("register write", DELAY_ADDRESS, 1'b1, DELAY_VALUE);
+    apb_access("register read", DELAY_ADDRESS, 1'b0, DELAY_VALUE);
+    apb_access("window read", POINT_ADDRESS, 1'b0, POINT_VALUE);
+    if (stalled) begin
+      $display("four-state: an access did not complete, the later ones were not made");
+    end
+
     repeat (WATCH_CYCLES) @(posedge apb_clk);
     if (unknown == 0) begin
       $display("four-state: s_axis_tready %b, psum_out_valid %b, apb_pready %b, apb_pslverr %b, none unknown",
                s_axis_tready, psum_out_valid, apb_pready, apb_pslverr);
     end
-    $display("four-state: %0d unknown samples in %0d apb_clk cycles after both resets", unknown, WATCH_CYCLES);
-    if (unknown == 0) begin
+    $display("four-state: %0d unknown samples in %0d apb_clk cycles after both resets took hold, %0d failed accesses",
+             unknown, watched, failures);
+    if (unknown == 0 && failures == 0) begin
       $display("PASS");
     end else begin
       $display("FAIL");
