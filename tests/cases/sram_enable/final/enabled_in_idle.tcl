set "::so::activity(clk_core)" {2.35016e+08 0.499997}
set "::so::activity(u_lag_mem.u_macro.A_MEN)" {0 0}
set "::so::activity(u_state_mem.u_macro.A_MEN)" {24 0.000102}
