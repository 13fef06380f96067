// Aperture edges, window addresses and the weight refresh of one bank a frame.
module rbf_aperture
  import rbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   engine_restart,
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
    .enable      (engine_restart && restart_commit),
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
  logic                  lead_in;
  logic [4:0]            slot;
  logic [FRAME_BITS-1:0] frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      lead_in <= 1'b0;
      slot    <= '0;
      frame   <= '0;
    end else if (engine_restart) begin
      running <= 1'b1;
      lead_in <= 1'b1;
      slot    <= 5'd21;
      frame   <= '0;
    end else if (running) begin
      if (slot == 5'(FRAME_CYCLES - 1)) begin
        slot    <= '0;
        lead_in <= 1'b0;
        if (!lead_in && frame != FRAME_LAST) begin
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

  assign edge_slot    = running && !lead_in && (slot == 5'd0);
  assign clip_slot    = running && !lead_in && (slot == 5'd1);
  assign width_slot   = running && !lead_in && (slot == 5'd2);
  assign divide_slot  = running && !lead_in && (slot >= 5'(FIRST_DIVIDE_SLOT)) && (slot <= 5'(LAST_DIVIDE_SLOT));
  assign commit_slot  = running && !lead_in && (slot == 5'd20);
  assign plan_slot    = running && (slot == 5'd23);
  assign frame_end    = running && (slot == 5'd24);
  assign collect_slot = running && (slot == 5'd19);

  // HALF-WIDTH

  // The half-width is kept two frames ahead, since the refresh in frame n
  // uses the aperture of frame n + 1 and its divide runs a frame earlier.
  logic [19:0] half_width;
  logic        growing;
  logic [20:0] half_width_sum;

  assign half_width_sum = {1'b0, half_width} + 21'(aperture_growth);

  always_ff @(posedge clk) begin
    if (plan_slot) begin
      growing <= !lead_in && ({1'b0, frame} >= 15'(common_delay) + 15'd14);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      if (lead_in) begin
        half_width <= {aperture_min, 4'b0000};
      end else if (growing) begin
        half_width <= half_width_sum[20] ? WIDTH_LAST : half_width_sum[19:0];
      end
    end
  end

  // APERTURE EDGES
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

    always_ff @(posedge clk) begin
      if (edge_slot) begin
        edge_sum[b]  <= 17'(origin[b]) + 17'(half_width[19:4]);
        edge_diff[b] <= 18'(origin[b]) - 18'(half_width[19:4]);
      end
    end

    always_ff @(posedge clk) begin
      if (clip_slot) begin
        next_low[b]  <= edge_diff[b][17] ? 15'd0 : edge_diff[b][14:0];
        next_high[b] <= (edge_sum[b] > 17'(EDGE_LAST)) ? EDGE_LAST : edge_sum[b][14:0];
      end
    end

    // An empty or inverted aperture divides by the floor of 256.
    assign width = signed'({2'b00, next_high[b]}) - signed'({2'b00, next_low[b]});

    // DIVIDER
    assign doubled = {remainder[b], 1'b0};
    assign trial   = {1'b0, doubled} - {2'b00, divisor[b]};

    always_ff @(posedge clk) begin
      if (width_slot) begin
        divisor[b]   <= (width < 17'sd256) ? 15'd256 : 15'(width);
        remainder[b] <= 15'd128;
        quotient[b]  <= '0;
      end else if (divide_slot) begin
        remainder[b] <= trial[16] ? doubled[14:0] : trial[14:0];
        quotient[b]  <= {quotient[b][QUOTIENT_BITS-2:0], !trial[16]};
      end
    end

    always_ff @(posedge clk) begin
      if (commit_slot) begin
        low[b]        <= next_low[b];
        high[b]       <= next_high[b];
        reciprocal[b] <= quotient[b];
      end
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

  always_ff @(posedge clk) begin
    if (rst || engine_restart) begin
      refresh_next <= 1'b0;
      refresh_now  <= 1'b0;
      issue_active <= 1'b0;
    end else begin
      if (plan_slot) begin
        refresh_next <= !lead_in && (frame < FRAME_LAST - 1'b1);
        issue_active <= !lead_in && (frame < FRAME_LAST - 1'b1);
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
    end else if (issue_active) begin
      issue_pair <= issue_pair + 4'd1;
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
  logic [14:0]              offset_position;
  logic [QUOTIENT_BITS-1:0] offset_reciprocal;
  logic                     partial_valid;
  logic                     partial_inside;
  logic [19:0]              partial [4];
  logic                     product_valid;
  logic                     product_inside;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]              product;    // the window address uses bits 31:17
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     read_valid;
  logic                     read_inside;
  logic                     read_half;
  logic [15:0]              select_position;

  always_ff @(posedge clk) begin
    if (rst || engine_restart) begin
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
  always_ff @(posedge clk) begin
    select_low        <= low[issue_pair[3:2]];
    select_high       <= high[issue_pair[3:2]];
    select_reciprocal <= reciprocal[issue_pair[3:2]];
    select_element    <= 8'(element_base) + 8'({bank_next, issue_pair[1:0]});
  end

  // inside test and offset into the aperture
  assign select_position = {select_element, 8'h00};

  always_ff @(posedge clk) begin
    offset_inside     <= !select_element[7] && (select_position >= 16'(select_low)) && (select_position <= 16'(select_high));
    offset_position   <= 15'(select_position - 16'(select_low));
    offset_reciprocal <= select_reciprocal;
  end

  // The 15x17 multiply is split on the reciprocal into four partial products,
  // which are summed in the next stage.
  always_ff @(posedge clk) begin
    partial_inside <= offset_inside;
    partial[0]     <= 20'(offset_position) * 20'(offset_reciprocal[3:0]);
    partial[1]     <= 20'(offset_position) * 20'(offset_reciprocal[7:4]);
    partial[2]     <= 20'(offset_position) * 20'(offset_reciprocal[11:8]);
    partial[3]     <= 20'(offset_position) * 20'(offset_reciprocal[16:12]);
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
    read_inside <= product_inside;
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

  assign read_point = window_index[0] ? ram_read_data[23:12] : ram_read_data[11:0];

  always_ff @(posedge clk) begin
    if (window_state == WINDOW_MERGE) begin
      window_read_data <= read_point;
      merged_word      <= window_index[0] ? {4'h0, window_write_data, ram_read_data[11:0]}
                                          : {4'h0, ram_read_data[23:12], window_write_data};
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

  assign weight_point = read_inside ? (read_half ? ram_read_data[23:12] : ram_read_data[11:0]) : '0;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int j = 0; j < BANK_PAIRS - 1; j++) begin
        weight_values[j] <= weight_values[j+1];
      end
      weight_values[BANK_PAIRS-1] <= weight_point;
      inside_stage <= {read_inside, inside_stage[BANK_PAIRS-1:1]};
    end
  end

  // LOAD AND INSIDE BITS
  always_ff @(posedge clk) begin
    if (rst || engine_restart) begin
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
    if (rst || engine_restart) begin
      inside_aperture <= '0;
    end else if (weight_load) begin
      for (int g = 0; g < NUM_BANKS; g++) begin
        if (weight_bank == 3'(g)) begin
          inside_aperture[BANK_PAIRS*g +: BANK_PAIRS] <= inside_stage;
        end
      end
    end
  end

endmodule
