// Bad input of the equivalence check's spare-flop reading (make check-equivalence-spares-cases), written for it.
// spare_flop_a has D on the tie-low cell and its QN reaches only a scan input, so it is read as a tie cell.
// spare_flop_b has D on the tie-high cell, and spare_flop_c has its QN on a spare gate's input: both stay flops.
module spare_case (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input data_in;
  output data_out;
  wire low;
  wire high;
  wire chain_a;
  wire chain_b;
  wire chain_c;
  wire open_y;
  TIELOx1_ASAP7_75t_R spare_tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R spare_tie_high (.H(high));
  SDFHx1_ASAP7_75t_R spare_flop_a (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in), .QN(chain_a));
  SDFHx1_ASAP7_75t_R spare_flop_b (.CLK(clk), .D(high), .SE(scan_en), .SI(chain_a), .QN(chain_b));
  SDFHx1_ASAP7_75t_R spare_flop_c (.CLK(clk), .D(low), .SE(scan_en), .SI(chain_b), .QN(chain_c));
  AND2x2_ASAP7_75t_R spare_and (.A(chain_c), .B(low), .Y(open_y));
  SDFHx1_ASAP7_75t_R data_flop (.CLK(clk), .D(data_in), .SE(scan_en), .SI(chain_c), .QN(data_out));
  INVx1_ASAP7_75t_R scan_out_buffer (.A(data_out), .Y(scan_out));
endmodule
