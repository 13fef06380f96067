module siamang_rbf (apb_clk,
    apb_penable,
    apb_pready,
    apb_psel,
    apb_pslverr,
    apb_pwrite,
    apb_rst_n,
    clk,
    line_start,
    psum_in_valid,
    psum_out_valid,
    rst_n,
    s_axis_tready,
    s_axis_tvalid,
    scan_en,
    apb_paddr,
    apb_prdata,
    apb_pwdata,
    psum_in_beam,
    psum_in_data,
    psum_out_beam,
    psum_out_data,
    s_axis_tdata,
    s_axis_tdest,
    scan_in,
    scan_out);
 input apb_clk;
 input apb_penable;
 input apb_pready;
 input apb_psel;
 output apb_pslverr;
 input apb_pwrite;
 input apb_rst_n;
 input clk;
 input line_start;
 input psum_in_valid;
 output psum_out_valid;
 input rst_n;
 output s_axis_tready;
 input s_axis_tvalid;
 input scan_en;
 input [10:0] apb_paddr;
 output [31:0] apb_prdata;
 input [31:0] apb_pwdata;
 input [2:0] psum_in_beam;
 input [31:0] psum_in_data;
 output [2:0] psum_out_beam;
 output [31:0] psum_out_data;
 input [63:0] s_axis_tdata;
 input [4:0] s_axis_tdest;
 input [31:0] scan_in;
 output [31:0] scan_out;
 assign scan_out = 32'b0;
endmodule
