set "::so::activity(clk)" {3.0e+08 0.5}
