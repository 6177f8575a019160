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
