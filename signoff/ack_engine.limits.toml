kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func", "sleep"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func", "sleep"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.port]]
name = "rx_desc_*"
modes = ["func", "sleep"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "wqe_post_*"
modes = ["func", "sleep"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rtx_req_*"
modes = ["func", "sleep"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "cqe_*"
modes = ["func", "sleep"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ahb_*"
modes = ["func", "sleep"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "hresetn"
modes = ["func", "sleep"]
input_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_desc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rtx_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 81000
