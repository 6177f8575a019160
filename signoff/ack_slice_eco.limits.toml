kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func", "sleep"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[power]
macro_mw.fakeregfile_64x64 = 1.8
macro_mw.fakeregfile_128x64 = 2.5

[[goal]]
figure = "die_area_um2"
max = 6251
