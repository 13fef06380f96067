set "::so::activity(apb_clk)" {1.99965e+08 0.499961}
set "::so::activity(apb_penable)" {1.30926e+07 0.327531}
set "::so::activity(apb_pready)" {1.30926e+07 0.0654629}
set "::so::activity(u_regs.word\[0\]\$_DFF_P_.QN)" {2.5e+06
