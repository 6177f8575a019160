include = "signoff/ack_engine.limits.toml"
design = "designs/ack_engine.json"

[files]
synth = "build/ack_engine/synth/synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "ack_slice"
lef = "build/slice/ack_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "build/slice/ack_slice_slow.lib", typical = "build/slice/ack_slice_typical.lib", fast = "build/slice/ack_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ack_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ack_engine_shift.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/ack_engine_sleep.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan"

# the project's own budgets for ports the specification leaves open
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "pwr_sw_req"
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# power and drop: the workload run's window after the ring fill; each supply
# is fed at the bumps of the committed bump map (three points on the M9
# straps under each pad), written by make top-bump-sources
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VSS = [
    ["M9", 16.199, 7.665],
    ["M9", 16.199, 12.665],
    ["M9", 16.199, 17.665],
    ["M9", 9.949, 7.665],
    ["M9", 9.949, 12.665],
    ["M9", 9.949, 17.665],
    ["M9", 116.199, 7.665],
    ["M9", 116.199, 12.665],
    ["M9", 116.199, 17.665],
    ["M9", 109.949, 7.665],
    ["M9", 109.949, 12.665],
    ["M9", 109.949, 17.665],
    ["M9", 216.199, 7.665],
    ["M9", 216.199, 12.665],
    ["M9", 216.199, 17.665],
    ["M9", 209.949, 7.665],
    ["M9", 209.949, 12.665],
    ["M9", 209.949, 17.665],
    ["M9", 316.199, 7.665],
    ["M9", 316.199, 12.665],
    ["M9", 316.199, 17.665],
    ["M9", 309.949, 7.665],
    ["M9", 309.949, 12.665],
    ["M9", 309.949, 17.665],
    ["M9", 416.199, 7.665],
    ["M9", 416.199, 12.665],
    ["M9", 416.199, 17.665],
    ["M9", 409.949, 7.665],
    ["M9", 409.949, 12.665],
    ["M9", 409.949, 17.665],
    ["M9", 66.199, 57.665],
    ["M9", 66.199, 62.665],
    ["M9", 66.199, 67.665],
    ["M9", 59.949, 57.665],
    ["M9", 59.949, 62.665],
    ["M9", 59.949, 67.665],
    ["M9", 166.199, 57.665],
    ["M9", 166.199, 62.665],
    ["M9", 166.199, 67.665],
    ["M9", 159.949, 57.665],
    ["M9", 159.949, 62.665],
    ["M9", 159.949, 67.665],
    ["M9", 266.199, 57.665],
    ["M9", 266.199, 62.665],
    ["M9", 266.199, 67.665],
    ["M9", 259.949, 57.665],
    ["M9", 259.949, 62.665],
    ["M9", 259.949, 67.665],
    ["M9", 366.199, 57.665],
    ["M9", 366.199, 62.665],
    ["M9", 366.199, 67.665],
    ["M9", 359.949, 57.665],
    ["M9", 359.949, 62.665],
    ["M9", 359.949, 67.665],
    ["M9", 16.199, 107.665],
    ["M9", 16.199, 112.665],
    ["M9", 16.199, 117.665],
    ["M9", 9.949, 107.665],
    ["M9", 9.949, 112.665],
    ["M9", 9.949, 117.665],
    ["M9", 116.199, 107.665],
    ["M9", 116.199, 112.665],
    ["M9", 116.199, 117.665],
    ["M9", 109.949, 107.665],
    ["M9", 109.949, 112.665],
    ["M9", 109.949, 117.665],
    ["M9", 216.199, 107.665],
    ["M9", 216.199, 112.665],
    ["M9", 216.199, 117.665],
    ["M9", 209.949, 107.665],
    ["M9", 209.949, 112.665],
    ["M9", 209.949, 117.665],
    ["M9", 316.199, 107.665],
    ["M9", 316.199, 112.665],
    ["M9", 316.199, 117.665],
    ["M9", 309.949, 107.665],
    ["M9", 309.949, 112.665],
    ["M9", 309.949, 117.665],
    ["M9", 416.199, 107.665],
    ["M9", 416.199, 112.665],
    ["M9", 416.199, 117.665],
    ["M9", 409.949, 107.665],
    ["M9", 409.949, 112.665],
    ["M9", 409.949, 117.665],
    ["M9", 66.199, 157.665],
    ["M9", 66.199, 162.665],
    ["M9", 66.199, 167.665],
    ["M9", 59.949, 157.665],
    ["M9", 59.949, 162.665],
    ["M9", 59.949, 167.665],
    ["M9", 166.199, 157.665],
    ["M9", 166.199, 162.665],
    ["M9", 166.199, 167.665],
    ["M9", 159.949, 157.665],
    ["M9", 159.949, 162.665],
    ["M9", 159.949, 167.665],
    ["M9", 266.199, 157.665],
    ["M9", 266.199, 162.665],
    ["M9", 266.199, 167.665],
    ["M9", 259.949, 157.665],
    ["M9", 259.949, 162.665],
    ["M9", 259.949, 167.665],
    ["M9", 366.199, 157.665],
    ["M9", 366.199, 162.665],
    ["M9", 366.199, 167.665],
    ["M9", 359.949, 157.665],
    ["M9", 359.949, 162.665],
    ["M9", 359.949, 167.665],
]
sources.VDD_SW0 = [
    ["M9", 69.324, 7.665],
    ["M9", 69.324, 12.665],
    ["M9", 69.324, 17.665],
    ["M9", 63.074, 7.665],
    ["M9", 63.074, 12.665],
    ["M9", 63.074, 17.665],
    ["M9", 56.824, 7.665],
    ["M9", 56.824, 12.665],
    ["M9", 56.824, 17.665],
    ["M9", 119.324, 57.665],
    ["M9", 119.324, 62.665],
    ["M9", 119.324, 67.665],
    ["M9", 113.074, 57.665],
    ["M9", 113.074, 62.665],
    ["M9", 113.074, 67.665],
    ["M9", 106.824, 57.665],
    ["M9", 106.824, 62.665],
    ["M9", 106.824, 67.665],
]
sources.VDD_SW1 = [
    ["M9", 169.324, 7.665],
    ["M9", 169.324, 12.665],
    ["M9", 169.324, 17.665],
    ["M9", 163.074, 7.665],
    ["M9", 163.074, 12.665],
    ["M9", 163.074, 17.665],
    ["M9", 156.824, 7.665],
    ["M9", 156.824, 12.665],
    ["M9", 156.824, 17.665],
    ["M9", 219.324, 57.665],
    ["M9", 219.324, 62.665],
    ["M9", 219.324, 67.665],
    ["M9", 213.074, 57.665],
    ["M9", 213.074, 62.665],
    ["M9", 213.074, 67.665],
    ["M9", 206.824, 57.665],
    ["M9", 206.824, 62.665],
    ["M9", 206.824, 67.665],
]
sources.VDD_SW2 = [
    ["M9", 269.324, 7.665],
    ["M9", 269.324, 12.665],
    ["M9", 269.324, 17.665],
    ["M9", 263.074, 7.665],
    ["M9", 263.074, 12.665],
    ["M9", 263.074, 17.665],
    ["M9", 256.824, 7.665],
    ["M9", 256.824, 12.665],
    ["M9", 256.824, 17.665],
    ["M9", 319.324, 57.665],
    ["M9", 319.324, 62.665],
    ["M9", 319.324, 67.665],
    ["M9", 313.074, 57.665],
    ["M9", 313.074, 62.665],
    ["M9", 313.074, 67.665],
    ["M9", 306.824, 57.665],
    ["M9", 306.824, 62.665],
    ["M9", 306.824, 67.665],
]
sources.VDD_SW3 = [
    ["M9", 369.324, 7.665],
    ["M9", 369.324, 12.665],
    ["M9", 369.324, 17.665],
    ["M9", 363.074, 7.665],
    ["M9", 363.074, 12.665],
    ["M9", 363.074, 17.665],
    ["M9", 356.824, 7.665],
    ["M9", 356.824, 12.665],
    ["M9", 356.824, 17.665],
    ["M9", 419.324, 57.665],
    ["M9", 419.324, 62.665],
    ["M9", 419.324, 67.665],
    ["M9", 413.074, 57.665],
    ["M9", 413.074, 62.665],
    ["M9", 413.074, 67.665],
    ["M9", 406.824, 57.665],
    ["M9", 406.824, 62.665],
    ["M9", 406.824, 67.665],
]
sources.VDD = [
    ["M9", 19.324, 57.665],
    ["M9", 19.324, 62.665],
    ["M9", 19.324, 67.665],
    ["M9", 13.074, 57.665],
    ["M9", 13.074, 62.665],
    ["M9", 13.074, 67.665],
    ["M9", 6.824, 57.665],
    ["M9", 6.824, 62.665],
    ["M9", 6.824, 67.665],
    ["M9", 69.324, 107.665],
    ["M9", 69.324, 112.665],
    ["M9", 69.324, 117.665],
    ["M9", 63.074, 107.665],
    ["M9", 63.074, 112.665],
    ["M9", 63.074, 117.665],
    ["M9", 56.824, 107.665],
    ["M9", 56.824, 112.665],
    ["M9", 56.824, 117.665],
    ["M9", 169.324, 107.665],
    ["M9", 169.324, 112.665],
    ["M9", 169.324, 117.665],
    ["M9", 163.074, 107.665],
    ["M9", 163.074, 112.665],
    ["M9", 163.074, 117.665],
    ["M9", 156.824, 107.665],
    ["M9", 156.824, 112.665],
    ["M9", 156.824, 117.665],
    ["M9", 269.324, 107.665],
    ["M9", 269.324, 112.665],
    ["M9", 269.324, 117.665],
    ["M9", 263.074, 107.665],
    ["M9", 263.074, 112.665],
    ["M9", 263.074, 117.665],
    ["M9", 256.824, 107.665],
    ["M9", 256.824, 112.665],
    ["M9", 256.824, 117.665],
    ["M9", 369.324, 107.665],
    ["M9", 369.324, 112.665],
    ["M9", 369.324, 117.665],
    ["M9", 363.074, 107.665],
    ["M9", 363.074, 112.665],
    ["M9", 363.074, 117.665],
    ["M9", 356.824, 107.665],
    ["M9", 356.824, 112.665],
    ["M9", 356.824, 117.665],
    ["M9", 19.324, 157.665],
    ["M9", 19.324, 162.665],
    ["M9", 19.324, 167.665],
    ["M9", 13.074, 157.665],
    ["M9", 13.074, 162.665],
    ["M9", 13.074, 167.665],
    ["M9", 6.824, 157.665],
    ["M9", 6.824, 162.665],
    ["M9", 6.824, 167.665],
    ["M9", 119.324, 157.665],
    ["M9", 119.324, 162.665],
    ["M9", 119.324, 167.665],
    ["M9", 113.074, 157.665],
    ["M9", 113.074, 162.665],
    ["M9", 113.074, 167.665],
    ["M9", 106.824, 157.665],
    ["M9", 106.824, 162.665],
    ["M9", 106.824, 167.665],
    ["M9", 219.324, 157.665],
    ["M9", 219.324, 162.665],
    ["M9", 219.324, 167.665],
    ["M9", 213.074, 157.665],
    ["M9", 213.074, 162.665],
    ["M9", 213.074, 167.665],
    ["M9", 206.824, 157.665],
    ["M9", 206.824, 162.665],
    ["M9", 206.824, 167.665],
    ["M9", 319.324, 157.665],
    ["M9", 319.324, 162.665],
    ["M9", 319.324, 167.665],
    ["M9", 313.074, 157.665],
    ["M9", 313.074, 162.665],
    ["M9", 313.074, 167.665],
    ["M9", 306.824, 157.665],
    ["M9", 306.824, 162.665],
    ["M9", 306.824, 167.665],
    ["M9", 419.324, 157.665],
    ["M9", 419.324, 162.665],
    ["M9", 419.324, 167.665],
    ["M9", 413.074, 157.665],
    ["M9", 413.074, 162.665],
    ["M9", 413.074, 167.665],
    ["M9", 406.824, 157.665],
    ["M9", 406.824, 162.665],
    ["M9", 406.824, 167.665],
]
