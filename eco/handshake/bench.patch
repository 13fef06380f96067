Release 1.1 testbench: accesses in the first apb_clk cycle after every reset and from both power-up
release orders, shortest APB resets and core resets over the phases of an access, access times as
figures, checks of the bench's own resets, a commit at every frame offset, and every steering bit
in both states. Resets and access phases follow the period, so the bench also runs at the 1.1 GHz
grade's. Apply with patch -p1 to a copy.

--- a/tb/siamang_rbf_tb.sv
+++ b/tb/siamang_rbf_tb.sv
@@ -76,6 +76,17 @@
   int          errors;
   bit          finished;
 
+  // RESET AND ACCESS TIMING
+  localparam real    APB_PERIOD_NS        = 10.0;
+  localparam int     APB_RESET_CYCLES     = 5;     // shortest APB reset, in apb_clk edges
+  localparam int     APB_RESET_DELAY      = 4;     // apb_clk edges from apb_rst_n falling to the slave's reset
+  localparam int     POWER_UP_CYCLES      = 6;     // apb_clk cycles from apb_rst_n falling to rst_n rising
+  localparam int     CORE_RESET_DELAY     = 3;     // clk cycles from rst_n falling to the core's reset
+  localparam int     REGISTER_CYCLES      = 5;     // register access from idle
+  localparam int     REGISTER_BACK_CYCLES = 6;     // register access right after another
+  localparam longint CORE_RELEASE         = 200;   // rst_n rise when apb_rst_n is released first
+  localparam int     PHASE_CYCLES         = FRAME_CYCLES;   // the weight engine repeats every frame
+
   // CLOCKS
   initial begin
     clk = 1'b0;
@@ -87,7 +98,7 @@
   initial begin
     apb_clk = 1'b0;
     #3.3;
-    forever #5.0 apb_clk = ~apb_clk;
+    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
   end
 
   // ERRORS
@@ -598,9 +609,82 @@
     end
   end
 
