include = "signoff/ack_slice_eco.limits.toml"
design = "designs/ack_slice_eco.json"

[files]
synth = "build/ack_slice_eco/synth/synth.v"
def = "build/slice_eco/6_final.def"
gds = "build/slice_eco/6_final.gds"

# the routed release 1.1 layout that the ECO starts from
[frozen]
start = "build/slice/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = ["_14210_", "_14212_", "_15709_", "_15710_", "_15711_", "_15712_", "_17576_"]
reason = "gates of the post buffer's old count and entry enable, left without loads once the fan-in cones of the changed endpoints were copied from the resynthesized netlist, and swept"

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
