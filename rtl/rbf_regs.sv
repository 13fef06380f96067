// Core side of the register access, with the control, status and shadow registers.
module rbf_regs
  import rbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  // access from the APB slave
  input  logic                   request_toggle,
  input  logic                   request_write,
  input  logic [11:0]            request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            request_data,  // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   acknowledge_toggle,
  output logic [31:0]            response_data,
  output logic                   response_error,
  // control and status
  output logic                   head,
  output logic [4:0]             offset [2],     // copy 1 for the upper delay taps
  output logic [6:0]             element_base,
  output logic                   commit_pending,
  input  logic                   commit_taken,
  input  logic                   off_grid_event,
  input  logic [NUM_BANKS-1:0]   underrun_event,
  input  logic                   cascade_miss_event,
  // shadow set
  output logic [FOCUS_BITS-1:0]  focus_start_shadow [NUM_CHANNELS],
  output logic [STEER_BITS-1:0]  steer_shadow [NUM_PAIRS],
  output logic [14:0]            origin_shadow [NUM_BEAMS],
  output logic [15:0]            aperture_min_shadow,
  output logic [11:0]            aperture_growth_shadow,
  output logic [7:0]             common_delay_shadow,
  // window memory
  output logic                   window_request,
  output logic                   window_write,
  output logic [6:0]             window_index,
  output logic [WEIGHT_BITS-1:0] window_write_data,
  input  logic                   window_done,
  input  logic [WEIGHT_BITS-1:0] window_read_data
);

  localparam int GROUP_WORDS  = 16;
  localparam int FOCUS_GROUPS = NUM_CHANNELS / GROUP_WORDS;
  localparam int MISC_WORDS   = 7 + NUM_BEAMS;

  // word numbers in the first block
  localparam int CONTROL         = 0;
  localparam int STATUS          = 1;
  localparam int COMMIT          = 2;
  localparam int ELEMENT_BASE    = 3;
  localparam int COMMON_DELAY    = 4;
  localparam int APERTURE_MIN    = 5;
  localparam int APERTURE_GROWTH = 6;
  localparam int ORIGIN          = 7;

  // REQUEST SYNCHRONIZER

  // No reset here either, so a core reset never turns a settled request into
  // a new one.
  logic request_sync;

  rbf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // ACCESS STEPS
  logic busy;
  logic start;
  logic decode_step;
  logic execute_step;
  logic collect_step;
  logic window_wait;
  logic finish;
  logic window_access;              // set in the decode step

  assign start  = (request_sync != acknowledge_toggle) && !busy;
  assign finish = collect_step || (window_wait && window_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy         <= 1'b0;
      decode_step  <= 1'b0;
      execute_step <= 1'b0;
      collect_step <= 1'b0;
      window_wait  <= 1'b0;
    end else begin
      decode_step  <= start;
      execute_step <= decode_step;
      collect_step <= execute_step && !window_access;
      if (execute_step && window_access) begin
        window_wait <= 1'b1;
      end else if (window_done) begin
        window_wait <= 1'b0;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // CAPTURE

  // The held request is steady while the toggle is in flight, so it is taken
  // straight into several copies that split the decode and write-data load.
  logic [11:0]           address_copy [4];
  logic [3:0]            write_copy;
  logic [15:0]           misc_data;
  logic [FOCUS_BITS-1:0] focus_data [FOCUS_GROUPS];
  logic [STEER_BITS-1:0] steer_data [NUM_BANKS];

  always_ff @(posedge clk) begin
    if (start) begin
      address_copy <= '{4{request_address}};
      write_copy   <= {4{request_write}};
      misc_data    <= request_data[15:0];
      focus_data   <= '{FOCUS_GROUPS{request_data[FOCUS_BITS-1:0]}};
      steer_data   <= '{NUM_BANKS{request_data[STEER_BITS-1:0]}};
      window_index      <= request_address[8:2];
      window_write_data <= request_data[WEIGHT_BITS-1:0];
      window_write      <= request_write;
    end
  end

  // DECODE
  logic                   aligned [4];
  logic                   steer_block [2];
  logic                   focus_block;
  logic                   misc_block;
  logic                   origin_block;
  logic                   window_block;
  logic [MISC_WORDS-1:0]  misc_select;
  logic [GROUP_WORDS-1:0] focus_select [FOCUS_GROUPS];
  logic [GROUP_WORDS-1:0] steer_select [NUM_BANKS];
  logic                   steer_read;
  logic                   decode_error;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      aligned[i] = (address_copy[i][1:0] == 2'b00);
    end
    for (int i = 0; i < 2; i++) begin
      steer_block[i] = aligned[i] && (address_copy[i][11:9] == 3'b001);
    end
    focus_block  = aligned[2] && (address_copy[2][11:7] == 5'b00010);
    misc_block   = aligned[3] && (address_copy[3][11:5] == 7'b0000000) && (address_copy[3][4:2] != 3'd7);
    origin_block = aligned[3] && (address_copy[3][11:4] == 8'h40);
    window_block = aligned[3] && (address_copy[3][11:9] == 3'b100);
  end

  // The selects follow the captured address in every cycle, since the copies
  // only change at the start of an access.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 7; w++) begin
      misc_select[w] <= misc_block && (address_copy[3][4:2] == 3'(w));
    end
    for (int b = 0; b < NUM_BEAMS; b++) begin
      misc_select[ORIGIN + b] <= origin_block && (address_copy[3][3:2] == 2'(b));
    end
    for (int h = 0; h < FOCUS_GROUPS; h++) begin
      for (int c = 0; c < GROUP_WORDS; c++) begin
        focus_select[h][c] <= focus_block && (address_copy[2][6:2] == 5'(GROUP_WORDS * h + c));
      end
    end
    // STEER[b][4g+c] sits at word {b, g, c} and is kept as pair 16g + 4b + c
    for (int g = 0; g < NUM_BANKS; g++) begin
      for (int j = 0; j < GROUP_WORDS; j++) begin
        steer_select[g][j] <= steer_block[g / 4] && (address_copy[g / 4][6:4] == 3'(g))
                              && ({address_copy[g / 4][8:7], address_copy[g / 4][3:2]} == 4'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    window_access <= window_block;
    steer_read    <= steer_block[0];
    decode_error  <= !(steer_block[0] || focus_block || misc_block || origin_block || window_block);
  end

  // WRITE STROBES
  logic                   misc_go;
  logic [FOCUS_GROUPS-1:0] focus_go;
  logic [NUM_BANKS-1:0]   steer_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      misc_go  <= 1'b0;
      focus_go <= '0;
      steer_go <= '0;
    end else begin
      misc_go  <= decode_step && write_copy[3];
      focus_go <= {FOCUS_GROUPS{decode_step && write_copy[2]}};
      steer_go <= {{4{decode_step && write_copy[1]}}, {4{decode_step && write_copy[0]}}};
    end
  end

  // CONTROL REGISTERS
  logic [4:0] offset_written;

  assign offset_written = (misc_data[12:8] > 5'd24) ? 5'd24 : misc_data[12:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      head         <= 1'b0;
      offset       <= '{2{5'd0}};
      element_base <= '0;
    end else begin
      if (misc_go && misc_select[CONTROL]) begin
        head   <= misc_data[0];
        offset <= '{2{offset_written}};
      end
      if (misc_go && misc_select[ELEMENT_BASE]) begin
        element_base <= misc_data[6:0];
      end
    end
  end

  // STATUS AND COMMIT

  // A status event in the cycle of a clearing write keeps its bit set, and a
  // commit write in the cycle of commit_taken keeps the bit armed.
  logic [2:0] status;
  logic [2:0] status_event;
  logic [2:0] status_clear;
  logic       commit_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_event <= '0;
    end else begin
      status_event <= {cascade_miss_event, |underrun_event, off_grid_event};
    end
  end

  assign status_clear = (misc_go && misc_select[STATUS]) ? misc_data[2:0] : 3'b000;
  assign commit_set   = misc_go && misc_select[COMMIT] && misc_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      status         <= '0;
      commit_pending <= 1'b0;
    end else begin
      status         <= (status & ~status_clear) | status_event;
      commit_pending <= (commit_pending && !commit_taken) || commit_set;
    end
  end

  // SHADOW SET
  logic [15:0] misc_word [MISC_WORDS];

  for (genvar w = COMMON_DELAY; w < MISC_WORDS; w++) begin : g_misc
    localparam int WIDTH = (w == COMMON_DELAY) ? 8 : (w == APERTURE_MIN) ? 16 : (w == APERTURE_GROWTH) ? 12 : 15;

    logic             word_clk;
    logic [WIDTH-1:0] word;

    rbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (misc_go && misc_select[w]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= misc_data[WIDTH-1:0];
    end

    assign misc_word[w] = 16'(word);
  end

  assign common_delay_shadow    = misc_word[COMMON_DELAY][7:0];
  assign aperture_min_shadow    = misc_word[APERTURE_MIN];
  assign aperture_growth_shadow = misc_word[APERTURE_GROWTH][11:0];

  for (genvar b = 0; b < NUM_BEAMS; b++) begin : g_origin
    assign origin_shadow[b] = misc_word[ORIGIN + b][14:0];
  end

  assign misc_word[CONTROL]      = {3'b000, offset[0], 7'b0000000, head};
  assign misc_word[STATUS]       = {13'b0, status};
  assign misc_word[COMMIT]       = {15'b0, commit_pending};
  assign misc_word[ELEMENT_BASE] = {9'b0, element_base};

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_focus
    logic word_clk;

    rbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (focus_go[c / GROUP_WORDS] && focus_select[c / GROUP_WORDS][c % GROUP_WORDS]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    logic [FOCUS_BITS-1:0] word;

    always_ff @(posedge word_clk) begin
      word <= focus_data[c / GROUP_WORDS];
    end

    assign focus_start_shadow[c] = word;
  end

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_steer
    logic word_clk;

    rbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (steer_go[p / GROUP_WORDS] && steer_select[p / GROUP_WORDS][p % GROUP_WORDS]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    logic [STEER_BITS-1:0] word;

    always_ff @(posedge word_clk) begin
      word <= steer_data[p / GROUP_WORDS];
    end

    assign steer_shadow[p] = word;
  end

  // READ GROUPS
  logic [15:0]           misc_any;
  logic [FOCUS_BITS-1:0] focus_any [FOCUS_GROUPS];
  logic [STEER_BITS-1:0] steer_any [NUM_BANKS];
  logic [15:0]           misc_read;
  logic [FOCUS_BITS-1:0] focus_read [FOCUS_GROUPS];
  logic [STEER_BITS-1:0] steer_read_data [NUM_BANKS];

  always_comb begin
    misc_any = '0;
    for (int w = 0; w < MISC_WORDS; w++) begin
      misc_any = misc_any | ({16{misc_select[w]}} & misc_word[w]);
    end
    for (int h = 0; h < FOCUS_GROUPS; h++) begin
      focus_any[h] = '0;
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      focus_any[c / GROUP_WORDS] = focus_any[c / GROUP_WORDS]
                                   | ({FOCUS_BITS{focus_select[c / GROUP_WORDS][c % GROUP_WORDS]}} & focus_start_shadow[c]);
    end
    for (int g = 0; g < NUM_BANKS; g++) begin
      steer_any[g] = '0;
    end
    for (int p = 0; p < NUM_PAIRS; p++) begin
      steer_any[p / GROUP_WORDS] = steer_any[p / GROUP_WORDS]
                                   | ({STEER_BITS{steer_select[p / GROUP_WORDS][p % GROUP_WORDS]}} & steer_shadow[p]);
    end
  end

  // The selects hold between accesses, so the group registers load freely
  // and are steady by the collect step.
  always_ff @(posedge clk) begin
    misc_read       <= misc_any;
    focus_read      <= focus_any;
    steer_read_data <= steer_any;
  end

  // WINDOW REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      window_request <= 1'b0;
    end else begin
      window_request <= execute_step && window_access;
    end
  end

  // RESPONSE
  logic [31:0] collected;

  logic [STEER_BITS-1:0] steer_collected;
  logic [FOCUS_BITS-1:0] focus_collected;

  always_comb begin
    steer_collected = '0;
    focus_collected = '0;
    for (int g = 0; g < NUM_BANKS; g++) begin
      steer_collected = steer_collected | steer_read_data[g];
    end
    for (int h = 0; h < FOCUS_GROUPS; h++) begin
      focus_collected = focus_collected | focus_read[h];
    end
    collected = 32'(misc_read) | 32'(focus_collected);
    if (steer_read) begin
      collected = collected | {{(32 - STEER_BITS){steer_collected[STEER_BITS-1]}}, steer_collected};
    end
  end

  // During a core reset every new request is answered at once with an error,
  // and the acknowledge follows the request so that no toggle is lost or made
  // up. An answer already on its way back keeps its error bit and data, since
  // the APB side samples them only once the acknowledge has crossed.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (request_sync != acknowledge_toggle) begin
        acknowledge_toggle <= request_sync;
        response_error     <= 1'b1;
        response_data      <= '0;
      end
    end else if (finish) begin
      acknowledge_toggle <= !acknowledge_toggle;
      response_error     <= decode_error;
      if (window_wait) begin
        response_data <= 32'(window_read_data);
      end else if (decode_error) begin
        response_data <= '0;
      end else begin
        response_data <= collected;
      end
    end
  end

endmodule
