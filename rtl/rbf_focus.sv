// Incremental focus delay of the four channels of one bank.
module rbf_focus
  import rbf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  load,                        // line start: F = Y, E = 0, a = 0
  input  logic [FOCUS_BITS-1:0] focus_start [BANK_CHANNELS],
  input  logic                  pass_start,                  // cycle before the pass for the next frame
  input  logic                  grow,                        // a grows by 4 in this pass
  output logic [FOCUS_BITS-1:0] focus [BANK_CHANNELS]
);

  localparam int ERROR_BITS = 19;
  localparam int DEPTH_BITS = 14;
  localparam int STEPS      = 5;

  logic [FOCUS_BITS-1:0] focus_state [BANK_CHANNELS];
  logic [ERROR_BITS-1:0] error_state [BANK_CHANNELS];
  logic [FOCUS_BITS-1:0] work_focus;
  logic [ERROR_BITS-1:0] work_error;
  logic [DEPTH_BITS-1:0] depth;                              // a / 4, the depth k once it is positive
  logic                  busy;
  logic                  grow_pass;
  logic [STEPS-1:0]      step;                               // one-hot step within a channel
  logic [BANK_CHANNELS-1:0] channel;                         // one-hot channel of the pass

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
      busy    <= 1'b0;
      step    <= '0;
      channel <= '0;
    end else if (pass_start) begin
      busy    <= 1'b1;
      step    <= STEPS'(1);
      channel <= BANK_CHANNELS'(1);
    end else if (busy) begin
      step <= {step[STEPS-2:0], step[STEPS-1]};
      if (step[STEPS-1]) begin
        channel <= {channel[BANK_CHANNELS-2:0], 1'b0};
        busy    <= !channel[BANK_CHANNELS-1];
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
      if (channel[c]) begin
        read_focus = read_focus | focus_state[c];
        read_error = read_error | error_state[c];
      end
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
  always_ff @(posedge clk) begin
    for (int c = 0; c < BANK_CHANNELS; c++) begin
      if (load) begin
        focus_state[c] <= focus_start[c];
        error_state[c] <= '0;
      end else if (busy && step[STEPS-1] && channel[c]) begin
        focus_state[c] <= next_focus;
        error_state[c] <= next_error;
      end
    end
  end

  assign focus = focus_state;

endmodule
