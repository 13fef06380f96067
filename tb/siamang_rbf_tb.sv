// Self-checking top-level testbench of the beamformer slice.
module siamang_rbf_tb;
  import rbf_model_pkg::*;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic [4:0]  s_axis_tdest;
  logic        psum_in_valid;
  logic [31:0] psum_in_data;
  logic [2:0]  psum_in_beam;
  logic        psum_out_valid;
  logic [31:0] psum_out_data;
  logic [2:0]  psum_out_beam;
  logic        line_start;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  siamang_rbf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .psum_in_valid  (psum_in_valid),
    .psum_in_data   (psum_in_data),
    .psum_in_beam   (psum_in_beam),
    .psum_out_valid (psum_out_valid),
    .psum_out_data  (psum_out_data),
    .psum_out_beam  (psum_out_beam),
    .line_start     (line_start),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  localparam longint WATCHDOG_CYCLES = 120000;
  localparam int     DEEP_FRAMES     = 8210;
  localparam int     DEEP_SIGNAL     = 8192;     // first frame that the deep line checks for signal
  localparam int     ERROR_LIMIT     = 20;
  localparam int     APB_TIMEOUT     = 200;

  real         period_ns;
  string       test_name;
  int unsigned seed;
  rbf_model    model;
  rbf_random   random;
  longint      cycle;
  longint      watchdog;
  int          errors;
  bit          finished;

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock is offset by 3.3 ns so that its edges never meet the core's.
  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("SUMMARY test %s seed %0d cycles %0d beams %0d unknown %0d free %0d underrun_pairs %0d errors %0d",
             test_name, seed, cycle, model.beams_predicted, model.beams_unknown, model.beams_free,
             model.underrun_pairs, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("%0d mismatches in test %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // PROFILE
  int profile_delay;
  int profile_half_min;
  int profile_growth;
  int profile_focus [CHANNELS];
  int profile_steer [BEAMS][CHANNELS];
  int profile_origin [BEAMS];
  int profile_window [WINDOW_POINTS];
  int profile_base;
  int profile_offset;
  int profile_head;

  function automatic int parabola(int point);
    int shape;
    shape = 4095 - (4095 * (2 * point - 127) * (2 * point - 127)) / 16129;
    shape = shape - (point * 13) % 29;
    if (shape < 0) shape = 0;
    return shape;
  endfunction

  function automatic void profile_common(int base, int offset, int head);
    profile_base = base;
    profile_offset = offset;
    profile_head = head;
    profile_half_min = 'hFF00;
    profile_growth = 100;
    for (int j = 0; j < WINDOW_POINTS; j++) profile_window[j] = parabola(j);
    for (int b = 0; b < BEAMS; b++) profile_origin[b] = (base + 6 + 7 * b) * 256 + 37 * b;
  endfunction

  function automatic void profile_work(int base, int offset, int head);
    profile_common(base, offset, head);
    profile_delay = 100;
    for (int c = 0; c < CHANNELS; c++) begin
      profile_focus[c] = (2 * c > 31) ? (2 * c - 31) * 10 : (31 - 2 * c) * 10;
      for (int b = 0; b < BEAMS; b++) profile_steer[b][c] = (2 * b - 3) * (2 * c - 31) * 2 + b;
    end
  endfunction

  function automatic void profile_short(int base, int offset, int head);
    profile_common(base, offset, head);
    profile_delay = 30;
    for (int c = 0; c < CHANNELS; c++) begin
      profile_focus[c] = (2 * c > 31) ? (2 * c - 31) * 4 : (31 - 2 * c) * 4;
      for (int b = 0; b < BEAMS; b++) profile_steer[b][c] = (2 * b - 3) * (2 * c - 31) + 3 * b;
    end
  endfunction

  // The half-width starts below half an element, so the clipped width is under 256.
  function automatic void profile_narrow();
    profile_half_min = 'h60;
    profile_growth = 300;
    for (int b = 0; b < BEAMS; b++) begin
      profile_origin[b] = (profile_base + 3 + 9 * b) * 256 + 64 * b;
      if (profile_origin[b] > 'h7FFF) profile_origin[b] = 'h7FFF;
    end
  endfunction

  function automatic void profile_point(int base, int offset);
    profile_common(base, offset, 1);
    profile_delay = 20;
    point_delay = profile_delay;
    for (int j = 0; j < WINDOW_POINTS; j++) profile_window[j] = 4095;
    for (int c = 0; c < CHANNELS; c++) begin
      profile_focus[c] = 0;
      for (int b = 0; b < BEAMS; b++) profile_steer[b][c] = 0;
    end
  endfunction

  // Point target on beam 0's axis, with each element's one-way distance from the axis as its
  // focus start. The aperture grows to cover all 32 elements just before the target's depth.
  localparam int  TARGET_DEPTH  = 100;      // one-way, samples
  localparam real ELEMENT_PITCH = 3.0;      // one-way, samples
  localparam int  TARGET_DELAY  = 100;      // D0
  localparam int  TARGET_FRAMES = 340;
  localparam int  PULSE_PEAK    = 1000;
  localparam real PI            = 3.14159265358979;

  function automatic real lateral_offset(int channel);
    return ELEMENT_PITCH * (real'(channel) - 15.5);
  endfunction

  function automatic void profile_target(bit focused);
    profile_delay = TARGET_DELAY;
    profile_half_min = 'h0400;
    profile_growth = 256;
    for (int b = 0; b < BEAMS; b++) profile_origin[b] = (profile_base * 256 + 15 * 256 + 128) + 5 * 256 * b;
    for (int c = 0; c < CHANNELS; c++) begin
      real distance;
      distance = lateral_offset(c);
      if (distance < 0.0) distance = -distance;
      profile_focus[c] = focused ? $rtoi(8.0 * distance + 0.5) : 0;
      for (int b = 0; b < BEAMS; b++) profile_steer[b][c] = 0;
    end
  endfunction

  // Delays on both ends of the window, and signed sums that an unsigned adder would wrap.
  function automatic void profile_edges(int base);
    profile_common(base, 0, 1);
    profile_delay = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (c < 16) begin
        profile_focus[c] = 0;
        profile_steer[0][c] = 0;
        profile_steer[1][c] = 1879;
        profile_steer[2][c] = -1;
        profile_steer[3][c] = 1880;
      end else if (c < 24) begin
        profile_focus[c] = 200;
        profile_steer[0][c] = -400;
        profile_steer[1][c] = 2047;
        profile_steer[2][c] = 200;
        profile_steer[3][c] = -2048;
      end else begin
        profile_focus[c] = 2000;
        profile_steer[0][c] = 200;
        profile_steer[1][c] = 1000;
        profile_steer[2][c] = -2048;
        profile_steer[3][c] = 2047;
      end
    end
  endfunction

  // STREAM SOURCE
  typedef struct {
    longint    offer;
    bit [4:0]  destination;
    bit [63:0] data;
  } beat_t;

  typedef struct {
    longint start;
    int     line;
    int     round;
    longint stop;
    int     delay;
    int     unmarked;
  } generator_t;

  beat_t      fifo[$];
  generator_t generators[$];
  bit         presenting;
  beat_t      presented;
  int         generated_lines;
  bit         plain_order;
  int         gap_percent;
  int         next_delay;
  int         next_unmarked;
  bit         point_target;
  int         hold_bank;
  longint     hold_from;
  longint     hold_until;
  int         beats_accepted;
  int         skip_bank;

  localparam int POINT_INDEX = 60;

  int pulse_first_line;

  // Raised cosine 8 samples wide, centred on the two-way arrival time of the target's echo.
  function automatic int pulse_sample(int channel, int index);
    real lateral;
    real arrival;
    real offset;
    lateral = lateral_offset(channel);
    arrival = real'(TARGET_DEPTH) + $sqrt(real'(TARGET_DEPTH * TARGET_DEPTH) + lateral * lateral);
    offset = real'(index) - arrival;
    if (offset <= -4.0 || offset >= 4.0) return 0;
    return $rtoi(real'(PULSE_PEAK) * 0.5 * (1.0 + $cos(2.0 * PI * offset / 8.0)) + 0.5);
  endfunction

  function automatic int sample_value(int line, int channel, int index);
    int unsigned mixed;
    if (line >= pulse_first_line) return pulse_sample(channel, index);
    if (point_target) begin
      if (index == POINT_INDEX) return 1000;
      if (index == POINT_INDEX + 1) return -600;
      return 0;
    end
    mixed = line * 32'h9E37_79B1 ^ channel * 32'h85EB_CA77 ^ index * 32'hC2B2_AE3D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    if (mixed[27:24] == 0) return mixed[28] ? 2047 : -2048;
    return signed12(mixed & 'hFFF);
  endfunction

  function automatic bit [63:0] beat_data(int line, int channel, int beat);
    bit [63:0] data;
    data = 0;
    for (int k = 0; k < 5; k++) data[12 * k +: 12] = 12'(sample_value(line, channel, 4 * beat + k));
    data[60] = (beat == 0);
    data[63:61] = 3'(random.next());
    return data;
  endfunction

  function automatic void enqueue(beat_t beat);
    int position;
    position = fifo.size();
    while (position > 0 && fifo[position - 1].offer > beat.offer) position--;
    fifo.insert(position, beat);
  endfunction

  // One round carries beat b of every channel, starting at frame 4b + 4 of the line.
  function automatic void push_round(generator_t generator);
    int order [CHANNELS];
    beat_t beat;
    for (int k = 0; k < CHANNELS; k++) order[k] = k;
    if (!plain_order) begin
      for (int k = CHANNELS - 1; k > 0; k--) begin
        int other;
        int swap;
        other = random.below(k + 1);
        swap = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
    end
    for (int position = 0; position < CHANNELS; position++) begin
      if (order[position] / BANK_CHANNELS == skip_bank) continue;
      beat.destination = 5'(order[position]);
      beat.offer = generator.start + 100 * (generator.round + 1) + generator.delay + 3 * position;
      if (order[position] / 4 == hold_bank && beat.offer >= hold_from && beat.offer < hold_until) beat.offer = hold_until;
      beat.data = beat_data(generator.line, order[position], generator.round);
      if (order[position] == generator.unmarked) beat.data[60] = 1'b0;
      enqueue(beat);
    end
  endfunction

  function automatic void run_generators();
    for (int k = 0; k < generators.size(); k++) begin
      while (generators[k].start + 100 * (generators[k].round + 1) <= generators[k].stop &&
             generators[k].start + 100 * (generators[k].round + 1) + generators[k].delay <= cycle) begin
        push_round(generators[k]);
        generators[k].round++;
      end
    end
    while (generators.size() > 0 && generators[0].start + 100 * (generators[0].round + 1) > generators[0].stop) begin
      void'(generators.pop_front());
    end
  endfunction

  // A flood of every channel sends FLOOD_RUN beats of one channel before the next.
  localparam int FLOOD_RUN = 30;

  // Beats that one bank takes without a stall, with a place to spare.
  localparam int QUEUE_HOLD = 5;

  function automatic void flood(int channel, longint first, int count, int spacing, int marked_beats);
    beat_t beat;
    for (int k = 0; k < count; k++) begin
      beat.destination = 5'((channel >= 0) ? channel : (k / FLOOD_RUN) % CHANNELS);
      beat.offer = first + longint'(spacing) * k;
      beat.data = {random.next(), random.next()};
      beat.data[60] = (k < marked_beats);
      enqueue(beat);
    end
  endfunction

  function automatic void start_generator(longint start);
    generator_t generator;
    foreach (generators[k]) begin
      if (generators[k].stop > start) generators[k].stop = start;
    end
    generator.start = start;
    generator.line = generated_lines++;
    generator.round = 0;
    generator.stop = NEVER;
    generator.delay = next_delay;
    generator.unmarked = next_unmarked;
    generators.push_back(generator);
  endfunction

  // UPSTREAM SLICE
  typedef enum int {UP_NORMAL, UP_MISSING, UP_EARLY, UP_LATE, UP_WRONG_TAG, UP_HIGH_TAG} upstream_e;

  int        fault_percent;
  int        stray_percent;
  int        due_send_percent;
  upstream_e fault_of [longint];
  longint    late_cycle;
  int        late_beam;
  longint    last_upstream [BEAMS];
  int        max_latency;

  function automatic upstream_e fault_for(longint due_cycle);
    upstream_e mode;
    if (fault_of.exists(due_cycle)) return fault_of[due_cycle];
    mode = UP_NORMAL;
    if (random.below(100) < fault_percent) mode = upstream_e'(1 + random.below(5));
    else if (random.below(100) >= due_send_percent) mode = UP_MISSING;
    fault_of[due_cycle] = mode;
    return mode;
  endfunction

  function automatic void drive_upstream();
    bit valid;
    bit [2:0] beam;
    bit [31:0] data;
    int due_beam;
    valid = (random.below(100) < stray_percent);
    beam = 3'(random.next());
    data = random.next();
    if (model.due(cycle, due_beam)) begin
      case (fault_for(cycle))
        UP_NORMAL: begin
          valid = 1'b1;
          beam = 3'(due_beam);
        end
        UP_WRONG_TAG: begin
          valid = 1'b1;
          beam = 3'((due_beam + 1 + random.below(3)) % 4);
        end
        UP_HIGH_TAG: begin
          valid = 1'b1;
          beam = 3'(4 + random.below(4));
        end
        UP_LATE: begin
          valid = 1'b0;
          late_cycle = cycle + 1;
          late_beam = due_beam;
        end
        default: valid = 1'b0;
      endcase
    end else if (model.due(cycle + 1, due_beam) && fault_for(cycle + 1) == UP_EARLY) begin
      valid = 1'b1;
      beam = 3'(due_beam);
    end else if (late_cycle == cycle) begin
      valid = 1'b1;
      beam = 3'(late_beam);
    end
    if (model.due(cycle, due_beam) && valid && beam == 3'(due_beam)) last_upstream[due_beam] = cycle;
    psum_in_valid = valid;
    psum_in_beam = beam;
    psum_in_data = data;
    model.upstream(cycle, valid, beam, data);
    if (fault_of.size() > 64) begin
      longint oldest;
      void'(fault_of.first(oldest));
      fault_of.delete(oldest);
    end
  endfunction

  // LINE AND RESET PLAN
  longint line_plan[$];
  longint reset_low;
  longint reset_high;
  longint count_from;
  longint count_to;
  int     beats_counted;
  int     beats_skipped;
  int     offered_after_reset;
  bit     coherent_check;
  int     coherent_beats;
  bit [31:0] coherent_peak;
  bit [31:0] coherent_peak_expected;
  longint deep_from;
  int     deep_beats;
  int     point_delay;
  longint target_start [2];       // focused line, then the same echoes unfocused
  int     target_peak [2];
  int     target_peak_frame [2];

  function automatic void plan_line(longint start);
    if (start <= cycle) fail($sformatf("line start planned for cycle %0d, which has passed", start));
    line_plan.push_back(start);
  endfunction

  // Sum of the point target when all 32 channels line up at weight 4095.
  function automatic bit [31:0] coherent_sum(int frame);
    int index;
    index = frame - LATENCY - point_delay;
    if (index < 0) return 0;
    return 32'(32 * 2 * sample_value(0, 0, index) * 4095);
  endfunction

  // Beam 0's sum of frame n leaves in cycle t + O + 25 n + 22, so the frame follows from the port alone.
  function automatic void track_target();
    int frame;
    for (int k = 1; k >= 0; k--) begin
      if (cycle >= target_start[k] + profile_offset + 22) begin
        frame = int'((cycle - target_start[k] - profile_offset - 22) / FRAME_CYCLES);
        if ($signed(psum_out_data) > target_peak[k]) begin
          target_peak[k] = $signed(psum_out_data);
          target_peak_frame[k] = frame;
        end
        return;
      end
    end
  endfunction

  function automatic void check_outputs(bit ready);
    out_t expect_beat;
    bit has_beat;
    if (cycle < 4) return;
    if ($isunknown({ready, psum_out_valid, psum_out_data, psum_out_beam})) begin
      fail($sformatf("unknown output tready %b valid %b beam %b data %h", ready, psum_out_valid, psum_out_beam, psum_out_data));
      return;
    end
    if (model.in_reset(cycle) && (ready || psum_out_valid)) begin
      fail($sformatf("port active during core reset: tready %b psum_out_valid %b", ready, psum_out_valid));
    end
    if (!psum_out_valid && (psum_out_data != 0 || psum_out_beam != 0)) begin
      fail($sformatf("psum_out data %h beam %0d while valid is low", psum_out_data, psum_out_beam));
    end
    has_beat = model.expected(cycle, expect_beat);
    if (has_beat) begin
      if (!psum_out_valid) begin
        fail($sformatf("missing beat: line %0d frame %0d beam %0d data %h", expect_beat.line, expect_beat.frame,
                       expect_beat.beam, expect_beat.data));
      end else if (psum_out_beam != 3'(expect_beat.beam)) begin
        fail($sformatf("line %0d frame %0d: beam %0d sent, %0d expected", expect_beat.line, expect_beat.frame,
                       psum_out_beam, expect_beat.beam));
      end else if (!expect_beat.known) begin
        beats_skipped++;
      end else if (psum_out_data != expect_beat.data) begin
        fail($sformatf("line %0d frame %0d beam %0d: data %h, expected %h (%0d)", expect_beat.line, expect_beat.frame,
                       expect_beat.beam, psum_out_data, expect_beat.data, $signed(expect_beat.data)));
      end
      if (psum_out_valid && expect_beat.upstream && cycle - last_upstream[expect_beat.beam] > max_latency) begin
        max_latency = int'(cycle - last_upstream[expect_beat.beam]);
      end
      if (coherent_check && psum_out_valid && expect_beat.line < 2) begin
        coherent_beats++;
        if ($signed(psum_out_data) > $signed(coherent_peak)) coherent_peak = psum_out_data;
        if (psum_out_data != coherent_sum(expect_beat.frame)) begin
          fail($sformatf("point target line %0d frame %0d beam %0d: %0d, coherent sum %0d", expect_beat.line,
                         expect_beat.frame, expect_beat.beam, $signed(psum_out_data), $signed(coherent_sum(expect_beat.frame))));
        end
      end
    end else if (psum_out_valid) begin
      fail($sformatf("unexpected beat: beam %0d data %h", psum_out_beam, psum_out_data));
    end
    if (psum_out_valid && cycle >= count_from && cycle < count_to) beats_counted++;
    if (has_beat && expect_beat.known && psum_out_data != 0 && cycle >= deep_from) deep_beats++;
    if (psum_out_valid && psum_out_beam == 3'd0) track_target();
  endfunction

  // CORE CYCLE
  always @(negedge clk) begin
    bit ready;
    int taken;
    cycle = cycle + 1;
    ready = s_axis_tready;
    model.begin_cycle(cycle);

    if (cycle == reset_low) begin
      rst_n = 1'b0;
      model.reset_assert(cycle);
    end
    if (cycle == reset_high) begin
      rst_n = 1'b1;
      model.reset_release(cycle);
    end

    line_start = 1'b0;
    if (line_plan.size() > 0 && line_plan[0] == cycle) begin
      void'(line_plan.pop_front());
      line_start = 1'b1;
      taken = model.line_start(cycle);
      if (taken == 2) fail("line start while CONTROL.OFFSET is being written");
      start_generator(cycle);
    end

    run_generators();
    if (cycle == reset_high + 3 && presenting) offered_after_reset++;
    if (!presenting && fifo.size() > 0 && fifo[0].offer <= cycle && random.below(100) >= gap_percent) begin
      presented = fifo.pop_front();
      presenting = 1'b1;
    end
    s_axis_tvalid = presenting;
    s_axis_tdest = presenting ? presented.destination : 5'(random.next());
    s_axis_tdata = presenting ? presented.data : {random.next(), random.next()};
    if (presenting && ready === 1'b1) begin
      model.accept(cycle, presented.destination, presented.data);
      beats_accepted++;
      presenting = 1'b0;
    end

    drive_upstream();
    check_outputs(ready);

    if (cycle > watchdog && !finished) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  // APB MASTER
  bit  apb_abort;
  real apb_last_edge;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random.next());
    apb_paddr = 12'(random.next());
    apb_pwdata = random.next();
  endtask

  task automatic apb_access(input bit [11:0] address, input bit write, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    longint start;
    int waited;
    string problem;
    if ($realtime != apb_last_edge) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    start = cycle;
    model.apb_start(start, address, write, data);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && !apb_abort) begin
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_abort) begin
      model.apb_abort(cycle);
      apb_idle();
      apb_last_edge = $realtime;
      return;
    end
    if ($isunknown({apb_prdata, apb_pslverr})) fail($sformatf("unknown APB completion for %h", address));
    problem = model.apb_finish(cycle, error, read_data);
    if (problem != "") fail($sformatf("APB %s %h: %s", write ? "write" : "read", address, problem));
    @(negedge apb_clk);
    apb_idle();
    apb_last_edge = $realtime;
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    apb_access(address, 1'b1, data, read_data, error);
  endtask

  task automatic read_reg(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_access(address, 1'b0, 0, data, error);
  endtask

  task automatic check_reg(bit [11:0] address);
    bit [31:0] data;
    read_reg(address, data);
  endtask

  task automatic check_status(int which, bit value);
    bit [31:0] data;
    bit known;
    bit expect_value;
    read_reg(12'h004, data);
    known = model.status_now(which, expect_value);
    if (!known) fail($sformatf("STATUS bit %0d is not determined at the read", which));
    else if (expect_value != value) fail($sformatf("the model expects STATUS bit %0d = %0d, the run needs %0d", which, expect_value, value));
  endtask

  task automatic read_all();
    check_reg(12'h000);
    check_reg(12'h004);
    check_reg(12'h008);
    check_reg(12'h00C);
    check_reg(12'h010);
    check_reg(12'h014);
    check_reg(12'h018);
    for (int c = 0; c < CHANNELS; c++) check_reg(12'(12'h100 + 4 * c));
    for (int k = 0; k < BEAMS * CHANNELS; k++) check_reg(12'(12'h200 + 4 * k));
    for (int b = 0; b < BEAMS; b++) check_reg(12'(12'h400 + 4 * b));
    for (int j = 0; j < WINDOW_POINTS; j++) check_reg(12'(12'h800 + 4 * j));
  endtask

  task automatic write_shadow();
    for (int c = 0; c < CHANNELS; c++) write_reg(12'(12'h100 + 4 * c), profile_focus[c]);
    for (int b = 0; b < BEAMS; b++) begin
      for (int c = 0; c < CHANNELS; c++) write_reg(12'(12'h200 + 4 * (CHANNELS * b + c)), profile_steer[b][c]);
    end
    for (int b = 0; b < BEAMS; b++) write_reg(12'(12'h400 + 4 * b), profile_origin[b]);
    write_reg(12'h010, profile_delay);
    write_reg(12'h014, profile_half_min);
    write_reg(12'h018, profile_growth);
  endtask

  task automatic write_aperture();
    for (int b = 0; b < BEAMS; b++) write_reg(12'(12'h400 + 4 * b), profile_origin[b]);
    write_reg(12'h014, profile_half_min);
    write_reg(12'h018, profile_growth);
  endtask

  task automatic configure();
    for (int j = 0; j < WINDOW_POINTS; j++) write_reg(12'(12'h800 + 4 * j), profile_window[j]);
    write_shadow();
    write_reg(12'h00C, profile_base);
    write_reg(12'h000, (profile_offset << 8) | profile_head);
    write_reg(12'h008, 1);
  endtask

  task automatic write_target();
    for (int c = 0; c < CHANNELS; c++) write_reg(12'(12'h100 + 4 * c), profile_focus[c]);
    write_aperture();
    write_reg(12'h010, profile_delay);
    write_reg(12'h008, 1);
  endtask

  // The fully coherent sum is 32 channels of the pulse peak, in half steps, at weight 4095.
  task automatic check_target();
    int expected_frame;
    longint coherent;
    real ratio [2];
    expected_frame = 2 * TARGET_DEPTH + LATENCY + TARGET_DELAY;
    coherent = longint'(CHANNELS) * PULSE_PEAK * 2 * 4095;
    foreach (ratio[k]) ratio[k] = real'(target_peak[k]) / real'(coherent);
    $display("NOTE focused target: beam 0 peak %0d in frame %0d (expected %0d), %0.3f of the coherent sum %0d",
             target_peak[0], target_peak_frame[0], expected_frame, ratio[0], coherent);
    $display("NOTE unfocused target: beam 0 peak %0d in frame %0d, %0.3f of the coherent sum",
             target_peak[1], target_peak_frame[1], ratio[1]);
    if (target_peak_frame[0] < expected_frame - 1 || target_peak_frame[0] > expected_frame + 1) begin
      fail($sformatf("focused target peaks in frame %0d, not within one frame of %0d", target_peak_frame[0], expected_frame));
    end
    if (ratio[0] < 0.9) fail($sformatf("focused target peak %0d is below 90%% of the coherent sum", target_peak[0]));
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic core_reset(longint start, int length);
    reset_low = start;
    reset_high = start + length;
  endtask

  // APB reset while an access is in flight, then an access in the first cycle after it.
  task automatic apb_reset_during_access(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    fork
      apb_access(address, 1'b1, data, read_data, error);
      begin
        @(negedge apb_clk);
        #2.0;
        apb_rst_n = 1'b0;
        apb_abort = 1'b1;
      end
    join
    apb_abort = 1'b0;
    for (int k = 0; k < 8; k++) begin
      @(negedge apb_clk);
      if (k >= 3 && apb_pready !== 1'b0) fail("apb_pready not low during APB reset");
    end
    apb_rst_n = 1'b1;
    apb_last_edge = $realtime;
    apb_access(12'h000, 1'b0, 0, read_data, error);
  endtask

  // TESTS
  longint line_one;

  task automatic test_workload();
    int frames;
    longint first_read;
    profile_work(32, 2, 0);
    configure();
    line_one = cycle + 40;
    frames = 280;
    for (int k = 0; k < 4; k++) plan_line(line_one + 25 * frames * k);
    first_read = line_one + START_TO_READ + 2;
    count_from = first_read + 25 + 12;
    count_to = count_from + 25 * (4 * frames - 2);
    wait_until(line_one + 25 * frames * 4 - 300);
    check_status(STATUS_CASCADE_MISS, 0);
    check_status(STATUS_UNDERRUN, 0);
    check_status(STATUS_OFF_GRID, 0);
    wait_until(count_to + 10);
    $display("FIGURE beam_sums_per_sample %0.2f", real'(beats_counted) / real'(4 * frames - 2));
    $display("FIGURE psum_latency_cycles %0d", max_latency);
    if (max_latency != 2) fail($sformatf("psum_in to psum_out latency %0d, 2 expected", max_latency));
    if (beats_counted != 4 * (4 * frames - 2)) fail($sformatf("%0d beam sums in the steady part", beats_counted));
  endtask

  task automatic test_head();
    profile_short(0, 0, 1);
    profile_narrow();
    configure();
    stray_percent = 30;
    due_send_percent = 50;
    fault_percent = 30;
    line_one = cycle + 40;
    plan_line(line_one);
    plan_line(line_one + 25 * 300);
    wait_until(line_one + 25 * 600 - 200);
    check_status(STATUS_CASCADE_MISS, 0);
    check_status(STATUS_OFF_GRID, 0);
    wait_until(line_one + 25 * 600);
  endtask

  task automatic test_plain();
    longint line_two;
    plain_order = 1'b1;
    point_target = 1'b1;
    profile_point(64, 5);
    configure();
    line_one = cycle + 40;
    line_two = line_one + 25 * 250;
    plan_line(line_one);
    plan_line(line_two);
    hold_bank = 7;
    hold_from = line_two - 400;
    hold_until = line_two - 20;
    coherent_check = 1'b1;
    wait_until(line_two);
    if (s_axis_tready !== 1'b0) fail("the held bank did not stall the stream across line_start");
    wait_until(line_two + 25);
    if (s_axis_tready !== 1'b0) fail("the stall did not last past line_start");

    // focused target on the third line
    coherent_peak_expected = coherent_sum(POINT_INDEX + LATENCY + profile_delay);
    pulse_first_line = generated_lines;
    target_start[0] = line_two + 25 * 250;
    target_start[1] = target_start[0] + 25 * TARGET_FRAMES;
    plan_line(target_start[0]);
    plan_line(target_start[1]);
    profile_target(1'b1);
    write_target();
    wait_until(target_start[0]);
    if (coherent_peak != coherent_peak_expected) begin
      fail($sformatf("point target peak %0d, coherent %0d", $signed(coherent_peak), $signed(coherent_peak_expected)));
    end
    $display("NOTE point target peak %0d over %0d beams", $signed(coherent_peak), coherent_beats);

    // the same echoes without focusing
    wait_until(target_start[0] + 25 * 20);
    profile_target(1'b0);
    write_target();
    wait_until(target_start[1] + 25 * TARGET_FRAMES);
    check_target();
  endtask

  task automatic test_multiline();
    longint start;
    profile_short(32, 7, 0);
    configure();
    start = cycle + 40;
    plan_line(start);
    start = start + 25 * 150;
    plan_line(start);
    start = start + 25 * 140 + 13;
    plan_line(start);
    wait_until(start + 200);
    check_status(STATUS_OFF_GRID, 1);
    write_reg(12'h004, 1);
    check_status(STATUS_OFF_GRID, 0);
    start = start + 25 * 150;
    plan_line(start);
    plan_line(start + 1);
    start = start + 1 + 25 * 150;
    plan_line(start);
    plan_line(start + 9);
    plan_line(start + 9 + 25 * 2);
    start = start + 9 + 25 * 2 + 25 * 150;
    plan_line(start);
    wait_until(start + 25 * 150);
    check_status(STATUS_OFF_GRID, 1);
    check_status(STATUS_UNDERRUN, 0);
  endtask

  task automatic test_first_frames();
    longint start;
    profile_short(0, 3, 0);
    configure();
    start = cycle + 40;
    plan_line(start);
    plan_line(start + 25 * 160);
    plan_line(start + 25 * 320);
    wait_until(start + 25 * 40);
    profile_narrow();
    write_aperture();
    write_reg(12'h008, 1);
    wait_until(start + 25 * 200);
    profile_short(0, 3, 0);
    write_aperture();
    write_reg(12'h008, 1);
    wait_until(start + 25 * 480);
  endtask

  task automatic test_steer_window();
    longint start;
    longint stream_end;
    profile_edges(16);
    configure();
    start = cycle + 40;
    plan_line(start);
    wait_until(start + 25 * 320 - 150);
    check_status(STATUS_UNDERRUN, 0);
    next_delay = 700;
    plan_line(start + 25 * 320);
    wait_until(start + 25 * 480);
    check_status(STATUS_UNDERRUN, 1);
    $display("NOTE beams skipped in the free write window: %0d", model.beams_free);

    // Deep line. Every focus start is 2047, and the focus error term then reaches exactly 2^16
    // at depth 8,176 (frame 8,192) as F falls from 65 to 64. The line starts only after the
    // delayed stream of the previous line has ended, because a late beat would shift the beat
    // index of its channel.
    foreach (generators[k]) generators[k].stop = cycle;
    stream_end = cycle + next_delay + 200;
    for (int c = 0; c < CHANNELS; c++) begin
      profile_focus[c] = 2047;
      write_reg(12'(12'h100 + 4 * c), profile_focus[c]);
    end
    write_reg(12'h008, 1);
    next_delay = 0;
    wait_until(stream_end);
    start = cycle + 40;
    plan_line(start);
    deep_from = start + 25 * DEEP_SIGNAL + 22;
    watchdog = start + 25 * DEEP_FRAMES + 1000;
    wait_until(start + 25 * DEEP_FRAMES);
    $display("NOTE beam sums with signal from frame %0d of the deep line: %0d", DEEP_SIGNAL, deep_beats);
    if (deep_beats < 4 * (DEEP_FRAMES - DEEP_SIGNAL - 1)) fail($sformatf("only %0d beam sums with signal in the deep frames", deep_beats));
  endtask

  task automatic change_shadow(int step);
    for (int c = 0; c < 8; c++) begin
      profile_focus[c] = profile_focus[c] + 11 * step;
      write_reg(12'(12'h100 + 4 * c), profile_focus[c]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      profile_steer[1][c] = profile_steer[1][c] - 7 * step + c;
      write_reg(12'(12'h200 + 4 * (CHANNELS + c)), profile_steer[1][c]);
    end
    profile_origin[1] = profile_origin[1] + 300 * step;
    write_reg(12'h404, profile_origin[1]);
    profile_delay = profile_delay + step;
    write_reg(12'h010, profile_delay);
    profile_half_min = 6 * 256 * step;
    write_reg(12'h014, profile_half_min);
  endtask

  task automatic test_commit();
    longint start;
    profile_short(32, 4, 0);
    configure();
    start = cycle + 40;
    for (int k = 0; k < 5; k++) plan_line(start + 25 * 150 * k);
    wait_until(start + 25 * 20);
    change_shadow(1);
    wait_until(start + 25 * 170);
    check_reg(12'h100);
    check_reg(12'h204);
    write_reg(12'h008, 1);
    check_reg(12'h008);
    wait_until(start + 25 * 400);
    change_shadow(2);
    wait_until(start + 25 * 530);
    write_reg(12'h008, 1);
    wait_until(start + 25 * 750);
  endtask

  task automatic test_core_reset();
    longint start;
    longint frame_start;
    int stalled;
    longint release_cycle;
    bit [31:0] data;
    bit error;
    profile_short(32, 2, 0);
    configure();
    start = cycle + 40;
    plan_line(start);
    wait_until(start + 25 * 100);

    // reset during a refused write
    fork
      apb_access(12'h214, 1'b1, 32'h0000_0ABC, data, error);
      begin
        wait (apb_psel === 1'b1);
        core_reset(cycle + 2, 60);
      end
    join
    release_cycle = reset_high;
    flood(-1, release_cycle + 5, FLOOD_RUN * CHANNELS, 1, 0);
    wait_until(release_cycle + 3);
    @(negedge apb_clk);
    apb_last_edge = $realtime;
    check_reg(12'h00C);

    // Beats before a channel's marked beat are dropped, so they never fill a queue.
    stalled = 0;
    for (longint k = release_cycle + 8; k < release_cycle + 10 + FLOOD_RUN * CHANNELS; k++) begin
      wait_until(k);
      if (s_axis_tready !== 1'b1) stalled++;
    end
    if (stalled != 0) fail($sformatf("unmarked beats after reset held tready low for %0d cycles", stalled));

    // The second reset meets a write that the core has already taken, one access later
    // than the first, so one of the two resets sees each value of the request toggle.
    wait_until(cycle + 100);
    check_reg(12'h000);
    fork
      apb_access(12'h000, 1'b1, (profile_offset << 8) | profile_head, data, error);
      begin
        wait (apb_psel === 1'b1);
        core_reset(cycle + 20, 40);
        next_unmarked = 10;
        plan_line(reset_low + 30);
      end
    join
    wait_until(reset_high + 10);
    read_all();

    // kept active set on the next line
    write_reg(12'h00C, profile_base);
    write_reg(12'h000, (profile_offset << 8) | profile_head);
    write_reg(12'h214, 32'h0000_0ABC);
    plain_order = 1'b1;
    start = cycle + 40;
    plan_line(start);
    plan_line(start + 25 * 150);

    // Channel 10 has had no marked beat since the reset, so its flood is dropped at the pins.
    flood(10, start + 25 * 100, 40, 1, 0);
    wait_until(start + 25 * 100);
    next_unmarked = -1;
    stalled = 0;
    for (longint k = start + 25 * 100 + 2; k < start + 25 * 100 + 45; k++) begin
      wait_until(k);
      if (s_axis_tready !== 1'b1) stalled++;
    end
    if (stalled != 0) fail($sformatf("beats of an unmarked channel held tready low for %0d cycles", stalled));
    wait_until(start + 25 * 300);

    // Bank 0 holds marked beats of channel 1 in its queue at the third reset. A line starts in
    // the first cycle after it, and channel 1 never sends its marked beat, so every pair of
    // channel 1 stays masked. A queued beat that outlived the reset would unmask beat 0.
    // The beats arrive after the write slots of one frame and the logic enters reset in slot 18
    // of the next, so the bank has written one to three of them by then. The stream stops 100
    // frames earlier, so that no pair of bank 0 is read while the marked beats wait.
    foreach (generators[k]) generators[k].stop = cycle;
    wait_until(cycle + 25 * 100);
    frame_start = start + START_TO_READ + profile_offset;
    frame_start = frame_start + 25 * ((cycle - frame_start) / 25 + 2);
    flood(1, frame_start, QUEUE_HOLD, 1, QUEUE_HOLD);
    wait_until(frame_start + QUEUE_HOLD + 1);
    if (presenting || fifo.size() != 0) fail("the marked beats of channel 1 were not all taken before the reset");
    core_reset(frame_start + 15, 30);
    next_unmarked = 1;
    plan_line(reset_high + 3);
    flood(1, reset_high - 5, 20, 1, 0);
    wait_until(reset_high + 3);
    stalled = 0;
    for (longint k = reset_high + 3; k < reset_high + 40; k++) begin
      wait_until(k);
      if (s_axis_tready !== 1'b1) stalled++;
    end
    if (stalled != 0) fail($sformatf("unmarked beats of channel 1 held tready low for %0d cycles", stalled));
    wait_until(reset_high + 25 * 80);
    check_status(STATUS_UNDERRUN, 1);
    next_unmarked = -1;
    if (offered_after_reset != 3) fail($sformatf("a beat was offered in the first cycle after %0d of 3 core resets", offered_after_reset));
  endtask

  task automatic test_apb_reset();
    longint start;
    profile_short(32, 2, 0);
    configure();
    start = cycle + 40;
    for (int k = 0; k < 4; k++) plan_line(start + 25 * 150 * k);
    wait_until(start + 25 * 60);
    apb_reset_during_access(12'h324, 32'h0000_0555);
    read_all();
    write_reg(12'h324, 32'h0000_0FAB);
    check_reg(12'h324);
    apb_reset_during_access(12'h004, 32'h0000_0007);
    check_reg(12'h004);
    wait_until(start + 25 * 600);
  endtask

  task automatic test_cascade_faults();
    longint start;
    profile_short(32, 2, 0);
    configure();
    fault_percent = 40;
    stray_percent = 10;
    start = cycle + 40;
    plan_line(start);
    plan_line(start + 25 * 150);
    wait_until(start + 25 * 60);
    check_status(STATUS_CASCADE_MISS, 1);
    wait_until(start + 25 * 80);
    fault_percent = 0;
    wait_until(start + 25 * 90);
    write_reg(12'h004, 4);
    wait_until(start + 25 * 110);
    check_status(STATUS_CASCADE_MISS, 0);
    fault_percent = 40;
    wait_until(start + 25 * 280);
    check_status(STATUS_CASCADE_MISS, 1);
    wait_until(start + 25 * 300);
  endtask

  task automatic test_backpressure();
    longint start;
    int stalled;
    profile_short(32, 2, 0);
    configure();
    gap_percent = 35;
    start = cycle + 40;
    plan_line(start);
    plan_line(start + 25 * 200);
    hold_bank = 3;
    hold_from = start + 25 * 100;
    hold_until = start + 25 * 112;
    stalled = 0;
    for (longint k = hold_until; k < hold_until + 100; k++) begin
      wait_until(k);
      if (s_axis_tready === 1'b0) stalled++;
    end
    if (stalled < 30) fail($sformatf("the held bank stalled the stream for %0d cycles only", stalled));
    wait_until(start + 25 * 190);
    hold_bank = 5;
    hold_from = start + 25 * 190;
    hold_until = start + 25 * 200 + 20;

    // Bank 7 lies past element 127, and its channel 31 takes a flood that saturates its beat index.
    wait_until(start + 25 * 400);
    write_reg(12'h00C, 100);
    gap_percent = 10;
    skip_bank = 7;
    plan_line(start + 25 * 420);
    flood(31, start + 25 * 420 + 150, 4101, 3, 1);
    wait_until(start + 25 * 935);
  endtask

  task automatic test_registers();
    longint start;
    bit [31:0] data;
    bit error;
    bit [11:0] holes [12];
    profile_short(32, 0, 0);
    configure();

    // unmapped and misaligned
    holes = '{12'h01C, 12'h020, 12'h0FC, 12'h180, 12'h1FC, 12'h410, 12'h7FC, 12'hA00, 12'hFFC, 12'h001, 12'h102, 12'h803};
    foreach (holes[k]) begin
      apb_access(holes[k], 1'b1, 32'hFFFF_FFFF, data, error);
      apb_access(holes[k], 1'b0, 0, data, error);
    end
    // field masks and clipping
    write_reg(12'h000, 32'hFFFF_1F01);
    check_reg(12'h000);
    write_reg(12'h000, 32'h0000_0C00);
    check_reg(12'h000);
    write_reg(12'h2A8, 32'h0000_0800);
    check_reg(12'h2A8);
    write_reg(12'h2A8, 32'hFFFF_F7FF);
    check_reg(12'h2A8);
    write_reg(12'h2A8, profile_steer[1][10]);
    write_reg(12'h104, 32'hFFFF_FFFF);
    check_reg(12'h104);
    write_reg(12'h104, profile_focus[1]);
    write_reg(12'h408, 32'hFFFF_FFFF);
    check_reg(12'h408);
    write_reg(12'h408, profile_origin[2]);
    write_reg(12'h00C, 32'hFFFF_FFA0);
    check_reg(12'h00C);
    write_reg(12'h00C, profile_base);
    write_reg(12'h010, 32'hFFFF_FF1E);
    check_reg(12'h010);
    write_reg(12'h014, 32'hFFFF_FF00);
    check_reg(12'h014);
    write_reg(12'h018, 32'hFFFF_F064);
    check_reg(12'h018);
    write_reg(12'h80C, 32'hFFFF_F123);
    check_reg(12'h80C);
    write_reg(12'h80C, profile_window[3]);
    // commit set by writing one
    check_reg(12'h008);
    write_reg(12'h008, 0);
    check_reg(12'h008);
    write_reg(12'h008, 1);
    check_reg(12'h008);

    start = cycle + 40;
    plan_line(start);
    wait_until(start + 60);
    check_reg(12'h008);
    plan_line(start + 25 * 120 + 3);
    wait_until(start + 25 * 120 + 200);
    // status cleared by writing one
    check_status(STATUS_OFF_GRID, 1);
    write_reg(12'h004, 32'hFFFF_FFFA);
    check_status(STATUS_OFF_GRID, 1);
    write_reg(12'h004, 1);
    check_status(STATUS_OFF_GRID, 0);

    // window points during a line
    write_reg(12'h840, 1234);
    check_reg(12'h844);
    check_reg(12'h840);
    write_reg(12'h844, 77);
    check_reg(12'h840);
    write_reg(12'h00C, 40);
    write_reg(12'h000, 32'h0000_1F00);
    check_reg(12'h000);
    plan_line(cycle + 300);
    wait_until(cycle + 25 * 130);
    check_reg(12'h004);
    write_reg(12'h00C, 32);
    plan_line(cycle + 300);
    wait_until(cycle + 25 * 60);
    for (int k = 0; k < 16; k++) begin
      bit [11:0] point;
      point = 12'(12'h800 + 4 * random.below(WINDOW_POINTS));
      wait_until(cycle + random.below(40));
      if (random.below(2) == 1) write_reg(point, random.next());
      else check_reg(point);
    end
    // random accesses
    for (int k = 0; k < 20; k++) apb_access(12'(random.next()), random.below(2) == 1, random.next(), data, error);
    wait_until(cycle + 25 * 40);
  endtask

  // RUN
  initial begin
    cycle = -1;
    watchdog = WATCHDOG_CYCLES;
    errors = 0;
    finished = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    line_start = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 0;
    s_axis_tdest = 0;
    psum_in_valid = 1'b0;
    psum_in_data = 0;
    psum_in_beam = 0;
    scan_en = 1'b0;
    scan_in = 0;
    presenting = 1'b0;
    generated_lines = 0;
    plain_order = 1'b0;
    gap_percent = 0;
    next_delay = 0;
    next_unmarked = -1;
    point_target = 1'b0;
    hold_bank = -1;
    hold_from = 0;
    hold_until = 0;
    beats_accepted = 0;
    skip_bank = -1;
    fault_percent = 0;
    stray_percent = 5;
    due_send_percent = 100;
    late_cycle = -1;
    late_beam = 0;
    max_latency = 0;
    foreach (last_upstream[b]) last_upstream[b] = -100;
    reset_low = -100;
    reset_high = 60;
    count_from = NEVER;
    count_to = NEVER;
    deep_from = NEVER;
    deep_beats = 0;
    beats_counted = 0;
    beats_skipped = 0;
    offered_after_reset = 0;
    coherent_check = 1'b0;
    coherent_beats = 0;
    coherent_peak = 0;
    point_delay = 0;
    pulse_first_line = 1 << 30;
    foreach (target_start[k]) begin
      target_start[k] = NEVER;
      target_peak[k] = 0;
      target_peak_frame[k] = -1;
    end
    apb_abort = 1'b0;
    apb_last_edge = -1.0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed);
    model = new(int'(10.0 / period_ns + 0.5));
    model.reset_assert(-1);
    apb_idle();

    wait_until(80);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_last_edge = $realtime;

    case (test_name)
      "workload":       test_workload();
      "head":           test_head();
      "plain":          test_plain();
      "multiline":      test_multiline();
      "first_frames":   test_first_frames();
      "steer_window":   test_steer_window();
      "commit":         test_commit();
      "core_reset":     test_core_reset();
      "apb_reset":      test_apb_reset();
      "cascade_faults": test_cascade_faults();
      "backpressure":   test_backpressure();
      "registers":      test_registers();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    wait_until(cycle + 40);
    $display("NOTE beams compared %0d (local sum not zero %0d), not determined %0d, accepted beats %0d",
             model.beams_predicted - model.beams_unknown, model.beams_signal, beats_skipped, beats_accepted);
    finish_run();
  end

endmodule
