// Line start delay, restart distribution and grid check.
module rbf_sequencer
  import rbf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       line_start_pin,
  input  logic [4:0] offset [2],          // copy 1 for taps 13 to 24
  input  logic       commit_pending,
  output logic [7:0] lane_restart,
  output logic [2:0] engine_restart,      // copies for the inside bits, the frame counter and the pair pipeline
  output logic       restart_commit,
  output logic       commit_taken,
  output logic       off_grid_event
);

  localparam int DELAY_TAPS = FRAME_CYCLES;

  // PIN REGISTERS

  // Copies of the pin flop split the insert decode and keep the grid check
  // and the commit sample on their own drivers.
  logic [4:0]            start_seen;     // taps 0 to 8, 9 to 17, 18 to 24, commit sample, grid check
  logic [DELAY_TAPS-1:0] offset_hot;     // offset decoded in the cycle of the pin strobe
  logic [1:0]            commit_at_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= '0;
    end else begin
      start_seen <= {5{line_start_pin}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DELAY_TAPS; k++) begin
      offset_hot[k] <= (offset[k / 13] == 5'(k));
    end
    commit_at_start <= {2{commit_pending}};
  end

  // INSERT DECODE
  logic [DELAY_TAPS-1:0] insert_tap;
  logic [DELAY_TAPS-1:0] insert_commit;

  always_comb begin
    for (int k = 0; k < DELAY_TAPS; k++) begin
      insert_tap[k]    = start_seen[k / 9] && offset_hot[k];
      insert_commit[k] = insert_tap[k] && commit_at_start[k / 13];
    end
  end

  // DELAY LINE

  // Every strobe is written into the line at its own offset, so strobes closer
  // than the offset each keep their own restart.
  logic [DELAY_TAPS-1:0] start_line;
  logic [DELAY_TAPS-1:0] commit_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_line  <= '0;
      commit_line <= '0;
    end else begin
      for (int k = 0; k < DELAY_TAPS - 1; k++) begin
        start_line[k]  <= start_line[k+1] || insert_tap[k];
        commit_line[k] <= commit_line[k+1] || insert_commit[k];
      end
      start_line[DELAY_TAPS-1]  <= insert_tap[DELAY_TAPS-1];
      commit_line[DELAY_TAPS-1] <= insert_commit[DELAY_TAPS-1];
    end
  end

  // COMMIT SAMPLE
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_taken <= 1'b0;
    end else begin
      commit_taken <= start_seen[3] && commit_at_start[1];
    end
  end

  // GRID CHECK
  logic [4:0] grid_phase;           // cycles since the last strobe, modulo a frame
  logic       line_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_phase     <= '0;
      line_running   <= 1'b0;
      off_grid_event <= 1'b0;
    end else begin
      off_grid_event <= start_seen[4] && line_running && (grid_phase != '0);
      if (start_seen[4]) begin
        grid_phase   <= 5'd1;
        line_running <= 1'b1;
      end else if (grid_phase == 5'(FRAME_CYCLES - 1)) begin
        grid_phase <= '0;
      end else begin
        grid_phase <= grid_phase + 5'd1;
      end
    end
  end

  // DISTRIBUTION
  logic       restart_first;
  logic       commit_first;
  logic [2:0] restart_second;
  logic       commit_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_first  <= 1'b0;
      commit_first   <= 1'b0;
      restart_second <= '0;
      commit_second  <= 1'b0;
      lane_restart   <= '0;
      engine_restart <= '0;
      restart_commit <= 1'b0;
    end else begin
      restart_first  <= start_line[0];
      commit_first   <= commit_line[0];
      restart_second <= {3{restart_first}};
      commit_second  <= commit_first;
      lane_restart   <= {{3{restart_second[2]}}, {3{restart_second[1]}}, {2{restart_second[0]}}};
      engine_restart <= {3{restart_second[0]}};
      restart_commit <= commit_second;
    end
  end

endmodule
