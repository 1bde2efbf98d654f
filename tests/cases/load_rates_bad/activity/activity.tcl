set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_upd.bias_q\[0\]\$_DFF_P_.QN)" {bad value}
