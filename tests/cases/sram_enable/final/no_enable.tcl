set "::so::activity(clk_core)" {2.35016e+08 0.499997}
