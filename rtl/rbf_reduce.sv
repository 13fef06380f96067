// Adder tree over the eight lanes and the beam accumulator.
module rbf_reduce
  import rbf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    product_slot_valid,
  input  logic [3:0]              product_slot,
  input  logic [NUM_BANKS-1:0]    product_valid,
  input  logic [PRODUCT_BITS-1:0] product_data [NUM_BANKS],
  output logic                    sum_valid,
  output logic [1:0]              sum_beam,
  output logic [SUM_BITS-1:0]     sum_data
);

  localparam int QUAD_BITS = PRODUCT_BITS + 2;
  localparam int TREE_BITS = PRODUCT_BITS + 3;
  localparam int HALF      = NUM_BANKS / 2;

  // FIRST TREE STAGE
  // Lanes 0 to 3 and 4 to 7 are summed apart, one half per arm.
  logic signed [QUAD_BITS-1:0] quad_sum [2];
  logic signed [QUAD_BITS-1:0] half_sum [2];
  logic                        half_slot_valid;
  logic [3:0]                  half_slot;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      quad_sum[h] = '0;
      for (int g = 0; g < HALF; g++) begin
        quad_sum[h] = quad_sum[h] + QUAD_BITS'($signed(product_data[HALF*h+g]));
      end
    end
  end

  always_ff @(posedge clk) begin
    half_sum  <= quad_sum;
    half_slot <= product_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_slot_valid <= 1'b0;
    end else begin
      half_slot_valid <= product_slot_valid;
    end
  end

  // SECOND TREE STAGE
  logic signed [TREE_BITS-1:0] tree_sum;
  logic                        tree_slot_valid;
  logic [3:0]                  tree_slot;

  always_ff @(posedge clk) begin
    tree_sum  <= TREE_BITS'(half_sum[0]) + TREE_BITS'(half_sum[1]);
    tree_slot <= half_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_slot_valid <= 1'b0;
    end else begin
      tree_slot_valid <= half_slot_valid;
    end
  end

  // ACCUMULATOR
  // The first slot of a beam loads the slot sum, so a beam cut by a line start
  // leaves nothing behind. It runs in every cycle without an enable, because the
  // cascade takes a finished sum in the cycle after the beam's last slot.
  logic                       beam_first;
  logic signed [SUM_BITS-1:0] accumulator_base;
  logic signed [SUM_BITS-1:0] accumulator;

  assign beam_first       = (tree_slot[1:0] == 2'd0);
  assign accumulator_base = beam_first ? '0 : accumulator;

  always_ff @(posedge clk) begin
    accumulator <= accumulator_base + SUM_BITS'(tree_sum);
    sum_beam <= tree_slot[3:2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tree_slot_valid && (tree_slot[1:0] == 2'd3);
    end
  end

  assign sum_data = accumulator;

  // LATENCY CHECK
  // Product tags arrive five cycles after the read, so a beam sum is due three
  // cycles after the product tag of the beam's last slot.
  localparam int TAG_DEPTH = 3;

  logic       tag_last [TAG_DEPTH];
  logic [1:0] tag_beam [TAG_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < TAG_DEPTH; k++) begin
        tag_last[k] <= 1'b0;
        tag_beam[k] <= '0;
      end
    end else begin
      tag_last[0] <= product_slot_valid && (product_slot[1:0] == 2'd3);
      tag_beam[0] <= product_slot[3:2];
      for (int k = 1; k < TAG_DEPTH; k++) begin
        tag_last[k] <= tag_last[k-1];
        tag_beam[k] <= tag_beam[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (sum_valid == tag_last[TAG_DEPTH-1])
        else $error("beam sum out of step with its last read slot");
      assert (!sum_valid || (sum_beam == tag_beam[TAG_DEPTH-1]))
        else $error("beam sum carries beam %0d, expected %0d", sum_beam, tag_beam[TAG_DEPTH-1]);
      for (int g = 0; g < NUM_BANKS; g++) begin
        assert (product_valid[g] || (product_data[g] == '0))
          else $error("masked pair of lane %0d has a product", g);
      end
    end
  end

endmodule
