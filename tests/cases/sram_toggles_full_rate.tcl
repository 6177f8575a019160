set "::so::activity(clk_core)" {1.8e+09 0.5}
set "::so::activity(u_ring0.u_macro.rclk)" {1.8e+09 0.5}
set "::so::activity(u_ring0.u_macro.ren_in)" {4.4e+08 0.3}
set "::so::activity(u_ring0.u_macro.wclk)" {2.25e+08 0.0625}
set "::so::activity(u_ring0.u_macro.wen_in)" {2.25e+08 0.125}
