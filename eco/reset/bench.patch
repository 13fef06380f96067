Reset mend: core resets of one and of two clk edges at each phase of a frame
while a line reads pairs, as the last part of the core_reset run. Applied
after eco/reset/rtl.patch.

--- a/tb/siamang_rbf_tb.sv
+++ b/tb/siamang_rbf_tb.sv
@@ -1384,6 +1384,7 @@
       core_reset_access(12'h8A4, 1'b0, 0, 5, 1'b0, length);
       core_reset_access(12'h8A4, 1'b0, 0, 6, 1'b0, length);
     end
+    short_resets();
   endtask
 
   task automatic test_apb_reset();
@@ -1474,6 +1475,75 @@
     wait_until(start + 25 * 935);
   endtask
 
+  // Core resets with rst_n low at one and at two clk edges, at each phase of a frame, while a
+  // line reads pairs, as the last part of the core_reset run, since the bench holds twelve runs
+  // at most. From the cycle in which a reset reaches the logic until the next line_start, psum_out
+  // sends nothing; the next line's beam sums are compared with the model.
+  localparam int SHORT_RESET_FRAME = 24;
+
+  longint quiet_from;
+  longint quiet_to;
+  int     quiet_sent;
+
+  task automatic short_resets();
+    longint start;
+    longint reset_at;
+    int     compared;
+    int     seen_before;
+    int     resets;
+    int     first;
+    int     fewest;
+    first = model.beams_signal;
+    fewest = 1 << 30;
+    quiet_from = NEVER;
+    quiet_to = NEVER;
+    quiet_sent = 0;
+    resets = 0;
+    fork
+      forever begin
+        @(negedge clk);
+        #(period_ns / 4.0);
+        if (cycle >= quiet_from && cycle <= quiet_to && psum_out_valid !== 1'b0) begin
+          quiet_sent++;
+          fail($sformatf("psum_out_valid %b after the core reset of cycle %0d, before the next line_start in cycle %0d",
+                         psum_out_valid, quiet_from - 3, quiet_to));
+        end
+      end
+    join_none
+    // Apertures inside the slice at ELEMENT_BASE 0, which each reset restores, and a short
+    // delay, so that each line's sums have signal after a few frames.
+    profile_short(0, 0, 0);
+    profile_delay = 8;
+    write_aperture();
+    write_reg(12'h010, profile_delay);
+    write_reg(12'h008, 1);
+    start = cycle + 40;
+    plan_line(start);
+    watchdog = cycle + 2 * FRAME_CYCLES * (SHORT_RESET_FRAME + 3) * (2 * FRAME_CYCLES + 1);
+    for (int length = 1; length <= 2; length++) begin
+      for (int phase = 0; phase < FRAME_CYCLES; phase++) begin
+        reset_at = start + FRAME_CYCLES * SHORT_RESET_FRAME + phase;
+        wait_until(reset_at - 1);
+        seen_before = model.beams_signal;
+        core_reset(reset_at, length);
+        quiet_from = reset_at + 3;
+        start = reset_at + length + 40;
+        quiet_to = start;
+        plan_line(start);
+        wait_until(start + 1);
+        resets++;
+        // the line before this reset must have had sums with signal compared
+        if (resets > 1 && seen_before - compared < fewest) fewest = seen_before - compared;
+        if (resets > 1 && seen_before == compared) fail($sformatf("no beam sum with signal compared on the line before the reset in cycle %0d", reset_at));
+        compared = model.beams_signal;
+      end
+    end
+    wait_until(start + FRAME_CYCLES * SHORT_RESET_FRAME);
+    if (model.beams_signal == compared) fail("no beam sum with signal compared on the last line");
+    $display("NOTE short core resets: %0d, beam sums with signal compared on their lines %0d (at least %0d a line), sent while quiet %0d",
+             resets, model.beams_signal - first, fewest, quiet_sent);
+  endtask
+
   task automatic test_registers();
     longint start;
     bit [31:0] data;
