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
  logic                    accept;
  logic                    main_valid;
  logic [60:0]             main_data;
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
    end else begin
      if (main_load) begin
        main_valid <= spare_valid || accept;
      end
      spare_valid <= spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (spare_valid) begin
        main_data <= spare_data;
        main_dest <= spare_dest;
        main_hot  <= spare_hot;
      end else begin
        main_data <= s_axis_tdata[60:0];
        main_dest <= s_axis_tdest;
        main_hot  <= pin_hot;
      end
    end
    if (!spare_valid) begin
      spare_data <= s_axis_tdata[60:0];
      spare_dest <= s_axis_tdest;
      spare_hot  <= pin_hot;
    end
  end

  // The ready flop loads from the second reset stage, so it falls together
  // with the logic reset and never accepts a beat that the reset would lose.
  always_ff @(posedge clk) begin
    s_axis_tready <= port_enable && !spare_next;
  end

  // CHANNEL STATE
  logic [NUM_CHANNELS-1:0] marked_seen;
  logic [BEAT_BITS-1:0]    beat_count [NUM_CHANNELS];
  logic                    main_marked;
  logic                    main_seen;
  logic [BEAT_BITS-1:0]    main_count;
  logic [BEAT_BITS-1:0]    main_beat;
  logic [BEAT_BITS-1:0]    count_next;
  logic                    main_drop;
  logic                    main_take;

  assign main_marked = main_data[60];

  always_comb begin
    main_seen  = 1'b0;
    main_count = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      main_seen  = main_seen || (main_hot[c] && marked_seen[c]);
      main_count = main_count | ({BEAT_BITS{main_hot[c]}} & beat_count[c]);
    end
  end

  assign main_beat  = main_marked ? '0 : main_count;
  assign count_next = (main_beat == BEAT_LAST) ? BEAT_LAST : main_beat + 1'b1;
  assign main_drop  = !main_marked && !main_seen;
  assign main_take  = main_valid && main_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      marked_seen <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (main_take && main_hot[c] && main_marked) begin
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

  // One stage register per arm halves the load on the sample bits, since each
  // copy feeds only the twenty queue entries of its own arm.
  logic [ARMS-1:0]      stage_valid;
  logic [1:0]           stage_bank    [ARMS];
  logic [1:0]           stage_channel [ARMS];
  logic [BEAT_BITS-1:0] stage_beat    [ARMS];
  logic [59:0]          stage_samples [ARMS];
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

  always_ff @(posedge clk) begin
    for (int a = 0; a < ARMS; a++) begin
      if (stage_load[a]) begin
        stage_bank[a]    <= main_dest[3:2];
        stage_channel[a] <= main_dest[1:0];
        stage_beat[a]    <= main_beat;
        stage_samples[a] <= main_data[59:0];
      end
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
            channel <= stage_channel[ARM];
            beat    <= stage_beat[ARM];
            samples <= stage_samples[ARM];
          end else begin
            channel <= entry_channel[k+1];
            beat    <= entry_beat[k+1];
            samples <= entry_samples[k+1];
          end
        end
      end else begin : g_tail
        always_ff @(posedge entry_clk) begin
          channel <= stage_channel[ARM];
          beat    <= stage_beat[ARM];
          samples <= stage_samples[ARM];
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