+  // RESET RULES
+  bit  apb_released_first;
+  real apb_reset_fell;
+  int  apb_reset_edges;
+  bit  apb_disturbed;               // an APB reset since the last access that ended normally
+
+  always @(posedge apb_clk) begin
+    if (apb_rst_n !== 1'b1) apb_reset_edges++;
+  end
+
+  always @(negedge apb_rst_n) begin
+    apb_reset_fell = $realtime;
+    apb_reset_edges = 0;
+    apb_disturbed = 1'b1;
+  end
+
+  // The slave needs its reset at three apb_clk edges in a row, and the synchronizer may lose the
+  // first and the last edge of the pulse.
+  always @(posedge apb_rst_n) begin
+    if (apb_reset_edges < APB_RESET_CYCLES) begin
+      fail($sformatf("apb_rst_n was low for %0d apb_clk edges, %0d needed", apb_reset_edges, APB_RESET_CYCLES));
+    end
+  end
+
+  // rst_n may rise only once the request has been cleared under apb_rst_n and the core has seen it.
+  always @(posedge rst_n) begin
+    if ($realtime - apb_reset_fell < POWER_UP_CYCLES * APB_PERIOD_NS) begin
+      fail($sformatf("rst_n rose %0.1f ns after apb_rst_n fell, %0d apb_clk cycles needed",
+                     $realtime - apb_reset_fell, POWER_UP_CYCLES));
+    end
+  end
+
+  // CORE CLOCK EDGES
+  real    clk_rise;                 // time of the last clk rising edge
+  real    clk_step;                 // clk period as simulated
+  longint clk_rise_cycle;           // cycle that the last clk rising edge begins
+
+  always @(posedge clk) begin
+    clk_step = $realtime - clk_rise;
+    clk_rise = $realtime;
+    clk_rise_cycle = cycle + 1;
+  end
+
+  // Cycle that begins at clk rising edge `edges` after time `moment`.
+  function automatic longint cycle_after(real moment, int edges);
+    return clk_rise_cycle + longint'($floor((moment - clk_rise) / clk_step)) + edges;
+  endfunction
+
   // APB MASTER
   bit  apb_abort;
   real apb_last_edge;
+  real apb_idle_edge;               // idle step of the last access that ended normally
+  int  apb_ratio;                   // clk cycles in an apb_clk cycle
+  int  access_cycles;               // setup phase to pready, both counted
+  int  register_back_max;
+  int  register_first_max;
+  int  window_min;
+  int  window_max;
+
+  function automatic void time_access(bit [11:0] address, bit back_to_back);
+    reg_kind_e kind;
+    int index;
+    decode(address, kind, index);
+    if (kind == REG_WINDOW) begin
+      if (access_cycles < window_min) window_min = access_cycles;
+      if (access_cycles > window_max) window_max = access_cycles;
+      return;
+    end
+    if (back_to_back) begin
+      if (access_cycles > REGISTER_BACK_CYCLES) fail($sformatf("access to %h right after another took %0d apb_clk cycles", address, access_cycles));
+      if (access_cycles > register_back_max) register_back_max = access_cycles;
+    end else begin
+      if (access_cycles > REGISTER_CYCLES) fail($sformatf("access to %h from idle took %0d apb_clk cycles", address, access_cycles));
+      if (access_cycles > register_first_max) register_first_max = access_cycles;
+    end
+  endfunction
 
   task automatic apb_idle();
     apb_psel = 1'b0;
@@ -615,7 +699,11 @@
     longint start;
     int waited;
     string problem;
+    bit back_to_back;
+    bit timed;
+    back_to_back = ($realtime == apb_idle_edge);
     if ($realtime != apb_last_edge) @(negedge apb_clk);
+    timed = !apb_disturbed;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_paddr = address;
@@ -645,9 +733,13 @@
     if ($isunknown({apb_prdata, apb_pslverr})) fail($sformatf("unknown APB completion for %h", address));
     problem = model.apb_finish(cycle, error, read_data);
     if (problem != "") fail($sformatf("APB %s %h: %s", write ? "write" : "read", address, problem));
+    access_cycles = waited + 2;
+    if (timed && waited <= APB_TIMEOUT) time_access(address, back_to_back);
     @(negedge apb_clk);
     apb_idle();
     apb_last_edge = $realtime;
+    apb_idle_edge = $realtime;
+    if (apb_rst_n === 1'b1) apb_disturbed = 1'b0;
   endtask
 
   task automatic write_reg(bit [11:0] address, bit [31:0] data);
@@ -772,6 +864,139 @@
     apb_access(12'h000, 1'b0, 0, read_data, error);
   endtask
 
+  // Shortest APB reset, aimed so that the slave's logic sees it first at apb_clk edge `hold` of an
+  // access, edge 1 ending the setup phase. The slave's reset lags apb_rst_n by APB_RESET_DELAY
+  // edges, so for the early phases apb_rst_n falls before the setup phase. A dropped access must
+  // never see pready. A phase within the frame can be given for window accesses, which wait for the
+  // weight engine. A read of a known window point follows in the first cycle after the reset.
+  task automatic apb_reset_at(bit [11:0] address, bit write, bit [31:0] data, int hold, int phase,
+                              bit dropped, bit [11:0] known_point);
+    int fall;
+    int first;
+    int state;
+    bit [31:0] read_data;
+    bit error;
+    string problem;
+    fall = hold - APB_RESET_DELAY;
+    first = (fall < 0) ? fall : 0;
+    @(negedge apb_clk);
+    while (phase >= 0 && (cycle - first * apb_ratio) % PHASE_CYCLES != phase) @(negedge apb_clk);
+
+    // setup, access and reset phases, one apb_clk cycle a step
+    state = 0;
+    for (int k = first; k < fall + APB_RESET_CYCLES; k++) begin
+      if (k == fall) apb_rst_n = 1'b0;
+      if (k == 0) begin
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_paddr = address;
+        apb_pwrite = write;
+        apb_pwdata = data;
+        model.apb_start(cycle, address, write, data);
+        state = 1;
+      end else if (state == 1) begin
+        apb_penable = 1'b1;
+        if (apb_pready === 1'b1) begin
+          if (dropped) fail($sformatf("apb_pready rose for the access to %h that an APB reset from edge %0d dropped", address, hold));
+          read_data = apb_prdata;
+          error = apb_pslverr;
+          problem = model.apb_finish(cycle, error, read_data);
+          if (problem != "") fail($sformatf("APB access to %h: %s", address, problem));
+          state = 2;
+        end else if (k >= hold) begin
+          if (!dropped) fail($sformatf("the access to %h did not end before an APB reset from edge %0d", address, hold));
+          model.apb_abort(cycle);
+          apb_idle();
+          state = 3;
+        end
+      end else if (state == 2) begin
+        apb_idle();
+        state = 3;
+      end else if (state == 3 && apb_pready !== 1'b0) begin
+        fail($sformatf("apb_pready high in the APB reset from edge %0d of an access", hold));
+      end
+      @(negedge apb_clk);
+    end
+    apb_rst_n = 1'b1;
+    apb_last_edge = $realtime;
+    apb_access(known_point, 1'b0, 0, read_data, error);
+  endtask
+
+  // The weight engine reads the window memory in a burst in every frame, and a window access waits
+  // for a free slot. Window accesses from idle in each phase that a setup phase can take within the
+  // frame find the slowest: 5 phases at 10 clk cycles an apb_clk cycle, all 25 at 11.
+  task automatic slowest_window_phase(bit [11:0] point, bit write, output int phase, output int slowest);
+    int origin;
+    int k;
+    slowest = 0;
+    phase = -1;
+    @(negedge apb_clk);
+    origin = int'(cycle % PHASE_CYCLES);
+    k = 0;
+    do begin
+      repeat (2) @(negedge apb_clk);
+      while (cycle % PHASE_CYCLES != (origin + k * apb_ratio) % PHASE_CYCLES) @(negedge apb_clk);
+      apb_last_edge = $realtime;
+      if (write) write_reg(point, random.next());
+      else check_reg(point);
+      if (access_cycles > slowest) begin
+        slowest = access_cycles;
+        phase = (origin + k * apb_ratio) % PHASE_CYCLES;
+      end
+      k++;
+    end while ((k * apb_ratio) % PHASE_CYCLES != 0);
+  endtask
+
+  // Core reset whose first cycle begins at clk rising edge `step` after the apb_clk edge that ends
+  // the setup phase of an access from idle. Steps are counted from that edge because the phase of
+  // the two clocks drifts at 11 clk cycles an apb_clk cycle. The request crosses at edges 1 and 2
+  // and is decoded from edge 3, so steps 2 to 6 meet it before the start, in decode, execute and
+  // collect, and with the acknowledge. A window access asks for the memory at edge 5, and with the
+  // engine idle reads it at 6, merges at 7 and writes at 8.
+  // The access gets pslverr, read data 0 and no effect, or its own answer and effect, and a read
+  // in the first apb_clk cycle after the reset shows which. `length` is the number of clk rising
+  // edges at which rst_n is low.
+  task automatic core_reset_access(bit [11:0] address, bit write, bit [31:0] data, int step, bit refused,
+                                   int length);
+    bit [31:0] read_data;
+    bit error;
+    wait_until(cycle + 30);
+    fork
+      apb_access(address, write, data, read_data, error);
+      begin
+        wait (apb_psel === 1'b1);
+        core_reset(cycle_after($realtime + APB_PERIOD_NS / 2.0, step) - CORE_RESET_DELAY, length);
+      end
+    join
+    if (error != refused) begin
+      fail($sformatf("access to %h with a %0d-edge core reset from its cycle %0d: pslverr %b, %b expected",
+                     address, length, step, error, refused));
+    end
+    wait_until(reset_high);
+    @(negedge apb_clk);
+    apb_last_edge = $realtime;
+    read_reg(address, read_data);
+    if (write && !refused && read_data != data) begin
+      fail($sformatf("write of %h to %h with a %0d-edge core reset from its cycle %0d read back as %h",
+                     data, address, length, step, read_data));
+    end
+  endtask
+
+  // Accesses in the first apb_clk cycle after each power-up reset ends. The core refuses the first
+  // while rst_n is still low.
+  task automatic power_up_access();
+    bit [31:0] data;
+    bit error;
+    apb_access(12'h000, 1'b0, 0, data, error);
+    if (error != apb_released_first) fail($sformatf("first access after the APB reset: pslverr %b", error));
+    if (!apb_released_first) return;
+    wait_until(reset_high);
+    @(negedge apb_clk);
+    apb_last_edge = $realtime;
+    apb_access(12'h000, 1'b0, 0, data, error);
+    if (error) fail("first access after the core reset refused");
+  endtask
+
   // TESTS
   longint line_one;
 
@@ -956,8 +1181,15 @@
     write_reg(12'h014, profile_half_min);
   endtask
 
+  localparam int OFFSET_FRAMES = 48;
+  localparam int OFFSET_SIGNAL = 24;      // beam sums with signal on a line of the offset sweep
+  localparam int STEER_FRAMES  = 252;
+  localparam int STEER_SIGNAL  = 400;     // beam sums with signal on a steering line
+
   task automatic test_commit();
     longint start;
+    int signal;
+    int fewest;
     profile_short(32, 4, 0);
     configure();
     start = cycle + 40;
@@ -974,6 +1206,52 @@
     wait_until(start + 25 * 530);
     write_reg(12'h008, 1);
     wait_until(start + 25 * 750);
+
+    // Every frame offset with a commit. Each line gets a common delay other than the line
+    // before, so a commit that is lost at one offset leaves the old delay in every beam.
+    fewest = 4 * OFFSET_FRAMES;
+    for (int offset = 0; offset <= OFFSET_MAX; offset++) begin
+      profile_offset = offset;
+      profile_delay = (offset % 2 == 0) ? 26 : 30;
+      write_reg(12'h010, profile_delay);
+      write_reg(12'h000, (profile_offset << 8) | profile_head);
+      write_reg(12'h008, 1);
+      signal = model.beams_signal;
+      start = cycle + 40;
+      plan_line(start);
+      wait_until(start + 25 * OFFSET_FRAMES);
+      signal = model.beams_signal - signal;
+      if (signal < fewest) fewest = signal;
+      if (signal < OFFSET_SIGNAL) fail($sformatf("only %0d beam sums with signal on the line at offset %0d", signal, offset));
+    end
+    $display("NOTE offset sweep: at least %0d beam sums with signal on each line", fewest);
+
+    // Every steering bit in both states: random steering S of 0 to 900 on one line, then its
+    // complement -S - 1 on the next. Focus starts are 0 and D0 is 116, so both delays stay
+    // inside the delay window, and each line runs until its longest delay has signal.
+    profile_delay = 116;
+    for (int c = 0; c < CHANNELS; c++) begin
+      profile_focus[c] = 0;
+      for (int b = 0; b < BEAMS; b++) profile_steer[b][c] = random.below(901);
+    end
+    for (int c = 0; c < CHANNELS; c++) write_reg(12'(12'h100 + 4 * c), profile_focus[c]);
+    write_reg(12'h010, profile_delay);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int b = 0; b < BEAMS; b++) begin
+        for (int c = 0; c < CHANNELS; c++) write_reg(12'(12'h200 + 4 * (CHANNELS * b + c)), profile_steer[b][c]);
+      end
+      write_reg(12'h008, 1);
+      signal = model.beams_signal;
+      start = cycle + 40;
+      plan_line(start);
+      wait_until(start + 25 * STEER_FRAMES);
+      signal = model.beams_signal - signal;
+      $display("NOTE steering line %0d: %0d beam sums with signal", pass, signal);
+      if (signal < STEER_SIGNAL) fail($sformatf("only %0d beam sums with signal on steering line %0d", signal, pass));
+      for (int b = 0; b < BEAMS; b++) begin
+        for (int c = 0; c < CHANNELS; c++) profile_steer[b][c] = -1 - profile_steer[b][c];
+      end
+    end
   endtask
 
   task automatic test_core_reset();
@@ -1077,10 +1355,41 @@
     check_status(STATUS_UNDERRUN, 1);
     next_unmarked = -1;
     if (offered_after_reset != 3) fail($sformatf("a beat was offered in the first cycle after %0d of 3 core resets", offered_after_reset));
+
+    // access steps met by a core reset
+    foreach (generators[k]) generators[k].stop = cycle;
+    core_reset_access(12'h11C, 1'b1, 32'h0000_0111, 2, 1'b1, 60);
+    core_reset_access(12'h11C, 1'b1, 32'h0000_0222, 3, 1'b1, 60);
+    core_reset_access(12'h11C, 1'b1, 32'h0000_0333, 4, 1'b0, 60);
+    core_reset_access(12'h11C, 1'b1, 32'h0000_0444, 5, 1'b0, 60);
+    core_reset_access(12'h11C, 1'b1, 32'h0000_0555, 6, 1'b0, 60);
+    core_reset_access(12'h11C, 1'b1, 32'h0000_0666, 15, 1'b0, 60);
+    core_reset_access(12'h11C, 1'b0, 0, 3, 1'b1, 60);
+    core_reset_access(12'h11C, 1'b0, 0, 4, 1'b0, 60);
+    core_reset_access(12'h8A4, 1'b1, 32'h0000_0999, 4, 1'b1, 60);
+    core_reset_access(12'h8A4, 1'b1, 32'h0000_0AAA, 5, 1'b1, 60);
+    core_reset_access(12'h8A4, 1'b1, 32'h0000_0BBB, 7, 1'b1, 60);
+    core_reset_access(12'h8A4, 1'b1, 32'h0000_0CCC, 8, 1'b0, 60);
+    core_reset_access(12'h8A4, 1'b1, 32'h0000_0DDD, 9, 1'b0, 60);
+    core_reset_access(12'h8A4, 1'b0, 0, 6, 1'b1, 60);
+    core_reset_access(12'h8A4, 1'b0, 0, 7, 1'b0, 60);
+    core_reset_access(12'h8A4, 1'b0, 0, 8, 1'b0, 60);
+
+    // A core reset with rst_n low at only one or two clk edges holds the logic in reset for as many
+    // cycles. An access that it meets in its decode step, or a window access in its execute step or
+    // window wait, runs again from its start and must complete with its own answer.
+    for (int length = 1; length <= 2; length++) begin
+      core_reset_access(12'h11C, 1'b1, 32'h0000_0100 + length, 3, 1'b0, length);
+      core_reset_access(12'h8A4, 1'b1, 32'h0000_0E00 + length, 4, 1'b0, length);
+      core_reset_access(12'h8A4, 1'b0, 0, 5, 1'b0, length);
+      core_reset_access(12'h8A4, 1'b0, 0, 6, 1'b0, length);
+    end
   endtask
 
   task automatic test_apb_reset();
     longint start;
+    int phase;
+    int slowest;
     profile_short(32, 2, 0);
     configure();
     start = cycle + 40;
@@ -1092,6 +1401,20 @@
     check_reg(12'h324);
     apb_reset_during_access(12'h004, 32'h0000_0007);
     check_reg(12'h004);
+
+    // Shortest APB resets over the phases of a register read: from edges 1 to 4 they meet the
+    // request before it rises, just raised, and the acknowledge in the first and in the second
+    // synchronizer stage. Edges 5 and 6 fall in the return phase.
+    write_reg(12'h840, 32'h0000_0A5A);
+    write_reg(12'h844, 32'h0000_05A5);
+    for (int hold = 1; hold <= 6; hold++) apb_reset_at(12'h324, 1'b0, 0, hold, -1, hold < REGISTER_CYCLES, 12'h840);
+
+    // window accesses dropped while the core waits for a window slot
+    slowest_window_phase(12'h844, 1'b0, phase, slowest);
+    if (slowest < REGISTER_CYCLES + 2) fail($sformatf("no window read waited for the weight engine (%0d apb_clk cycles at most)", slowest));
+    apb_reset_at(12'h844, 1'b0, 0, 2, phase, 1'b1, 12'h840);
+    apb_reset_at(12'h848, 1'b1, 32'h0000_0123, 2, phase, 1'b1, 12'h840);
+    check_reg(12'h848);
     wait_until(start + 25 * 600);
   endtask
 
@@ -1235,9 +1558,43 @@
       if (random.below(2) == 1) write_reg(point, random.next());
       else check_reg(point);
     end
+
+    // Window writes over every slot of the frame, on lines that start one cycle apart. In some, the
+    // read of the word lands just before the engine's burst and the write waits for it.
+    for (int shift = 0; shift < 5; shift++) begin
+      int phase;
+      int slowest;
+      plan_line(cycle + 300 + shift);
+      wait_until(cycle + 25 * 30);
+      slowest_window_phase(12'(12'h800 + 4 * random.below(WINDOW_POINTS)), 1'b1, phase, slowest);
+    end
+
+    // access times, back-to-back and from idle, with the weight engine reading the window
+    for (int k = 0; k < 40; k++) begin
+      bit [11:0] point;
+      point = 12'(12'h800 + 4 * random.below(WINDOW_POINTS));
+      if (random.below(2) == 1) write_reg(point, random.next());
+      else check_reg(point);
+    end
+    for (int k = 0; k < 8; k++) begin
+      write_reg(12'h104, profile_focus[1] + k);
+      check_reg(12'h104);
+      write_reg(12'h00C, profile_base);
+      check_reg(12'h00C);
+    end
+    for (int k = 0; k < 8; k++) begin
+      wait_until(cycle + 20 + k);
+      if (k % 2 == 1) write_reg(12'h018, profile_growth);
+      else check_reg(12'h018);
+    end
+
     // random accesses
     for (int k = 0; k < 20; k++) apb_access(12'(random.next()), random.below(2) == 1, random.next(), data, error);
     wait_until(cycle + 25 * 40);
+    $display("FIGURE register_access_cycles %0d", register_back_max);
+    $display("FIGURE register_first_access_cycles %0d", register_first_max);
+    $display("FIGURE window_access_min_cycles %0d", window_min);
+    $display("FIGURE window_access_max_cycles %0d", window_max);
   endtask
 
   // RUN
@@ -1297,18 +1654,33 @@
     end
     apb_abort = 1'b0;
     apb_last_edge = -1.0;
+    apb_idle_edge = -1.0;
+    apb_disturbed = 1'b1;
+    apb_reset_fell = 0.0;
+    apb_reset_edges = 0;
+    register_back_max = 0;
+    register_first_max = 0;
+    window_min = APB_TIMEOUT;
+    window_max = 0;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random = new(seed);
     model = new(int'(10.0 / period_ns + 0.5));
+    apb_ratio = $rtoi(APB_PERIOD_NS / period_ns + 0.5);
+    // The power-up rule counts apb_clk cycles, so the core's release follows the period.
+    reset_high = $rtoi($ceil(POWER_UP_CYCLES * APB_PERIOD_NS / period_ns));
     model.reset_assert(-1);
     apb_idle();
 
-    wait_until(80);
+    // Half of the runs release apb_rst_n first, at its shortest length, and the others rst_n first.
+    apb_released_first = test_name inside {"head", "multiline", "commit", "core_reset", "apb_reset", "registers"};
+    if (apb_released_first) reset_high = CORE_RELEASE;
+    wait_until(apb_released_first ? 50 : 80);
     @(negedge apb_clk);
     apb_rst_n = 1'b1;
     apb_last_edge = $realtime;
+    power_up_access();
 
     case (test_name)
       "workload":       test_workload();
