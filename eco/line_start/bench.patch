Release 1.3 testbench for the held line start: the model takes a pulse of any length as one strobe
in its first cycle, the multiline run moves its second strobe one cycle later, and the run gains held
pulses while idle and while a line runs, pulses across a core reset and one off the frame grid.
Apply with patch -p1 to a copy.

--- a/tb/rbf_model.sv
+++ b/tb/rbf_model.sv
@@ -525,6 +525,7 @@
     int line_count;
     longint last_start;
     bit have_start;
+    longint pin_high;                 // last cycle with line_start high, reset or not
     longint reset_from[$];
     longint reset_to[$];
     longint kill_at;
@@ -578,6 +579,7 @@
       foreach (channel[c]) channel[c] = new();
       line_count = 0;
       have_start = 0;
+      pin_high = -10;
       kill_at = NEVER;
       access_active = 0;
       beams_predicted = 0;
@@ -636,12 +638,17 @@
       channel[destination].take(cycle, data);
     endfunction
 
-    // Returns 0 when taken, 1 when ignored, 2 when the offset is not known.
+    // Called in every cycle with line_start high. Returns 0 when taken, 1 when ignored, 2 when the
+    // offset is not known. A high cycle right after another belongs to the same pulse and is
+    // ignored, also when the pulse began in core reset.
     function int line_start(longint cycle);
       line_state line;
       int unsigned value;
       bit running;
-      if (in_reset(cycle) || cycle >= kill_at) return 1;
+      bit held;
+      held = (pin_high == cycle - 1);
+      pin_high = cycle;
+      if (held || in_reset(cycle) || cycle >= kill_at) return 1;
       if (!control.value(cycle - 2, cycle + 1, value)) return 2;
       line = new();
       line.id = line_count++;
--- a/tb/siamang_rbf_tb.sv
+++ b/tb/siamang_rbf_tb.sv
@@ -102,9 +102,30 @@
   end
 
   // ERRORS
+  string part_name;
+  int    part_errors;
+  string part_first;                // first mismatch of the part
+
   function automatic void fail(string message);
     errors++;
     if (errors <= ERROR_LIMIT) $display("MISMATCH cycle %0d: %s", cycle, message);
+    if (part_first == "") part_first = $sformatf("cycle %0d: %s", cycle, message);
+  endfunction
+
+  // A part of a run reports its own mismatches, so a fault in one part is seen even when an
+  // earlier part has used up the printed ones.
+  function automatic void part_begin(string name);
+    part_name = name;
+    part_errors = errors;
+    part_first = "";
+  endfunction
+
+  function automatic void part_end(string detail = "");
+    string head;
+    head = (detail == "") ? part_name : $sformatf("%s: %s", part_name, detail);
+    if (errors == part_errors) $display("NOTE %s: no mismatch", head);
+    else if (errors == part_errors + 1) $display("NOTE %s: 1 mismatch, at %s", head, part_first);
+    else $display("NOTE %s: %0d mismatches, first at %s", head, errors - part_errors, part_first);
   endfunction
 
   task automatic finish_run();
@@ -465,7 +486,15 @@
   endfunction
 
   // LINE AND RESET PLAN
-  longint line_plan[$];
+  typedef struct {
+    longint first;
+    int     width;
+  } pulse_t;
+
+  pulse_t line_plan[$];
+  longint pulse_last;               // last high cycle of the pulse on line_start
+  longint sum_watch;
+  longint first_sum;                // first psum_out beat after cycle sum_watch
   longint reset_low;
   longint reset_high;
   longint count_from;
@@ -484,9 +513,13 @@
   int     target_peak [2];
   int     target_peak_frame [2];
 
-  function automatic void plan_line(longint start);
+  // Line start as a pulse of `width` cycles from cycle `start`.
+  function automatic void plan_line(longint start, int width = 1);
+    pulse_t pulse;
     if (start <= cycle) fail($sformatf("line start planned for cycle %0d, which has passed", start));
-    line_plan.push_back(start);
+    pulse.first = start;
+    pulse.width = width;
+    line_plan.push_back(pulse);
   endfunction
 
   // Sum of the point target when all 32 channels line up at weight 4095.
