include = "signoff/ack_slice.limits.toml"
design = "designs/ack_slice.json"

[files]
synth = "build/ack_slice/synth/synth.v"
def = "build/slice/6_final.def"
gds = "build/slice/6_final.gds"

# release 1.3's routed slice, built from its commit by make release-1-3
[frozen]
start = "build/release_1_3/build/slice/6_final.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "the slice is laid out again from the patched sources, so its cells, clock tree, spares and wires are new, while its die, pins and ports stay those of release 1.3, around which the top is built"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# the top's map, for the engine bench that tests the slice where it stands
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ack_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ack_slice_shift.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/ack_slice_sleep.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan"

# the slice's own budgets: the top keeps 40% of the period for wire and clamp
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# power and drop: the engine workload's window after the ring fill
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
