// Adds the upstream partial sum to the local beam sum at the output port.
module rbf_cascade
  import rbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                port_enable,
  input  logic                head,
  input  logic                sum_valid,
  input  logic [1:0]          sum_beam,
  input  logic [SUM_BITS-1:0] sum_data,
  input  logic                psum_in_valid,
  input  logic [SUM_BITS-1:0] psum_in_data,
  input  logic [2:0]          psum_in_beam,
  output logic                psum_out_valid,
  output logic [SUM_BITS-1:0] psum_out_data,
  output logic [2:0]          psum_out_beam,
  output logic                cascade_miss_event
);

  // UPSTREAM INPUT REGISTERS
  logic                upstream_valid;
  logic [SUM_BITS-1:0] upstream_data;
  logic [2:0]          upstream_beam;

  always_ff @(posedge clk) begin
    upstream_data <= psum_in_data;
    upstream_beam <= psum_in_beam;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upstream_valid <= 1'b0;
    end else begin
      upstream_valid <= psum_in_valid;
    end
  end

  // CASCADE ADD
  // The add runs every cycle and the match only picks its result, so the
  // 32-bit carry chain does not wait for the tag compare.
  logic                upstream_match;
  logic                send;
  logic [SUM_BITS-1:0] cascade_sum;
  logic [SUM_BITS-1:0] out_data;

  assign upstream_match = !head && upstream_valid && (upstream_beam == {1'b0, sum_beam});
  assign send           = sum_valid && port_enable;
  assign cascade_sum    = upstream_data + sum_data;
  assign out_data       = upstream_match ? cascade_sum : sum_data;

  // OUTPUT PORT REGISTERS
  // The valid bit follows the second reset synchronizer stage, so nothing is
  // sent in the first cycle of a core reset.
  always_ff @(posedge clk) begin
    psum_out_valid     <= send;
    psum_out_data      <= out_data & {SUM_BITS{send}};
    psum_out_beam[1:0] <= sum_beam & {2{send}};
  end

  assign psum_out_beam[2] = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cascade_miss_event <= 1'b0;
    end else begin
      cascade_miss_event <= sum_valid && !head && !upstream_match;
    end
  end

endmodule
