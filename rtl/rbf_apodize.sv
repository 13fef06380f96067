// Weight registers of all pairs and the eight apodization multipliers.
module rbf_apodize
  import rbf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic                    x_slot_valid [NUM_BANKS],
  input  logic [3:0]              x_slot [NUM_BANKS],
  input  logic                    x_valid [NUM_BANKS],
  input  logic [INTERP_BITS-1:0]  x_data [NUM_BANKS],
  input  logic                    weight_load,
  input  logic [2:0]              weight_bank,
  input  logic [WEIGHT_BITS-1:0]  weight_values [BANK_PAIRS],
  output logic                    product_slot_valid,
  output logic [3:0]              product_slot,
  output logic [NUM_BANKS-1:0]    product_valid,
  output logic [PRODUCT_BITS-1:0] product_data [NUM_BANKS]
);

  // WEIGHT REGISTERS AND INPUT STAGE
  // A masked pair enters as sample 0 and weight 0, so its product is 0 and the
  // adder tree needs no mask of its own.
  logic                          pair_valid [NUM_BANKS];
  logic signed [INTERP_BITS-1:0] sample [NUM_BANKS];
  logic signed [INTERP_BITS-1:0] sample_copy [NUM_BANKS];      // copy for the upper weight bits
  logic [WEIGHT_BITS-1:0]        sample_weight [NUM_BANKS];
  logic [WEIGHT_BITS-1:0]        sample_weight_copy [NUM_BANKS]; // copy for the upper sample bits
  logic [NUM_BANKS-1:0]          sample_valid;
  logic                          sample_slot_valid;
  logic [3:0]                    sample_slot;

  for (genvar g = 0; g < NUM_BANKS; g++) begin : g_lane
    logic                   weight_clk;
    logic [WEIGHT_BITS-1:0] weight [BANK_PAIRS];
    logic [WEIGHT_BITS-1:0] weight_select;

    rbf_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_load && (weight_bank == 3'(g))),
      .test_enable (test_enable),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight <= weight_values;
    end

    assign pair_valid[g] = x_slot_valid[g] && x_valid[g];

    always_comb begin
      weight_select = '0;
      for (int j = 0; j < BANK_PAIRS; j++) begin
        if (x_slot[g] == 4'(j)) begin
          weight_select = weight_select | weight[j];
        end
      end
    end

    always_ff @(posedge clk) begin
      sample[g]             <= x_data[g] & {INTERP_BITS{pair_valid[g]}};
      sample_copy[g]        <= x_data[g] & {INTERP_BITS{pair_valid[g]}};
      sample_weight[g]      <= weight_select & {WEIGHT_BITS{pair_valid[g]}};
      sample_weight_copy[g] <= weight_select & {WEIGHT_BITS{pair_valid[g]}};
    end
  end

  always_ff @(posedge clk) begin
    sample_slot <= x_slot[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid      <= '0;
      sample_slot_valid <= 1'b0;
    end else begin
      for (int g = 0; g < NUM_BANKS; g++) begin
        sample_valid[g] <= pair_valid[g];
      end
      sample_slot_valid <= x_slot_valid[0];
    end
  end

  // MULTIPLY

  // The multiply is taken as four partial products of the low and high
  // sample and weight bits, each operand half coming from its own copy, which
  // halves the load on every operand bit.
  localparam int SAMPLE_LOW = 7;
  localparam int WEIGHT_LOW = WEIGHT_BITS / 2;

  logic signed [PRODUCT_BITS-1:0] product [NUM_BANKS];

  for (genvar g = 0; g < NUM_BANKS; g++) begin : g_multiply
    logic [SAMPLE_LOW+WEIGHT_LOW-1:0]                 low_low;
    logic [SAMPLE_LOW+WEIGHT_LOW-1:0]                 low_high;
    logic signed [INTERP_BITS-SAMPLE_LOW+WEIGHT_LOW:0] high_low;
    logic signed [INTERP_BITS-SAMPLE_LOW+WEIGHT_LOW:0] high_high;

    assign low_low   = sample[g][SAMPLE_LOW-1:0] * sample_weight[g][WEIGHT_LOW-1:0];
    assign low_high  = sample_copy[g][SAMPLE_LOW-1:0] * sample_weight[g][WEIGHT_BITS-1:WEIGHT_LOW];
    assign high_low  = $signed(sample[g][INTERP_BITS-1:SAMPLE_LOW])
                     * $signed({1'b0, sample_weight_copy[g][WEIGHT_LOW-1:0]});
    assign high_high = $signed(sample_copy[g][INTERP_BITS-1:SAMPLE_LOW])
                     * $signed({1'b0, sample_weight_copy[g][WEIGHT_BITS-1:WEIGHT_LOW]});
    assign product[g] = $signed(PRODUCT_BITS'(low_low))
                      + $signed(PRODUCT_BITS'(low_high) << WEIGHT_LOW)
                      + (PRODUCT_BITS'(high_low) <<< SAMPLE_LOW)
                      + (PRODUCT_BITS'(high_high) <<< (SAMPLE_LOW + WEIGHT_LOW));

    always_ff @(posedge clk) begin
      product_data[g] <= product[g];
    end
  end

  always_ff @(posedge clk) begin
    product_slot <= sample_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid      <= '0;
      product_slot_valid <= 1'b0;
    end else begin
      product_valid      <= sample_valid;
      product_slot_valid <= sample_slot_valid;
    end
  end

  // LANE ALIGNMENT CHECK
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int g = 1; g < NUM_BANKS; g++) begin
        assert ((x_slot_valid[g] == x_slot_valid[0]) && (!x_slot_valid[0] || (x_slot[g] == x_slot[0])))
          else $error("lane %0d out of step with lane 0", g);
      end
    end
  end

endmodule
