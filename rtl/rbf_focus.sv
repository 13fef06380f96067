// Incremental focus delay of the four channels of one bank.
module rbf_focus
  import rbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  load,                        // line start: F = Y, E = 0, a = 0
  input  logic [BANK_CHANNELS-1:0] load_state [4],           // copies of load for low F, high F, low E and high E
  input  logic [FOCUS_BITS-1:0] focus_start [BANK_CHANNELS],
  input  logic                  pass_start,                  // cycle before the pass for the next frame
  input  logic                  grow,                        // a grows by 4 in this pass
  output logic [FOCUS_BITS-1:0] focus [BANK_CHANNELS]
);

  localparam int ERROR_BITS = 19;
  localparam int DEPTH_BITS = 14;
  localparam int STEPS      = 5;
  localparam int FOCUS_LOW  = 6;
  localparam int ERROR_LOW  = 10;

  logic [FOCUS_BITS-1:0] focus_state [BANK_CHANNELS];
  logic [ERROR_BITS-1:0] error_state [BANK_CHANNELS];
  logic [FOCUS_BITS-1:0] work_focus;
  logic [ERROR_BITS-1:0] work_error;
  logic [DEPTH_BITS-1:0] depth;                              // a / 4, the depth k once it is positive
  logic                  busy;
  logic                  grow_pass;
  logic [STEPS-1:0]      step;                               // one-hot step within a channel
  logic [BANK_CHANNELS-1:0] channel;                         // one-hot channel of the pass
  logic [BANK_CHANNELS-1:0] channel_error [2];               // copies for the low and high error read

  logic [FOCUS_BITS-1:0] read_focus;
  logic [ERROR_BITS-1:0] read_error;
  logic [ERROR_BITS-1:0] grown_error;
  logic signed [ERROR_BITS+1:0] trial;
  logic                  take;
  logic [FOCUS_BITS-1:0] next_focus;
  logic [ERROR_BITS-1:0] next_error;

  // PASS SEQUENCE
  // One channel takes five cycles: load and grow, then four decrement trials.
  always_ff @(posedge clk) begin
    if (rst || load) begin
      busy          <= 1'b0;
      step          <= '0;
      channel       <= '0;
      channel_error <= '{2{BANK_CHANNELS'(0)}};
    end else if (pass_start) begin
      busy          <= 1'b1;
      step          <= STEPS'(1);
      channel       <= BANK_CHANNELS'(1);
      channel_error <= '{2{BANK_CHANNELS'(1)}};
    end else if (busy) begin
      step <= {step[STEPS-2:0], step[STEPS-1]};
      if (step[STEPS-1]) begin
        channel       <= {channel[BANK_CHANNELS-2:0], 1'b0};
        channel_error <= '{2{{channel[BANK_CHANNELS-2:0], 1'b0}}};
        busy          <= !channel[BANK_CHANNELS-1];
      end
    end
  end

  // DEPTH
  always_ff @(posedge clk) begin
    if (load) begin
      depth <= '0;
    end else if (pass_start && grow) begin
      depth <= depth + DEPTH_BITS'(1);
    end
  end

  // CHANNEL READ
  always_comb begin
    read_focus = '0;
    read_error = '0;
    for (int c = 0; c < BANK_CHANNELS; c++) begin
      read_focus = read_focus | (focus_state[c] & {FOCUS_BITS{channel[c]}});
      read_error = read_error | (error_state[c] & {{(ERROR_BITS - ERROR_LOW){channel_error[1][c]}},
                                                   {ERROR_LOW{channel_error[0][c]}}});
    end
  end

  // GROWTH OF THE PASS
  always_ff @(posedge clk) begin
    if (pass_start) begin
      grow_pass <= grow;
    end
  end

  assign grown_error = read_error + (grow_pass ? ERROR_BITS'({read_focus, 3'b000}) : '0);

  // DECREMENT TRIAL
  // E - (2F + 2a - 1) with the working values, a already advanced.
  assign trial = $signed({2'b00, work_error})
               - $signed({9'b0, work_focus, 1'b0})
               - $signed({4'b0000, depth, 3'b000})
               + 21'sd1;
  assign take = !trial[ERROR_BITS+1] && (work_focus != '0);
  assign next_focus = take ? work_focus - FOCUS_BITS'(1) : work_focus;
  assign next_error = take ? trial[ERROR_BITS-1:0] : work_error;

  // WORKING VALUES
  always_ff @(posedge clk) begin
    if (busy && step[0]) begin
      work_focus <= read_focus;
      work_error <= grown_error;
    end else if (busy) begin
      work_focus <= next_focus;
      work_error <= next_error;
    end
  end

  // CHANNEL STATE
  // Each half of F and E has its own copy of the load.
  logic update [BANK_CHANNELS];

  always_comb begin
    for (int c = 0; c < BANK_CHANNELS; c++) begin
      update[c] = busy && step[STEPS-1] && channel[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < BANK_CHANNELS; c++) begin
      if (load_state[0][c]) begin
        focus_state[c][FOCUS_LOW-1:0] <= focus_start[c][FOCUS_LOW-1:0];
      end else if (update[c]) begin
        focus_state[c][FOCUS_LOW-1:0] <= next_focus[FOCUS_LOW-1:0];
      end

      if (load_state[1][c]) begin
        focus_state[c][FOCUS_BITS-1:FOCUS_LOW] <= focus_start[c][FOCUS_BITS-1:FOCUS_LOW];
      end else if (update[c]) begin
        focus_state[c][FOCUS_BITS-1:FOCUS_LOW] <= next_focus[FOCUS_BITS-1:FOCUS_LOW];
      end

      if (load_state[2][c]) begin
        error_state[c][ERROR_LOW-1:0] <= '0;
      end else if (update[c]) begin
        error_state[c][ERROR_LOW-1:0] <= next_error[ERROR_LOW-1:0];
      end

      if (load_state[3][c]) begin
        error_state[c][ERROR_BITS-1:ERROR_LOW] <= '0;
      end else if (update[c]) begin
        error_state[c][ERROR_BITS-1:ERROR_LOW] <= next_error[ERROR_BITS-1:ERROR_LOW];
      end
    end
  end

  assign focus = focus_state;

endmodule
