// Bank reads and output beats of one line, logged cycle by cycle for the latency check.
`timescale 1ns/1ps
module latency_tb;

  localparam int FRAMES = 34;
  localparam int BEATS = 6;                  // per channel, enough for every read of the run
  localparam logic [4:0] OFFSET = 5'd3;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  int   cycle = 0;

  real period_ns;

  // A speed grade gives its own period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  always #5 apb_clk = !apb_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  // EVENT LOG
  bit logging = 1'b0;

  always @(posedge clk) begin
    if (logging) begin
      if (line_start) begin
        $display("START %0d", cycle);
      end
      if ($isunknown(psum_out_valid) || (psum_out_valid && $isunknown(psum_out_beam))) begin
        $display("UNKNOWN %0d psum_out", cycle);
      end else if (psum_out_valid) begin
        $display("OUT %0d %0d", cycle, psum_out_beam);
      end
    end
  end

  // APB
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) begin
      $error("write to 0x%03x refused", address);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Steering masks two kinds of beam: beam 1 has no read in its last slot (channel 3
  // of every bank), and beam 3 has no read at all, so its sum leaves from the slot position.
  function automatic logic [11:0] steer(int beam, int channel);
    if ((beam == 3) || ((beam == 1) && (channel % 4 == 3))) begin
      return 12'hff8;                        // -1 sample, outside the delay window
    end
    return (beam == 2) ? 12'd8 : 12'd0;
  endfunction

  task automatic configure();
    apb_write(12'h000, {19'd0, OFFSET, 7'd0, 1'b1});    // head slice
    apb_write(12'h00c, 32'd0);
    apb_write(12'h010, 32'd0);
    apb_write(12'h014, 32'h0000_4000);                  // 64 elements each side
    apb_write(12'h018, 32'd0);
    for (int c = 0; c < 32; c++) begin
      apb_write(12'h100 + 12'(4 * c), 32'd0);
    end
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 32; c++) begin
        apb_write(12'h200 + 12'(4 * (32 * b + c)), {20'd0, steer(b, c)});
      end
      apb_write(12'h400 + 12'(4 * b), 32'h0000_1000);   // element 16
    end
    apb_write(12'h008, 32'd1);
  endtask

  // STREAM
  task automatic send_beats();
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int channel = 0; channel < 32; channel++) begin
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdest = 5'(channel);
        s_axis_tdata = '0;
        s_axis_tdata[60] = (beat == 0);
        for (int j = 0; j < 5; j++) begin
          s_axis_tdata[12 * j +: 12] = 12'(64 * channel + 4 * beat + j);
        end
        do begin
          @(posedge clk);
        end while (s_axis_tready !== 1'b1);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge apb_clk);
    #1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    configure();
    repeat (10) @(posedge clk);
    @(negedge clk);
    logging = 1'b1;
    $display("OFFSET %0d", OFFSET);
    line_start = 1'b1;
    @(negedge clk);
    line_start = 1'b0;
    repeat (20) @(negedge clk);
    send_beats();
    repeat (FRAMES * 25) @(posedge clk);
    $display("END %0d", cycle);
    $finish;
  end

endmodule

// Reports every access of a bank at its pins, one line per clock edge.
module latency_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk) begin
    if (latency_tb.logging) begin
      if ($isunknown(ce_in) || (ce_in && $isunknown(we_in))) begin
        $display("UNKNOWN %0d %m", latency_tb.cycle);
      end else if (ce_in && !we_in) begin
        $display("READ %0d %m", latency_tb.cycle);
      end else if (ce_in) begin
        $display("WRITE %0d %m", latency_tb.cycle);
      end
    end
  end

endmodule

bind fakeram_256x64 latency_probe u_latency_probe (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