@@ -577,12 +610,15 @@
     end
 
     line_start = 1'b0;
-    if (line_plan.size() > 0 && line_plan[0] == cycle) begin
+    if (line_plan.size() > 0 && line_plan[0].first == cycle) begin
+      pulse_last = cycle + line_plan[0].width - 1;
       void'(line_plan.pop_front());
+      start_generator(cycle);
+    end
+    if (cycle <= pulse_last) begin
       line_start = 1'b1;
       taken = model.line_start(cycle);
       if (taken == 2) fail("line start while CONTROL.OFFSET is being written");
-      start_generator(cycle);
     end
 
     run_generators();
@@ -602,6 +638,7 @@
 
     drive_upstream();
     check_outputs(ready);
+    if (psum_out_valid === 1'b1 && cycle > sum_watch && first_sum == NEVER) first_sum = cycle;
 
     if (cycle > watchdog && !finished) begin
       fail("watchdog: the run did not finish");
@@ -1080,6 +1117,124 @@
     check_target();
   endtask
 
+  // HELD LINE STARTS
+  localparam int HELD_FRAMES  = 100;     // frames from one pulse to the next
+  localparam int HELD_CHECK   = 76;      // frame of the line at which it is checked
+  localparam int HELD_SIGNAL  = 150;     // beam sums with signal on the line by then
+  localparam int START_TO_SUM = 22;      // first cycle of the pulse to beam 0's first sum, offset 0
+
+  int held_to_sum;                       // largest START_TO_SUM measured from idle
+
+  // Core reset with the APB side idle, then CONTROL and BASE again, at `offset`.
+  task automatic idle_reset(int offset);
+    core_reset(cycle + 10, 40);
+    wait_until(reset_high + 10);
+    profile_offset = offset;
+    write_reg(12'h00C, profile_base);
+    write_reg(12'h000, (profile_offset << 8) | profile_head);
+  endtask
+
+  // Line started by a pulse of `width` cycles from cycle `first`. With `commit`, a new common
+  // delay is committed ahead of it, so a line that missed the commit sums with the old delay.
+  // Every beam sum is checked against the model, and COMMIT, OFF_GRID and the sums with signal
+  // at frame HELD_CHECK. From idle the first sum must leave in cycle first + O + START_TO_SUM.
+  task automatic held_pulse(string name, longint first, int width, bit idle, bit commit, bit off_grid);
+    int signal;
+    int to_sum;
+    if (commit) begin
+      profile_delay = (profile_delay == 26) ? 30 : 26;
+      write_reg(12'h010, profile_delay);
+      write_reg(12'h008, 1);
+    end
+    plan_line(first, width);
+    signal = model.beams_signal;
+    sum_watch = first;
+    first_sum = NEVER;
+
+    // The part begins just before the line's first sum, after the last beats of the line it cuts.
+    wait_until(first + profile_offset + START_TO_SUM - 2);
+    part_begin(name);
+    wait_until(first + 25 * HELD_CHECK);
+    check_reg(12'h008);
+    check_status(STATUS_OFF_GRID, off_grid);
+    signal = model.beams_signal - signal;
+    if (signal < HELD_SIGNAL) fail($sformatf("only %0d beam sums with signal on the line", signal));
+    if (idle && first_sum == NEVER) begin
+      fail("no beam sum on the line");
+    end else if (idle) begin
+      to_sum = int'(first_sum - first) - profile_offset;
+      if (to_sum > held_to_sum) held_to_sum = to_sum;
+      if (to_sum != START_TO_SUM) begin
+        fail($sformatf("first sum %0d cycles after the pulse and offset, %0d expected", to_sum, START_TO_SUM));
+      end
+    end
+    part_end($sformatf("%0d beam sums with signal", signal));
+  endtask
+
+  task automatic held_pulses(longint first);
+    int widths [4];
+    int offsets [4];
+    widths = '{2, 3, 6, 30};
+    offsets = '{0, 9, 18, 24};
+    held_to_sum = 0;
+
+    // on the frame grid while a line runs
+    write_reg(12'h004, 1);
+    foreach (widths[k]) begin
+      held_pulse($sformatf("held pulse of %0d cycles while a line runs", widths[k]), first, widths[k], 0, 1, 0);
+      first = first + 25 * HELD_FRAMES;
+    end
+
+    // from idle, with an offset on each copy of the pin register
+    foreach (widths[k]) begin
+      idle_reset(offsets[k]);
+      held_pulse($sformatf("held pulse of %0d cycles from idle at offset %0d", widths[k], offsets[k]), cycle + 200,
+                 widths[k], 1, 1, 0);
+    end
+
+    // Two one-cycle pulses one low cycle apart are two strobes, and the second sets the schedule.
+    idle_reset(7);
+    part_begin("two one-cycle pulses one low cycle apart");
+    first = cycle + 40;
+    plan_line(first);
+    plan_line(first + 2);
+    sum_watch = first;
+    first_sum = NEVER;
+    wait_until(first + 25 * HELD_CHECK);
+    if (first_sum != first + 2 + profile_offset + START_TO_SUM) begin
+      fail($sformatf("first sum in cycle %0d, %0d expected", first_sum, first + 2 + profile_offset + START_TO_SUM));
+    end
+    part_end();
+
+    // A pulse whose first cycle is the last of a core reset is ignored whole.
+    part_begin("pulse from the last cycle of a core reset");
+    core_reset(cycle + 10, 40);
+    plan_line(reset_high + 2, 6);
+    sum_watch = reset_high;
+    first_sum = NEVER;
+    wait_until(reset_high + 25 * 40);
+    if (first_sum != NEVER) fail($sformatf("sum in cycle %0d after a pulse that began in core reset", first_sum));
+    check_status(STATUS_OFF_GRID, 0);
+    part_end();
+
+    // A pulse in the first cycle after a core reset is taken, at the reset value of OFFSET.
+    core_reset(cycle + 10, 40);
+    profile_offset = 0;
+    first = reset_high + 3;
+    held_pulse("held pulse in the first cycle after a core reset", first, 6, 1, 0, 0);
+
+    // A held pulse one cycle off the grid sets OFF_GRID, and the grid then follows its first cycle.
+    profile_offset = 7;
+    write_reg(12'h00C, profile_base);
+    write_reg(12'h000, (profile_offset << 8) | profile_head);
+    first = first + 25 * HELD_FRAMES + 1;
+    held_pulse("held pulse one cycle off the frame grid", first, 6, 0, 1, 1);
+    write_reg(12'h004, 1);
+    first = first + 25 * HELD_FRAMES;
+    held_pulse("one-cycle pulse on the grid of the held pulse's first cycle", first, 1, 0, 1, 0);
+    $display("FIGURE held_start_to_sum_cycles %0d", held_to_sum);
+  endtask
+
   task automatic test_multiline();
     longint start;
     profile_short(32, 7, 0);
@@ -1096,8 +1251,8 @@
     check_status(STATUS_OFF_GRID, 0);
     start = start + 25 * 150;
     plan_line(start);
-    plan_line(start + 1);
-    start = start + 1 + 25 * 150;
+    plan_line(start + 2);
+    start = start + 2 + 25 * 150;
     plan_line(start);
     plan_line(start + 9);
     plan_line(start + 9 + 25 * 2);
@@ -1106,6 +1261,7 @@
     wait_until(start + 25 * 150);
     check_status(STATUS_OFF_GRID, 1);
     check_status(STATUS_UNDERRUN, 0);
+    held_pulses(start + 25 * 170);
   endtask
 
   task automatic test_first_frames();
@@ -1635,6 +1791,12 @@
     foreach (last_upstream[b]) last_upstream[b] = -100;
     reset_low = -100;
     reset_high = 60;
+    pulse_last = -1;
+    sum_watch = NEVER;
+    first_sum = NEVER;
+    part_name = "";
+    part_errors = 0;
+    part_first = "";
     count_from = NEVER;
     count_to = NEVER;
     deep_from = NEVER;
