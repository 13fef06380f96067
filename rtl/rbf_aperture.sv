// Aperture edges, window addresses and the weight refresh of one bank a frame.
module rbf_aperture
  import rbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic [2:0]             engine_restart,  // copies for the inside bits, the frame counter and the pair pipeline
  input  logic                   restart_commit,
  input  logic [14:0]            origin_shadow [NUM_BEAMS],
  input  logic [15:0]            aperture_min_shadow,
  input  logic [11:0]            aperture_growth_shadow,
  input  logic [7:0]             common_delay_shadow,
  input  logic [6:0]             element_base,
  input  logic                   window_request,
  input  logic                   window_write,
  input  logic [6:0]             window_index,
  input  logic [WEIGHT_BITS-1:0] window_write_data,
  output logic                   window_done,
  output logic [WEIGHT_BITS-1:0] window_read_data,
  output logic [NUM_PAIRS-1:0]   inside_aperture,
  output logic                   weight_load,
  output logic [2:0]             weight_bank,
  output logic [WEIGHT_BITS-1:0] weight_values [BANK_PAIRS]
);

  localparam logic [FRAME_BITS-1:0] FRAME_LAST  = '1;
  localparam logic [14:0]           EDGE_LAST   = 15'(127 * 256);
  localparam logic [19:0]           WIDTH_LAST  = '1;
  localparam int                    QUOTIENT_BITS = 17;
  localparam int                    FIRST_DIVIDE_SLOT = 3;
  localparam int                    LAST_DIVIDE_SLOT  = FIRST_DIVIDE_SLOT + QUOTIENT_BITS - 1;

  // ACTIVE SET
  logic        active_clk;
  logic [14:0] origin [NUM_BEAMS];
  logic [15:0] aperture_min;
  logic [11:0] aperture_growth;
  logic [7:0]  common_delay;

  rbf_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (engine_restart[2] && restart_commit),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    origin          <= origin_shadow;
    aperture_min    <= aperture_min_shadow;
    aperture_growth <= aperture_growth_shadow;
    common_delay    <= common_delay_shadow;
  end

  // FRAME TIMING

  // The restart lands five cycles before slot 0 of frame 0, so the counter
  // starts at slot 21 of a short lead-in frame.
  logic                  running;
  logic [4:0]            lead_in;        // copies for the slot decode and each half of the two half-width registers
  logic [4:0]            slot;
  logic [FRAME_BITS-1:0] frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      lead_in <= '0;
      slot    <= '0;
      frame   <= '0;
    end else if (engine_restart[1]) begin
      running <= 1'b1;
      lead_in <= '1;
      slot    <= 5'd21;
      frame   <= '0;
    end else if (running) begin
      if (slot == 5'(FRAME_CYCLES - 1)) begin
        slot    <= '0;
        lead_in <= '0;
        if (!lead_in[0] && frame != FRAME_LAST) begin
          frame <= frame + 1'b1;
        end
      end else begin
        slot <= slot + 5'd1;
      end
    end
  end

  // SLOT DECODE
  logic edge_slot;
  logic clip_slot;
  logic width_slot;
  logic divide_slot;
  logic commit_slot;
  logic plan_slot;
  logic frame_end;
  logic collect_slot;

  assign edge_slot    = running && !lead_in[0] && (slot == 5'd0);
  assign clip_slot    = running && !lead_in[0] && (slot == 5'd1);
  assign width_slot   = running && !lead_in[0] && (slot == 5'd2);
  assign divide_slot  = running && !lead_in[0] && (slot >= 5'(FIRST_DIVIDE_SLOT)) && (slot <= 5'(LAST_DIVIDE_SLOT));
  assign commit_slot  = running && !lead_in[0] && (slot == 5'd20);
  assign plan_slot    = running && (slot == 5'd23);
  assign frame_end    = running && (slot == 5'd24);
  assign collect_slot = running && (slot == 5'd19);

  // The width slot always follows a clip slot of the same line.
  logic [NUM_BEAMS-1:0] divide_first;     // one per beam, marks the width slot

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_first <= '0;
    end else begin
      divide_first <= {NUM_BEAMS{clip_slot && !engine_restart[2]}};
    end
  end

  // STEP CLOCK GATES

  // The per-beam edge, clip, divide and commit registers each share one slot
  // enable, so each group is clocked through its own gate.
  logic edge_clk;
  logic clip_clk;
  logic width_clk;
  logic divide_clk;
  logic commit_clk;

  rbf_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_slot),
    .test_enable (test_enable),
    .gated_clk   (edge_clk)
  );

  rbf_clock_gate u_clip_gate (
    .clk         (clk),
    .enable      (clip_slot),
    .test_enable (test_enable),
    .gated_clk   (clip_clk)
  );

  rbf_clock_gate u_width_gate (
    .clk         (clk),
    .enable      (width_slot),
    .test_enable (test_enable),
    .gated_clk   (width_clk)
  );

  rbf_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (width_slot || divide_slot),
    .test_enable (test_enable),
    .gated_clk   (divide_clk)
  );

  rbf_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_slot),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  // HALF-WIDTH

  // The half-width is kept two frames ahead, since the refresh in frame n
  // uses the aperture of frame n + 1 and its divide runs a frame earlier.
  logic [19:0] half_width;
  logic [15:0] half_width_copy;           // copy of half_width[19:4] for beams 2 and 3
  logic        growing;
  logic [20:0] half_width_sum;

  assign half_width_sum = {1'b0, half_width} + 21'(aperture_growth);

  always_ff @(posedge clk) begin
    if (plan_slot) begin
      growing <= !lead_in[0] && ({1'b0, frame} >= 15'(common_delay) + 15'd14);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      if (lead_in[1]) begin
        half_width[9:0] <= {aperture_min[5:0], 4'b0000};
      end else if (growing) begin
        half_width[9:0] <= half_width_sum[20] ? WIDTH_LAST[9:0] : half_width_sum[9:0];
      end
      if (lead_in[2]) begin
        half_width[19:10] <= aperture_min[15:6];
      end else if (growing) begin
        half_width[19:10] <= half_width_sum[20] ? WIDTH_LAST[19:10] : half_width_sum[19:10];
      end
      if (lead_in[3]) begin
        half_width_copy[7:0] <= aperture_min[7:0];
      end else if (growing) begin
        half_width_copy[7:0] <= half_width_sum[20] ? WIDTH_LAST[11:4] : half_width_sum[11:4];
      end
      if (lead_in[4]) begin
        half_width_copy[15:8] <= aperture_min[15:8];
      end else if (growing) begin
        half_width_copy[15:8] <= half_width_sum[20] ? WIDTH_LAST[19:12] : half_width_sum[19:12];
      end
    end
  end

  // APERTURE EDGES
  logic [15:0] edge_half_width [2];

  assign edge_half_width[0] = half_width[19:4];
  assign edge_half_width[1] = half_width_copy;

  logic [16:0] edge_sum   [NUM_BEAMS];
  logic [17:0] edge_diff  [NUM_BEAMS];
  logic [14:0] next_low   [NUM_BEAMS];
  logic [14:0] next_high  [NUM_BEAMS];
  logic [14:0] divisor    [NUM_BEAMS];
  logic [14:0] remainder  [NUM_BEAMS];
  logic [QUOTIENT_BITS-1:0] quotient [NUM_BEAMS];
  logic [14:0] low        [NUM_BEAMS];
  logic [14:0] high       [NUM_BEAMS];
  logic [QUOTIENT_BITS-1:0] reciprocal [NUM_BEAMS];

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_beam
    logic signed [16:0] width;
    logic [15:0]        doubled;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0]        trial;          // bit 15 is clear whenever the subtraction is kept
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge edge_clk) begin
      edge_sum[b]  <= 17'(origin[b]) + 17'(edge_half_width[b / 2]);
      edge_diff[b] <= 18'(origin[b]) - 18'(edge_half_width[b / 2]);
    end

    always_ff @(posedge clip_clk) begin
      next_low[b]  <= edge_diff[b][17] ? 15'd0 : edge_diff[b][14:0];
      next_high[b] <= (edge_sum[b] > 17'(EDGE_LAST)) ? EDGE_LAST : edge_sum[b][14:0];
    end

    // An empty or inverted aperture divides by the floor of 256.
    assign width = signed'({2'b00, next_high[b]}) - signed'({2'b00, next_low[b]});

    // DIVIDER
    assign doubled = {remainder[b], 1'b0};
    assign trial   = {1'b0, doubled} - {2'b00, divisor[b]};

    always_ff @(posedge width_clk) begin
      divisor[b] <= (width < 17'sd256) ? 15'd256 : 15'(width);
    end

    // The quotient also shifts in the width slot. That bit and every older
    // one leave it within the seventeen divide steps, so it needs no clear.
    always_ff @(posedge divide_clk) begin
      remainder[b] <= divide_first[b] ? 15'd128 : (trial[16] ? doubled[14:0] : trial[14:0]);
      quotient[b]  <= {quotient[b][QUOTIENT_BITS-2:0], !trial[16]};
    end

    always_ff @(posedge commit_clk) begin
      low[b]        <= next_low[b];
      high[b]       <= next_high[b];
      reciprocal[b] <= quotient[b];
    end
  end

  // REFRESH PLAN

  // Pairs issue in slot 24 and slots 0 to 14, so the last weight is staged by
  // the end of slot 19 and the load takes slot 20.
  logic       refresh_next;
  logic [2:0] bank_next;
  logic       refresh_now;
  logic [2:0] bank_now;
  logic       issue_active;
  logic [3:0] issue_pair;
  logic [NUM_BEAMS-1:0] issue_beam [3];   // one-hot beam of issue_pair, for low, high and reciprocal

  always_ff @(posedge clk) begin
    if (rst || engine_restart[2]) begin
      refresh_next <= 1'b0;
      refresh_now  <= 1'b0;
      issue_active <= 1'b0;
    end else begin
      if (plan_slot) begin
        refresh_next <= !lead_in[0] && (frame < FRAME_LAST - 1'b1);
        issue_active <= !lead_in[0] && (frame < FRAME_LAST - 1'b1);
      end else if (issue_pair == 4'd15) begin
        issue_active <= 1'b0;
      end
      if (frame_end) begin
        refresh_now <= refresh_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plan_slot) begin
      bank_next <= frame[2:0] + 3'd1;
    end
    if (frame_end) begin
      bank_now <= bank_next;
    end
    if (plan_slot) begin
      issue_pair <= '0;
      issue_beam <= '{3{NUM_BEAMS'(1)}};
    end else if (issue_active) begin
      issue_pair <= issue_pair + 4'd1;
      if (issue_pair[1:0] == 2'd3) begin
        for (int k = 0; k < 3; k++) begin
          issue_beam[k] <= {issue_beam[k][NUM_BEAMS-2:0], issue_beam[k][NUM_BEAMS-1]};
        end
      end
    end
  end

  // PAIR PIPELINE
  logic                     select_valid;
  logic [14:0]              select_low;
  logic [14:0]              select_high;
  logic [QUOTIENT_BITS-1:0] select_reciprocal;
  logic [7:0]               select_element;
  logic                     offset_valid;
  logic                     offset_inside;
  logic [14:0]              offset_position [2];      // copies for reciprocal bits 7:0 and 16:8
  logic [QUOTIENT_BITS-1:0] offset_reciprocal [2];    // copies for position bits 7:0 and 14:8
  logic                     partial_valid;
  logic                     partial_inside;
  logic [19:0]              partial [4];
  logic                     product_valid;
  logic                     product_inside;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]              product;    // the window address uses bits 31:17
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     read_valid;
  logic [1:0]               read_inside;  // copies for the low and high weight bits
  logic                     read_half;
  logic [15:0]              select_position;

  always_ff @(posedge clk) begin
    if (rst || engine_restart[2]) begin
      select_valid  <= 1'b0;
      offset_valid  <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      select_valid  <= issue_active;
      offset_valid  <= select_valid;
      partial_valid <= offset_valid;
      product_valid <= partial_valid;
      read_valid    <= product_valid;
    end
  end

  // beam parameters and element
  logic [14:0]              beam_low;
  logic [14:0]              beam_high;
  logic [QUOTIENT_BITS-1:0] beam_reciprocal;

  always_comb begin
    beam_low        = '0;
    beam_high       = '0;
    beam_reciprocal = '0;
    for (int b = 0; b < NUM_BEAMS; b++) begin
      beam_low        = beam_low | (low[b] & {15{issue_beam[0][b]}});
      beam_high       = beam_high | (high[b] & {15{issue_beam[1][b]}});
      beam_reciprocal = beam_reciprocal | (reciprocal[b] & {QUOTIENT_BITS{issue_beam[2][b]}});
    end
  end

  always_ff @(posedge clk) begin
    select_low        <= beam_low;
    select_high       <= beam_high;
    select_reciprocal <= beam_reciprocal;
    select_element    <= 8'(element_base) + 8'({bank_next, issue_pair[1:0]});
  end

  // inside test and offset into the aperture
  assign select_position = {select_element, 8'h00};

  always_ff @(posedge clk) begin
    offset_inside     <= !select_element[7] && (select_position >= 16'(select_low)) && (select_position <= 16'(select_high));
    offset_position   <= '{2{15'(select_position - 16'(select_low))}};
    offset_reciprocal <= '{2{select_reciprocal}};
  end

  // The 15x17 multiply is split on the reciprocal into four partial products,
  // which are summed in the next stage. Each partial takes its low and high
  // position bits from different operand copies.
  always_ff @(posedge clk) begin
    partial_inside <= offset_inside;
    partial[0]     <= 20'(offset_position[0][7:0]) * 20'(offset_reciprocal[0][3:0])
                    + (20'(offset_position[0][14:8]) * 20'(offset_reciprocal[1][3:0]) << 8);
    partial[1]     <= 20'(offset_position[0][7:0]) * 20'(offset_reciprocal[0][7:4])
                    + (20'(offset_position[0][14:8]) * 20'(offset_reciprocal[1][7:4]) << 8);
    partial[2]     <= 20'(offset_position[1][7:0]) * 20'(offset_reciprocal[0][11:8])
                    + (20'(offset_position[1][14:8]) * 20'(offset_reciprocal[1][11:8]) << 8);
    partial[3]     <= 20'(offset_position[1][7:0]) * 20'(offset_reciprocal[0][16:12])
                    + (20'(offset_position[1][14:8]) * 20'(offset_reciprocal[1][16:12]) << 8);
  end

  always_ff @(posedge clk) begin
    product_inside <= partial_inside;
    product        <= 32'(partial[0]) + (32'(partial[1]) << 4) + (32'(partial[2]) << 8) + (32'(partial[3]) << 12);
  end

  // window address
  logic [6:0] point;
  logic       engine_read;

  assign point       = (product[31:24] != 8'h00) ? 7'd127 : product[23:17];
  assign engine_read = product_valid && product_inside;

  always_ff @(posedge clk) begin
    read_inside <= {2{product_inside}};
    read_half   <= point[0];
  end

  // WINDOW ACCESS

  // Register access only takes cycles in which the engine does not read, and a
  // write reads its word first to keep the other point of the pair.
  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_READ,
    WINDOW_MERGE,
    WINDOW_WRITE
  } window_state_t;

  window_state_t window_state;
  logic          access_read;
  logic          access_write;
  logic [27:0]   merged_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]   ram_read_data;         // bits 27:24 hold no point
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WEIGHT_BITS-1:0] read_point;

  assign access_read  = (window_state == WINDOW_READ) && !engine_read;
  assign access_write = (window_state == WINDOW_WRITE) && !engine_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_state <= WINDOW_IDLE;
      window_done  <= 1'b0;
    end else begin
      window_done <= 1'b0;
      case (window_state)
        WINDOW_IDLE: begin
          if (window_request) begin
            window_state <= WINDOW_READ;
          end
        end
        WINDOW_READ: begin
          if (access_read) begin
            window_state <= WINDOW_MERGE;
          end
        end
        WINDOW_MERGE: begin
          if (window_write) begin
            window_state <= WINDOW_WRITE;
          end else begin
            window_state <= WINDOW_IDLE;
            window_done  <= 1'b1;
          end
        end
        default: begin
          if (access_write) begin
            window_state <= WINDOW_IDLE;
            window_done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // POINT SELECT

  // The index is steady for the whole access, so its low bit is taken at the
  // request into complementary copies that drive the word muxes as AND-OR.
  logic [2:0] point_odd;                // read data, low and high half of the merged word
  logic [2:0] point_even;

  always_ff @(posedge clk) begin
    if ((window_state == WINDOW_IDLE) && window_request) begin
      point_odd  <= {3{window_index[0]}};
      point_even <= {3{!window_index[0]}};
    end
  end

  assign read_point = (ram_read_data[23:12] & {WEIGHT_BITS{point_odd[0]}})
                    | (ram_read_data[11:0] & {WEIGHT_BITS{point_even[0]}});

  always_ff @(posedge clk) begin
    if (window_state == WINDOW_MERGE) begin
      window_read_data   <= read_point;
      merged_word[11:0]  <= (ram_read_data[11:0] & {WEIGHT_BITS{point_odd[1]}})
                          | (window_write_data & {WEIGHT_BITS{point_even[1]}});
      merged_word[23:12] <= (window_write_data & {WEIGHT_BITS{point_odd[2]}})
                          | (ram_read_data[23:12] & {WEIGHT_BITS{point_even[2]}});
      merged_word[27:24] <= 4'h0;
    end
  end

  // WINDOW MEMORY
  logic       ram_enable;
  logic [5:0] ram_address;

  assign ram_enable  = engine_read || access_read || access_write;
  assign ram_address = engine_read ? point[6:1] : window_index[6:1];

  rbf_window_ram u_window_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (access_write),
    .address    (ram_address),
    .write_data (merged_word),
    .read_data  (ram_read_data)
  );

  // WEIGHT STAGING
  logic [WEIGHT_BITS-1:0] weight_point;
  logic [BANK_PAIRS-1:0]  inside_stage;
  logic                   stage_clk;

  assign weight_point[5:0]  = read_inside[0] ? (read_half ? ram_read_data[17:12] : ram_read_data[5:0]) : '0;
  assign weight_point[11:6] = read_inside[1] ? (read_half ? ram_read_data[23:18] : ram_read_data[11:6]) : '0;

  rbf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int j = 0; j < BANK_PAIRS - 1; j++) begin
      weight_values[j] <= weight_values[j+1];
    end
    weight_values[BANK_PAIRS-1] <= weight_point;
    inside_stage <= {read_inside[0], inside_stage[BANK_PAIRS-1:1]};
  end

  // LOAD AND INSIDE BITS
  always_ff @(posedge clk) begin
    if (rst || engine_restart[0]) begin
      weight_load <= 1'b0;
    end else begin
      weight_load <= collect_slot && refresh_now;
    end
  end

  always_ff @(posedge clk) begin
    if (collect_slot) begin
      weight_bank <= bank_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || engine_restart[0]) begin
      inside_aperture <= '0;
    end else if (weight_load) begin
      for (int g = 0; g < NUM_BANKS; g++) begin
        if (weight_bank == 3'(g)) begin
          inside_aperture[BANK_PAIRS*g +: BANK_PAIRS] <= inside_stage;
        end
      end
    end
  end

  // COPY CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (divide_first == {NUM_BEAMS{width_slot}})
        else $error("divide start flags out of step with the width slot");
      assert (!issue_active || (issue_beam[0] == NUM_BEAMS'(1) << issue_pair[3:2]))
        else $error("issue beam %b does not match pair %0d", issue_beam[0], issue_pair);
      assert ((window_state != WINDOW_MERGE) || ((point_odd == {3{window_index[0]}}) && (point_even == ~point_odd)))
        else $error("window point select does not match the index");
    end
  end

endmodule
