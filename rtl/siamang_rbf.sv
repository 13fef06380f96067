// Beamformer slice top: units, their wiring and the reset synchronizers.
module siamang_rbf
  import rbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [4:0]  s_axis_tdest,
  input  logic        psum_in_valid,
  input  logic [31:0] psum_in_data,
  input  logic [2:0]  psum_in_beam,
  output logic        psum_out_valid,
  output logic [31:0] psum_out_data,
  output logic [2:0]  psum_out_beam,
  input  logic        line_start,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,          // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  // CORE RESET

  // The port registers load from the second stage and the logic reset from
  // a third flop, so both change at the same edge.
  logic port_enable;
  logic rst;

  rbf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (rst_n),
    .sync_out (port_enable)
  );

  always_ff @(posedge clk) begin
    rst <= !port_enable;
  end

  // APB RESET
  logic apb_reset_release;
  logic apb_rst;

  rbf_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_apb_reset_sync (
    .clk      (apb_clk),
    .reset    (1'b0),
    .async_in (apb_rst_n),
    .sync_out (apb_reset_release)
  );

  always_ff @(posedge apb_clk) begin
    apb_rst <= !apb_reset_release;
  end

  // SCAN

  // The chains are stitched after placement and drive these ports then.
  assign scan_out = '0;

  // REGISTER ACCESS
  logic                   request_toggle;
  logic                   request_write;
  logic [11:0]            request_address;
  logic [31:0]            request_data;
  logic                   acknowledge_toggle;
  logic [31:0]            response_data;
  logic                   response_error;

  rbf_apb u_apb (
    .apb_clk            (apb_clk),
    .apb_rst            (apb_rst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  logic                   head;
  logic [4:0]             offset [2];
  logic [6:0]             element_base;
  logic                   commit_pending;
  logic                   commit_taken;
  logic                   off_grid_event;
  logic [NUM_BANKS-1:0]   underrun_event;
  logic                   cascade_miss_event;
  logic [FOCUS_BITS-1:0]  focus_start_shadow [NUM_CHANNELS];
  logic [STEER_BITS-1:0]  steer_shadow [NUM_PAIRS];
  logic [14:0]            origin_shadow [NUM_BEAMS];
  logic [15:0]            aperture_min_shadow;
  logic [11:0]            aperture_growth_shadow;
  logic [7:0]             common_delay_shadow;
  logic                   window_request;
  logic                   window_write;
  logic [6:0]             window_index;
  logic [WEIGHT_BITS-1:0] window_write_data;
  logic                   window_done;
  logic [WEIGHT_BITS-1:0] window_read_data;

  rbf_regs u_regs (
    .clk                    (clk),
    .rst                    (rst),
    .test_enable            (scan_en),
    .request_toggle         (request_toggle),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .acknowledge_toggle     (acknowledge_toggle),
    .response_data          (response_data),
    .response_error         (response_error),
    .head                   (head),
    .offset                 (offset),
    .element_base           (element_base),
    .commit_pending         (commit_pending),
    .commit_taken           (commit_taken),
    .off_grid_event         (off_grid_event),
    .underrun_event         (underrun_event),
    .cascade_miss_event     (cascade_miss_event),
    .focus_start_shadow     (focus_start_shadow),
    .steer_shadow           (steer_shadow),
    .origin_shadow          (origin_shadow),
    .aperture_min_shadow    (aperture_min_shadow),
    .aperture_growth_shadow (aperture_growth_shadow),
    .common_delay_shadow    (common_delay_shadow),
    .window_request         (window_request),
    .window_write           (window_write),
    .window_index           (window_index),
    .window_write_data      (window_write_data),
    .window_done            (window_done),
    .window_read_data       (window_read_data)
  );

  // SEQUENCER
  logic [NUM_BANKS-1:0] lane_restart;
  logic [2:0]           engine_restart;
  logic                 restart_commit;

  rbf_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .line_start_pin (line_start),
    .offset         (offset),
    .commit_pending (commit_pending),
    .lane_restart   (lane_restart),
    .engine_restart (engine_restart),
    .restart_commit (restart_commit),
    .commit_taken   (commit_taken),
    .off_grid_event (off_grid_event)
  );

  // INGRESS
  logic [NUM_BANKS-1:0] queue_valid;
  logic [1:0]           queue_channel [NUM_BANKS];
  logic [BEAT_BITS-1:0] queue_beat    [NUM_BANKS];
  logic [59:0]          queue_samples [NUM_BANKS];
  logic [NUM_BANKS-1:0] queue_pop;

  rbf_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .port_enable   (port_enable),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tready (s_axis_tready),
    .queue_valid   (queue_valid),
    .queue_channel (queue_channel),
    .queue_beat    (queue_beat),
    .queue_samples (queue_samples),
    .queue_pop     (queue_pop)
  );

  // WEIGHT ENGINE
  logic [NUM_PAIRS-1:0]   inside_aperture;
  logic                   weight_load;
  logic [2:0]             weight_bank;
  logic [WEIGHT_BITS-1:0] weight_values [BANK_PAIRS];

  rbf_aperture u_aperture (
    .clk                    (clk),
    .rst                    (rst),
    .test_enable            (scan_en),
    .engine_restart         (engine_restart),
    .restart_commit         (restart_commit),
    .origin_shadow          (origin_shadow),
    .aperture_min_shadow    (aperture_min_shadow),
    .aperture_growth_shadow (aperture_growth_shadow),
    .common_delay_shadow    (common_delay_shadow),
    .element_base           (element_base),
    .window_request         (window_request),
    .window_write           (window_write),
    .window_index           (window_index),
    .window_write_data      (window_write_data),
    .window_done            (window_done),
    .window_read_data       (window_read_data),
    .inside_aperture        (inside_aperture),
    .weight_load            (weight_load),
    .weight_bank            (weight_bank),
    .weight_values          (weight_values)
  );

  // LANES
  logic                   x_slot_valid [NUM_BANKS];
  logic [3:0]             x_slot       [NUM_BANKS];
  logic                   x_valid      [NUM_BANKS];
  logic [INTERP_BITS-1:0] x_data       [NUM_BANKS];

  for (genvar g = 0; g < NUM_BANKS; g++) begin : g_lane
    rbf_lane #(
      .BANK (g)
    ) u_lane (
      .clk                 (clk),
      .rst                 (rst),
      .test_enable         (scan_en),
      .restart             (lane_restart[g]),
      .restart_commit      (restart_commit),
      .focus_start_shadow  (focus_start_shadow[BANK_CHANNELS*g +: BANK_CHANNELS]),
      .steer_shadow        (steer_shadow[BANK_PAIRS*g +: BANK_PAIRS]),
      .common_delay_shadow (common_delay_shadow),
      .inside_aperture     (inside_aperture[BANK_PAIRS*g +: BANK_PAIRS]),
      .queue_valid         (queue_valid[g]),
      .queue_channel       (queue_channel[g]),
      .queue_beat          (queue_beat[g]),
      .queue_samples       (queue_samples[g]),
      .queue_pop           (queue_pop[g]),
      .x_slot_valid        (x_slot_valid[g]),
      .x_slot              (x_slot[g]),
      .x_valid             (x_valid[g]),
      .x_data              (x_data[g]),
      .underrun_event      (underrun_event[g])
    );
  end

  // CORNER
  logic                    product_slot_valid;
  logic [3:0]              product_slot;
  logic [NUM_BANKS-1:0]    product_valid;
  logic [PRODUCT_BITS-1:0] product_data [NUM_BANKS];
  logic                    sum_valid;
  logic [1:0]              sum_beam;
  logic [SUM_BITS-1:0]     sum_data;

  rbf_apodize u_apodize (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (scan_en),
    .x_slot_valid       (x_slot_valid),
    .x_slot             (x_slot),
    .x_valid            (x_valid),
    .x_data             (x_data),
    .weight_load        (weight_load),
    .weight_bank        (weight_bank),
    .weight_values      (weight_values),
    .product_slot_valid (product_slot_valid),
    .product_slot       (product_slot),
    .product_valid      (product_valid),
    .product_data       (product_data)
  );

  rbf_reduce u_reduce (
    .clk                (clk),
    .rst                (rst),
    .product_slot_valid (product_slot_valid),
    .product_slot       (product_slot),
    .product_valid      (product_valid),
    .product_data       (product_data),
    .sum_valid          (sum_valid),
    .sum_beam           (sum_beam),
    .sum_data           (sum_data)
  );

  rbf_cascade u_cascade (
    .clk                (clk),
    .rst                (rst),
    .port_enable        (port_enable),
    .head               (head),
    .sum_valid          (sum_valid),
    .sum_beam           (sum_beam),
    .sum_data           (sum_data),
    .psum_in_valid      (psum_in_valid),
    .psum_in_data       (psum_in_data),
    .psum_in_beam       (psum_in_beam),
    .psum_out_valid     (psum_out_valid),
    .psum_out_data      (psum_out_data),
    .psum_out_beam      (psum_out_beam),
    .cascade_miss_event (cascade_miss_event)
  );

endmodule
