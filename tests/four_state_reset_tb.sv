// Four-state check that no control output is unknown after both resets.
`timescale 1ns/1ps
module four_state_reset_tb;

  localparam int RESET_CYCLES = 20;               // apb_clk cycles
  localparam int SETTLE_CYCLES = 4;
  localparam int WATCH_CYCLES = 60;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  real period_ns;

  // A speed grade gives its own period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  always #5 apb_clk = !apb_clk;

  // PORTS
  logic        rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic [4:0]  s_axis_tdest = '0;
  logic        psum_in_valid = 1'b0;
  logic [31:0] psum_in_data = '0;
  logic [2:0]  psum_in_beam = '0;
  logic        psum_out_valid;
  logic [31:0] psum_out_data;
  logic [2:0]  psum_out_beam;
  logic        line_start = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  siamang_rbf u_dut (.*);

  // CORE CONTROL OUTPUTS
  bit watching = 1'b0;
  int unknown = 0;

  always @(posedge clk) begin
    if (watching && $isunknown({s_axis_tready, psum_out_valid})) begin
      unknown++;
      $error("unknown control output at %0t: s_axis_tready %b psum_out_valid %b", $time, s_axis_tready,
             psum_out_valid);
    end
  end

  // REGISTER CONTROL OUTPUTS
  always @(posedge apb_clk) begin
    if (watching && $isunknown({apb_pready, apb_pslverr})) begin
      unknown++;
      $error("unknown control output at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
    end
  end

  // SEQUENCE
  // No APB access is started, because the handshake toggles have no reset and
  // an access from the power-up state stays unknown in four states.
  initial begin
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge apb_clk);
    #1;
    if ($test$plusargs("unknown_line_start")) begin
      line_start = 1'bx;
    end
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge apb_clk);
    if (unknown == 0) begin
      $display("four-state: s_axis_tready %b, psum_out_valid %b, apb_pready %b, apb_pslverr %b, none unknown",
               s_axis_tready, psum_out_valid, apb_pready, apb_pslverr);
    end
    $display("four-state: %0d unknown samples in %0d apb_clk cycles after both resets", unknown, WATCH_CYCLES);
    if (unknown == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
