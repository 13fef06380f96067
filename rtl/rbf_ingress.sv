// Stream skid buffer, beat indexing and the eight bank write queues.
module rbf_ingress
  import rbf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 port_enable,
  input  logic                 s_axis_tvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          s_axis_tdata,    // bits 63:61 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]           s_axis_tdest,
  output logic                 s_axis_tready,
  output logic [NUM_BANKS-1:0] queue_valid,
  output logic [1:0]           queue_channel [NUM_BANKS],
  output logic [BEAT_BITS-1:0] queue_beat    [NUM_BANKS],
  output logic [59:0]          queue_samples [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] queue_pop
);

  localparam int ARMS = 2;
  localparam int ARM_BANKS = NUM_BANKS / ARMS;
  localparam logic [BEAT_BITS-1:0] BEAT_LAST = '1;

  // SKID BUFFER
  localparam int SELECT_GROUPS = 9;      // four of 15 data bits, four of 8 channel bits, tag and mark

  logic                    accept;
  logic                    main_valid;
  logic [3:0]              main_marked;    // copies for the beat, the next count, channels 0 to 15 and 16 to 31
  logic [59:0]             main_data;
  logic [4:0]              main_dest;
  logic [NUM_CHANNELS-1:0] main_hot;
  logic                    spare_valid;
  logic [60:0]             spare_data;
  logic [4:0]              spare_dest;
  logic [NUM_CHANNELS-1:0] spare_hot;
  logic [NUM_CHANNELS-1:0] pin_hot;
  logic                    main_pop;
  logic                    main_load;
  logic                    spare_next;
  logic [SELECT_GROUPS-1:0] take_spare;   // copies of spare_valid, one per main group
  logic [SELECT_GROUPS-1:0] take_pins;    // their complements
  logic                    main_clk;
  logic                    spare_clk;

  assign accept = s_axis_tvalid && s_axis_tready;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      pin_hot[c] = (s_axis_tdest == 5'(c));
    end
  end

  assign main_load  = !main_valid || main_pop;
  assign spare_next = spare_valid ? !main_load : (accept && !main_load);

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      take_spare  <= '0;
      take_pins   <= '1;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid || accept;
      end
      spare_valid <= spare_next;
      take_spare  <= {SELECT_GROUPS{spare_next}};
      take_pins   <= {SELECT_GROUPS{!spare_next}};
    end
  end

  // The main and spare registers each share one enable, so they are clocked
  // through gates, and the main source is chosen by the select copies.
  rbf_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  rbf_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!spare_valid),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    for (int k = 0; k < 4; k++) begin
      main_data[15*k +: 15] <= (spare_data[15*k +: 15] & {15{take_spare[k]}})
                             | (s_axis_tdata[15*k +: 15] & {15{take_pins[k]}});
    end
    for (int k = 0; k < 4; k++) begin
      main_hot[8*k +: 8] <= (spare_hot[8*k +: 8] & {8{take_spare[4+k]}})
                          | (pin_hot[8*k +: 8] & {8{take_pins[4+k]}});
    end
    main_dest   <= (spare_dest & {5{take_spare[8]}}) | (s_axis_tdest & {5{take_pins[8]}});
    main_marked <= {4{(spare_data[60] & take_spare[8]) | (s_axis_tdata[60] & take_pins[8])}};
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= s_axis_tdata[60:0];
    spare_dest <= s_axis_tdest;
    spare_hot  <= pin_hot;
  end

  // The ready flop loads from the second reset stage, so it falls together
  // with the logic reset and never accepts a beat that the reset would lose.
  always_ff @(posedge clk) begin
    s_axis_tready <= port_enable && !spare_next;
  end

  // CHANNEL STATE
  logic [NUM_CHANNELS-1:0] marked_seen;
  logic [BEAT_BITS-1:0]    beat_count [NUM_CHANNELS];
  logic                    main_seen;
  logic [BEAT_BITS-1:0]    main_count;
  logic [BEAT_BITS-1:0]    main_beat;
  logic [BEAT_BITS-1:0]    count_next;
  logic                    main_drop;
  logic                    main_take;

  always_comb begin
    main_seen  = 1'b0;
    main_count = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      main_seen  = main_seen || (main_hot[c] && marked_seen[c]);
      main_count = main_count | ({BEAT_BITS{main_hot[c]}} & beat_count[c]);
    end
  end

  assign main_beat  = main_marked[0] ? '0 : main_count;
  assign count_next = main_marked[1] ? BEAT_BITS'(1)
                    : (main_count == BEAT_LAST) ? BEAT_LAST
                    : main_count + 1'b1;
  assign main_drop  = !main_marked[0] && !main_seen;
  assign main_take  = main_valid && main_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      marked_seen <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (main_take && main_hot[c] && main_marked[2 + c / 16]) begin
          marked_seen[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (main_take && main_hot[c] && !main_drop) begin
        beat_count[c] <= count_next;
      end
    end
  end

  // ARM STAGES

  // One stage register per arm, and its beat held in one copy per pair of
  // banks, so that each copy feeds only the ten queue entries of its pair.
  localparam int PAIRS = NUM_BANKS / 2;

  logic [ARMS-1:0]      stage_valid;
  logic [1:0]           stage_bank    [ARMS];
  logic [1:0]           stage_channel [PAIRS];
  logic [BEAT_BITS-1:0] stage_beat    [PAIRS];
  logic [59:0]          stage_samples [PAIRS];
  logic [ARMS-1:0]      stage_push;
  logic [ARMS-1:0]      stage_free;
  logic [ARMS-1:0]      stage_load;
  logic [NUM_BANKS-1:0] queue_full;
  logic                 main_arm;

  assign main_arm = main_dest[4];

  always_comb begin
    for (int a = 0; a < ARMS; a++) begin
      stage_push[a] = stage_valid[a] && !queue_full[ARM_BANKS*a + int'(stage_bank[a])];
      stage_free[a] = !stage_valid[a] || stage_push[a];
      stage_load[a] = main_take && !main_drop && (main_arm == a[0]);
    end
  end

  assign main_pop = main_drop || stage_free[main_arm];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      for (int a = 0; a < ARMS; a++) begin
        if (stage_load[a]) begin
          stage_valid[a] <= 1'b1;
        end else if (stage_push[a]) begin
          stage_valid[a] <= 1'b0;
        end
      end
    end
  end

  for (genvar a = 0; a < ARMS; a++) begin : g_stage
    logic                 stage_clk;
    logic [1:0]           bank;
    logic [1:0]           channel [2];
    logic [BEAT_BITS-1:0] beat    [2];
    logic [59:0]          samples [2];

    rbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[a]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      bank    <= main_dest[3:2];
      channel <= '{2{main_dest[1:0]}};
      beat    <= '{2{main_beat}};
      samples <= '{2{main_data}};
    end

    assign stage_bank[a] = bank;

    for (genvar h = 0; h < 2; h++) begin : g_pair
      assign stage_channel[2*a+h] = channel[h];
      assign stage_beat[2*a+h]    = beat[h];
      assign stage_samples[2*a+h] = samples[h];
    end
  end

  // WRITE QUEUES
  for (genvar g = 0; g < NUM_BANKS; g++) begin : g_queue
    localparam int ARM = g / ARM_BANKS;

    logic                   push;
    logic                   pop;
    logic [QUEUE_DEPTH+1:0] filled;         // thermometer of the queue count
    logic [1:0]             entry_channel [QUEUE_DEPTH];
    logic [BEAT_BITS-1:0]   entry_beat    [QUEUE_DEPTH];
    logic [59:0]            entry_samples [QUEUE_DEPTH];

    assign push = stage_push[ARM] && (int'(stage_bank[ARM]) == g % ARM_BANKS);
    assign pop  = queue_pop[g];

    assign filled[0]             = 1'b1;
    assign filled[QUEUE_DEPTH+1] = 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        filled[QUEUE_DEPTH:1] <= '0;
      end else if (pop && !push) begin
        filled[QUEUE_DEPTH:1] <= filled[QUEUE_DEPTH+1:2];
      end else if (push && !pop) begin
        filled[QUEUE_DEPTH:1] <= filled[QUEUE_DEPTH-1:0];
      end
    end

    // Entry 0 is always the head. An entry loads when the queue shifts a valid
    // entry into it or when it is the free place for a push.
    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
      logic take_stage;
      logic take_next;
      logic entry_clk;

      assign take_stage = push && (pop ? (filled[k+1] && !filled[k+2]) : (filled[k] && !filled[k+1]));
      assign take_next  = pop && filled[k+2];

      rbf_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_stage || take_next),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      logic [1:0]           channel;
      logic [BEAT_BITS-1:0] beat;
      logic [59:0]          samples;

      if (k < QUEUE_DEPTH - 1) begin : g_shift
        always_ff @(posedge entry_clk) begin
          if (take_stage) begin
            channel <= stage_channel[g / 2];
            beat    <= stage_beat[g / 2];
            samples <= stage_samples[g / 2];
          end else begin
            channel <= entry_channel[k+1];
            beat    <= entry_beat[k+1];
            samples <= entry_samples[k+1];
          end
        end
      end else begin : g_tail
        always_ff @(posedge entry_clk) begin
          channel <= stage_channel[g / 2];
          beat    <= stage_beat[g / 2];
          samples <= stage_samples[g / 2];
        end
      end

      assign entry_channel[k] = channel;
      assign entry_beat[k]    = beat;
      assign entry_samples[k] = samples;
    end

    assign queue_full[g]    = filled[QUEUE_DEPTH];
    assign queue_valid[g]   = filled[1];
    assign queue_channel[g] = entry_channel[0];
    assign queue_beat[g]    = entry_beat[0];
    assign queue_samples[g] = entry_samples[0];

    // QUEUE CHECKS
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(push && queue_full[g]))
          else $error("write queue %0d pushed while full", g);
        assert (!(pop && !queue_valid[g]))
          else $error("write queue %0d popped while empty", g);
      end
    end
  end

endmodule
