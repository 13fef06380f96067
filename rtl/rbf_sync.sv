// Flip-flop synchronizer for a level that crosses into the clock domain of clk.
module rbf_sync #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,          // synchronous, active high; tie low for a reset synchronizer
  input  logic async_in,
  output logic sync_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-2:0], async_in};
    end
  end

  assign sync_out = stage[STAGES-1];

endmodule
