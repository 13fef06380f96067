// One delay bank with its read schedule, write scheduler and interpolation.
module rbf_lane
  import rbf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   restart,
  input  logic                   restart_commit,
  input  logic [FOCUS_BITS-1:0]  focus_start_shadow [BANK_CHANNELS],
  input  logic [STEER_BITS-1:0]  steer_shadow [BANK_PAIRS],
  input  logic [7:0]             common_delay_shadow,
  input  logic [BANK_PAIRS-1:0]  inside_aperture,         // "inside" is a keyword
  input  logic                   queue_valid,
  input  logic [1:0]             queue_channel,
  input  logic [BEAT_BITS-1:0]   queue_beat,
  input  logic [59:0]            queue_samples,
  output logic                   queue_pop,
  output logic                   x_slot_valid,
  output logic [3:0]             x_slot,
  output logic                   x_valid,
  output logic [INTERP_BITS-1:0] x_data,
  output logic                   underrun_event
);

  localparam int SLOT_BITS    = 5;
  localparam int COUNT_BITS   = BEAT_BITS + 1;
  localparam int INDEX_BITS   = 16;
  localparam int BASE_BITS    = 15;
  localparam int LAST_BASE    = 16383 - FIXED_LATENCY;
  localparam int ACCESS_BITS  = 5;

  // ACTIVE SET
  logic                  active_clk;
  logic [FOCUS_BITS-1:0] focus_start [BANK_CHANNELS];
  logic [STEER_BITS-1:0] steer [BANK_PAIRS];
  logic [7:0]            common_delay;

  rbf_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (restart && restart_commit),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    focus_start  <= focus_start_shadow;
    steer        <= steer_shadow;
    common_delay <= common_delay_shadow;
  end

  // SLOT COUNTER
  // The counter belongs to the select stage, four cycles ahead of the bank.
  logic [SLOT_BITS-1:0]  select_slot;
  logic [READ_SLOTS-1:0] select_onehot;
  logic [READ_SLOTS-1:0] steer_onehot;                      // copy of select_onehot for the steering select
  logic                  select_first_line;                 // slot 0 of frame 0
  logic                  focus_load;                        // copy of select_first_line for the focus pass
  logic [BANK_CHANNELS-1:0] state_load [4];                 // per channel: low and high F bits, low and high E bits
  logic                  running;
  logic                  frame_wrap;

  assign frame_wrap = (select_slot == SLOT_BITS'(FRAME_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      select_slot   <= '0;
      select_onehot <= READ_SLOTS'(1);
      steer_onehot  <= READ_SLOTS'(1);
      running       <= 1'b0;
    end else begin
      if (restart || frame_wrap) begin
        select_slot <= '0;
      end else begin
        select_slot <= select_slot + SLOT_BITS'(1);
      end
      select_onehot <= {select_onehot[READ_SLOTS-2:0] & {(READ_SLOTS-1){!restart}}, restart || frame_wrap};
      steer_onehot  <= {select_onehot[READ_SLOTS-2:0] & {(READ_SLOTS-1){!restart}}, restart || frame_wrap};
      running       <= running || restart;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_first_line <= 1'b0;
      focus_load        <= 1'b0;
      state_load        <= '{4{BANK_CHANNELS'(0)}};
    end else begin
      select_first_line <= restart;
      focus_load        <= restart;
      state_load        <= '{4{{BANK_CHANNELS{restart}}}};
    end
  end

  // FOCUS GENERATOR
  logic [FOCUS_BITS-1:0] focus [BANK_CHANNELS];
  logic                  pass_start;
  logic                  focus_grow;
  logic signed [BASE_BITS-1:0] sample_base;                 // n - L of the index stage
  logic                  frame_last;                        // n = 16383

  // The pass for frame n + 1 runs while the focus stage is at slots 8 to 27, so
  // each channel is rewritten after its last read of frame n and before its first
  // read of frame n + 1, and no second copy of F is needed.
  assign pass_start = running && select_onehot[8];
  assign focus_grow = (sample_base >= $signed({7'b0, common_delay})) && !frame_last;

  rbf_focus u_focus (
    .clk         (clk),
    .rst         (rst),
    .load        (focus_load),
    .load_state  (state_load),
    .focus_start (focus_start),
    .pass_start  (pass_start),
    .grow        (focus_grow),
    .focus       (focus)
  );

  // SELECT STAGE
  logic [STEER_BITS-1:0]        steer_select;
  logic signed [DELAY_BITS-1:0] steer_delay;
  logic signed [DELAY_BITS-1:0] focus_steer_delay;            // S + 8 D0
  logic [SLOT_BITS-1:0]         focus_slot;
  logic [BANK_CHANNELS-1:0]     focus_channel;                // one-hot focus_slot[1:0]
  logic                         focus_slot_valid;
  logic                         focus_first_line;
  logic                         focus_inside;

  always_comb begin
    steer_select = '0;
    for (int j = 0; j < READ_SLOTS; j++) begin
      steer_select = steer_select | (steer[j] & {STEER_BITS{steer_onehot[j]}});
    end
  end

  assign steer_delay = $signed({steer_select[STEER_BITS-1], steer_select})
                     + $signed({2'b00, common_delay, 3'b000});

  // The aperture bit is taken here, four cycles ahead of the bank, so reads of
  // the old line still in the pipeline at a line start keep the old aperture.
  always_ff @(posedge clk) begin
    focus_steer_delay <= steer_delay;
    focus_slot        <= select_slot;
    focus_channel     <= BANK_CHANNELS'(1) << select_slot[1:0];
    focus_inside      <= |(inside_aperture & select_onehot);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      focus_slot_valid <= 1'b0;
      focus_first_line <= 1'b0;
    end else begin
      focus_slot_valid <= running && (select_slot < SLOT_BITS'(READ_SLOTS));
      focus_first_line <= select_first_line;
    end
  end

  // FOCUS STAGE
  logic [FOCUS_BITS-1:0]        focus_select;
  logic signed [DELAY_BITS-1:0] focus_offset;                 // e = F - S - 8 D0 = -d
  logic signed [DELAY_BITS-1:0] index_offset;
  logic [SLOT_BITS-1:0]         index_slot;
  logic                         index_slot_valid;
  logic                         index_first_line;
  logic                         index_inside;

  always_comb begin
    focus_select = '0;
    for (int c = 0; c < BANK_CHANNELS; c++) begin
      focus_select = focus_select | (focus[c] & {FOCUS_BITS{focus_channel[c]}});
    end
  end

  assign focus_offset = $signed({2'b00, focus_select}) - focus_steer_delay;

  always_ff @(posedge clk) begin
    index_offset <= focus_offset;
    index_slot   <= focus_slot;
    index_inside <= focus_inside;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_slot_valid <= 1'b0;
      index_first_line <= 1'b0;
    end else begin
      index_slot_valid <= focus_slot_valid;
      index_first_line <= focus_first_line;
    end
  end

  // FRAME COUNTER
  // It steps when slot 0 leaves the focus stage, so old-line slots still in the
  // index stage use the old base.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_base <= '0;
      frame_last  <= 1'b0;
    end else if (focus_first_line) begin
      sample_base <= -BASE_BITS'(FIXED_LATENCY);
      frame_last  <= 1'b0;
    end else if ((focus_slot == '0) && !frame_last) begin
      sample_base <= sample_base + BASE_BITS'(1);
      frame_last  <= (sample_base == BASE_BITS'(LAST_BASE - 1));
    end
  end

  // INDEX STAGE
  logic signed [INDEX_BITS-1:0] sample_index;                 // i
  logic                         in_window;
  logic                         decide_candidate;
  logic [COUNT_BITS-1:0]        decide_beat;
  logic [1:0]                   decide_position;
  logic [2:0]                   decide_fraction;
  logic [SLOT_BITS-1:0]         decide_slot;
  logic [BANK_CHANNELS-1:0]     decide_channel;               // one-hot decide_slot[1:0]
  logic                         decide_slot_valid;

  assign sample_index = $signed({sample_base[BASE_BITS-1], sample_base})
                      + $signed({{6{index_offset[DELAY_BITS-1]}}, index_offset[DELAY_BITS-1:3]});
  assign in_window    = (index_offset <= 0) && (index_offset >= -$signed(DELAY_BITS'(DELAY_MAX)));

  always_ff @(posedge clk) begin
    decide_beat     <= COUNT_BITS'(sample_index[INDEX_BITS-2:2]);
    decide_position <= sample_index[1:0];
    decide_fraction <= index_offset[2:0];
    decide_slot     <= index_slot;
    decide_channel  <= BANK_CHANNELS'(1) << index_slot[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_candidate  <= 1'b0;
      decide_slot_valid <= 1'b0;
    end else begin
      decide_candidate  <= index_slot_valid && !frame_last && in_window && index_inside
                           && !sample_index[INDEX_BITS-1];
      decide_slot_valid <= index_slot_valid;
    end
  end

  // DECIDE STAGE
  logic [COUNT_BITS-1:0]  written [BANK_CHANNELS];            // beats of the line written, per channel
  logic [COUNT_BITS-1:0]  written_select;
  logic                   beat_present;
  logic                   read_now;
  logic                   write_ok;
  logic                   write_now;
  logic                   access_now;
  logic [ACCESS_BITS-1:0] access_count;
  logic                   decide_write_slot;
  logic                   index_write_slot;

  always_comb begin
    written_select = '0;
    for (int c = 0; c < BANK_CHANNELS; c++) begin
      written_select = written_select | (written[c] & {COUNT_BITS{decide_channel[c]}});
    end
  end

  assign beat_present      = (decide_beat < written_select);
  assign read_now          = decide_candidate && beat_present;
  assign write_now         = write_ok && queue_valid;
  assign access_now        = read_now || write_now;
  assign queue_pop         = write_now;
  assign decide_write_slot = (decide_slot >= SLOT_BITS'(FIRST_WRITE_SLOT));
  assign index_write_slot  = (index_slot >= SLOT_BITS'(FIRST_WRITE_SLOT));

  // ACCESS BUDGET
  // The first write slot is always free, because a frame has at most 16 reads.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_count <= '0;
      write_ok     <= 1'b0;
    end else begin
      if (decide_slot == '0) begin
        access_count <= ACCESS_BITS'(access_now);
      end else begin
        access_count <= access_count + ACCESS_BITS'(access_now);
      end
      write_ok <= index_write_slot
                  && ((index_slot == SLOT_BITS'(FIRST_WRITE_SLOT))
                      || ((access_count + ACCESS_BITS'(access_now)) < ACCESS_BITS'(BANK_BUSY_MAX)));
    end
  end

  // WRITTEN COUNTS
  always_ff @(posedge clk) begin
    if (rst || index_first_line) begin
      for (int c = 0; c < BANK_CHANNELS; c++) begin
        written[c] <= '0;
      end
    end else if (write_now) begin
      for (int c = 0; c < BANK_CHANNELS; c++) begin
        if (queue_channel == 2'(c)) begin
          if (queue_beat == '0) begin
            written[c] <= COUNT_BITS'(1);
          end else if (written[c] != '0) begin
            written[c] <= COUNT_BITS'(queue_beat) + COUNT_BITS'(1);
          end
        end
      end
    end
  end

  // BANK PORT
  logic        bank_enable;
  logic        bank_write;
  logic [7:0]  bank_address;
  logic [59:0] bank_samples;
  logic        write_clk;
  logic [63:0] bank_word;

  rbf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_ok),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_samples <= queue_samples;
  end

  always_ff @(posedge clk) begin
    bank_write <= decide_write_slot;
    if (decide_write_slot) begin
      bank_address <= {queue_channel, queue_beat[5:0]};
    end else begin
      bank_address <= {decide_slot[1:0], decide_beat[5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable    <= 1'b0;
      underrun_event <= 1'b0;
    end else begin
      bank_enable    <= access_now;
      underrun_event <= decide_candidate && !beat_present;
    end
  end

  rbf_bank_ram u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data ({4'b0000, bank_samples}),
    .read_data  (bank_word)
  );

  // ACCESS STAGE
  logic [1:0]  access_position;
  logic [2:0]  access_fraction;
  logic [3:0]  access_slot;
  logic        access_slot_valid;
  logic        access_read;
  logic        access_first;

  always_ff @(posedge clk) begin
    access_position <= decide_position;
    access_fraction <= decide_fraction;
    access_slot     <= decide_slot[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_slot_valid <= 1'b0;
      access_read       <= 1'b0;
      access_first      <= 1'b0;
    end else begin
      access_slot_valid <= decide_slot_valid;
      access_read       <= read_now;
      access_first      <= (decide_slot == '0);
    end
  end

  // PICK STAGE
  logic [3:0]  pick_position [2];                             // one-hot q, copies for s0 and s1
  logic [2:0]  pick_fraction;
  logic [3:0]  pick_slot;
  logic        pick_slot_valid;
  logic        pick_read;
  logic [SAMPLE_BITS-1:0]        sample_early;                // s0
  logic [SAMPLE_BITS-1:0]        sample_late;                 // s1
  logic signed [SAMPLE_BITS:0]   sample_step;

  always_ff @(posedge clk) begin
    pick_position <= '{2{4'b0001 << access_position}};
    pick_fraction <= access_fraction;
    pick_slot     <= access_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_slot_valid <= 1'b0;
      pick_read       <= 1'b0;
    end else begin
      pick_slot_valid <= access_slot_valid;
      pick_read       <= access_read;
    end
  end

  always_comb begin
    sample_early = '0;
    sample_late  = '0;
    for (int q = 0; q < 4; q++) begin
      sample_early = sample_early | (bank_word[SAMPLE_BITS*q +: SAMPLE_BITS] & {SAMPLE_BITS{pick_position[0][q]}});
      sample_late  = sample_late | (bank_word[SAMPLE_BITS*(q+1) +: SAMPLE_BITS] & {SAMPLE_BITS{pick_position[1][q]}});
    end
  end

  assign sample_step = $signed({sample_late[SAMPLE_BITS-1], sample_late})
                     - $signed({sample_early[SAMPLE_BITS-1], sample_early});

  // BLEND STAGE
  logic                        pick_clk;
  logic signed [SAMPLE_BITS-1:0] blend_early;
  logic signed [SAMPLE_BITS:0]   blend_step;
  logic [2:0]                    blend_fraction [2];           // copies for the low and high step bits
  logic [2:0]                    round_fraction;               // copy for the rounding bit
  logic [3:0]                    blend_slot;
  logic                          blend_slot_valid;
  logic                          blend_read;

  rbf_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_read),
    .test_enable (test_enable),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    blend_early    <= sample_early;
    blend_step     <= sample_step;
    blend_fraction <= '{2{pick_fraction}};
    round_fraction <= pick_fraction;
  end

  always_ff @(posedge clk) begin
    blend_slot <= pick_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_slot_valid <= 1'b0;
      blend_read       <= 1'b0;
    end else begin
      blend_slot_valid <= pick_slot_valid;
      blend_read       <= pick_read;
    end
  end

  // INTERPOLATION
  // v = 8 s0 + f (s1 - s0), then x = (v + 1 + v[2]) >> 2 rounds half to even.
  // v[2] depends only on f and the low bits of the step, so it joins the sum
  // as a carry instead of waiting for it.
  logic signed [16:0] blend_product;
  logic [5:0]         low_product;
  logic signed [16:0] blend_sum;
  logic               blend_clk;

  // The step is multiplied in two parts, each by its own copy of the fraction.
  logic [9:0]         product_low;
  logic signed [9:0]  product_high;

  assign product_low   = blend_fraction[0] * blend_step[6:0];
  assign product_high  = $signed({1'b0, blend_fraction[1]}) * $signed(blend_step[SAMPLE_BITS:7]);
  assign blend_product = $signed({product_high, 7'b0000000}) + $signed({7'b0000000, product_low});
  assign low_product   = round_fraction * blend_step[2:0];
  assign blend_sum     = $signed({{2{blend_early[SAMPLE_BITS-1]}}, blend_early, 3'b000})
                       + blend_product
                       + 17'sd1
                       + $signed({16'b0, low_product[2]});

  rbf_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (blend_read),
    .test_enable (test_enable),
    .gated_clk   (blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    x_data <= blend_sum[INTERP_BITS+1:2];
  end

  always_ff @(posedge clk) begin
    x_slot <= blend_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_slot_valid <= 1'b0;
      x_valid      <= 1'b0;
    end else begin
      x_slot_valid <= blend_slot_valid;
      x_valid      <= blend_read;
    end
  end

  // BANK SCHEDULE CHECKS
  logic [ACCESS_BITS-1:0] busy_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_check <= '0;
    end else if (access_first) begin
      busy_check <= ACCESS_BITS'(bank_enable);
    end else begin
      busy_check <= busy_check + ACCESS_BITS'(bank_enable);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (busy_check <= ACCESS_BITS'(BANK_BUSY_MAX))
        else $error("bank %0d busy for %0d cycles of one frame", BANK, busy_check);
      assert (!(read_now && write_now))
        else $error("bank %0d read and write in one cycle", BANK);
      assert (!(read_now && decide_write_slot))
        else $error("bank %0d read in a write slot", BANK);
    end
  end

endmodule
