// Shifts a flush and a random pattern through every scan chain and compares at scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 32;

  // CLOCKS
  // Both clocks run at the shift rate and in phase, as the tester drives them.
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #5 clk = !clk;
  always #5 apb_clk = !apb_clk;

  // PORTS
  logic        rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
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
  logic        scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  siamang_rbf u_dut (.*);

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit parity [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int file;
    int value;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if ($fscanf(file, "%d %d", length[i], value) != 2) begin
        $fatal(1, "%s holds fewer than %0d chains", path, CHAINS);
      end
      parity[i] = value[0];
      longest = (length[i] > longest) ? length[i] : longest;
    end
    $fclose(file);
  endtask

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from every capture.
  int faults = 0;
  logic [31:0] history [$];

  task automatic shift(input logic [31:0] value);
    @(negedge clk);
    history.push_front(value);
    scan_in = value;
  endtask

  function automatic logic expected(int chain);
    return history[length[chain]][chain] ^ parity[chain];
  endfunction

  initial begin
    int measured [CHAINS];
    read_chains();

    // FLUSH OF ZEROS THEN ONES
    // The cycle in which the ones arrive gives each chain's length.
    repeat (longest + 8) shift('0);
    @(negedge clk);
    for (int i = 0; i < CHAINS; i++) begin
      measured[i] = -1;
      if (scan_out[i] !== parity[i]) begin
        faults++;
        $error("chain %0d holds %b after a flush of zeros, expected %b", i, scan_out[i], parity[i]);
      end
    end
    for (int k = 0; k <= longest + 8; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (measured[i] < 0 && scan_out[i] === !parity[i]) begin
          measured[i] = k;
        end
      end
      scan_in = '1;
      @(negedge clk);
    end
    for (int i = 0; i < CHAINS; i++) begin
      if (measured[i] != length[i]) begin
        faults++;
        $error("chain %0d is %0d flops long in simulation, %0d in the netlist", i, measured[i], length[i]);
      end
    end

    // RANDOM PATTERN
    history.delete();
    for (int k = 0; k < 2 * longest + 16; k++) begin
      if (k > longest) begin
        for (int i = 0; i < CHAINS; i++) begin
          if (scan_out[i] !== expected(i)) begin
            faults++;
            if (faults < 40) begin
              $error("chain %0d gives %b at shift %0d, expected %b", i, scan_out[i], k, expected(i));
            end
          end
        end
      end
      shift($urandom());
    end

    $display("scan shift: %0d chains of %0d to %0d flops, %0d faults", CHAINS, length.min()[0], longest, faults);

    // CORE RESET AFTER THE TEST
    // Every flop holds scan data now, so both resets are asserted before
    // functional use, as the specification asks after every scan test.
    @(negedge clk);
    scan_en = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    apb_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    $display("scan shift: both resets asserted and released after the test");

    if (faults > 0) begin
      $error("scan shift failed");
    end
    if (faults == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
