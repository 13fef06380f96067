module siamang_rbf (clk, rst_n, line_start, psum_in_valid, psum_out_valid);
 input clk;
 input rst_n;
 input line_start;
 input psum_in_valid;
 output psum_out_valid;
endmodule
