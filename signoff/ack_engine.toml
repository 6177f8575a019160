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

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
to = ["u_sequencer.u_good_sync.first_stage"]
reason = "the regulator's power good is asynchronous to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.acknowledge", "u_register_block.request", "u_core_reset.second_stage"]
reason = "request and acknowledge of the register block's four-phase handshake, and the core reset status shown in hclk"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_command.u_bus_sync.first_stage"]
reason = "the bus reset seen in clk_core, where a half-received command is dropped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "core reset: asserted asynchronously, released through two flip-flops in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_register_block.u_core_sync.first_stage"]
reason = "the core reset status shown in hclk"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.map_flip", "u_register_block.map_wdata", "u_register_block.map_index", "u_register_block.init_psn", "u_register_block.request_wdata", "u_register_block.data_index", "u_register_block.data_write"]
reason = "command words held stable in hclk until the acknowledge returns, taken in clk_core only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_command.response_rdata", "u_command.response_error", "u_command.response_map_read", "u_command.response_map_status"]
reason = "response words held stable in clk_core until the request falls, taken in hclk only when the synchronized acknowledge arrives"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the core reset asserts through the reset synchronizer at once and releases in step with clk_core; every flip-flop behind it takes the reset synchronously, so one that samples the assertion edge holds an undefined value for one cycle and the reset value from the next, well inside the reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "the AHB reset is released synchronously to hclk, as the AHB protocol requires, and the register block takes it as a synchronous reset"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]",
  "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
  "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]",
  "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hsize", "ahb_htrans[0]", "rx_desc_data[57]",
  "rx_desc_data[58]", "rx_desc_data[59]", "rx_desc_data[60]", "rx_desc_data[61]",
  "rx_desc_data[62]", "rx_desc_data[63]", "rx_desc_data[64]", "rx_desc_data[65]",
  "rx_desc_data[66]", "rx_desc_data[67]", "rx_desc_data[68]", "rx_desc_data[69]",
  "rx_desc_data[70]", "rx_desc_data[71]", "rx_desc_data[72]", "rx_desc_data[73]",
  "rx_desc_data[74]", "rx_desc_data[75]", "rx_desc_data[76]", "rx_desc_data[77]",
  "rx_desc_data[78]", "rx_desc_data[79]", "rx_desc_data[80]", "rx_desc_data[81]",
  "rx_desc_data[82]", "rx_desc_data[83]", "rx_desc_data[84]", "rx_desc_data[85]",
  "rx_desc_data[86]", "rx_desc_data[87]", "rx_desc_data[88]", "rx_desc_data[89]",
  "rx_desc_data[90]", "rx_desc_data[91]", "rx_desc_data[92]", "rx_desc_data[93]",
  "rx_desc_data[94]", "rx_desc_data[95]", "rx_desc_data[96]", "rx_desc_data[97]",
  "rx_desc_data[98]", "rx_desc_data[99]", "rx_desc_data[100]", "rx_desc_data[101]",
  "rx_desc_data[102]", "rx_desc_data[103]", "rx_desc_data[104]", "rx_desc_data[105]",
  "rx_desc_data[106]", "rx_desc_data[107]", "rx_desc_data[108]", "rx_desc_data[109]",
  "rx_desc_data[110]", "rx_desc_data[111]", "rx_desc_data[112]", "rx_desc_data[113]",
  "rx_desc_data[114]", "rx_desc_data[115]", "rx_desc_data[116]", "rx_desc_data[117]",
  "rx_desc_data[118]", "rx_desc_data[119]", "rx_desc_data[120]", "rx_desc_data[121]",
  "rx_desc_data[122]", "rx_desc_data[123]", "rx_desc_data[124]", "rx_desc_data[125]",
  "rx_desc_data[126]", "rx_desc_data[127]", "wqe_post_data[72]", "wqe_post_data[73]",
  "wqe_post_data[74]", "wqe_post_data[75]", "wqe_post_data[76]", "wqe_post_data[77]",
  "wqe_post_data[78]", "wqe_post_data[79]", "wqe_post_data[80]", "wqe_post_data[81]",
  "wqe_post_data[82]", "wqe_post_data[83]", "wqe_post_data[84]", "wqe_post_data[85]",
  "wqe_post_data[86]", "wqe_post_data[87]", "wqe_post_data[88]", "wqe_post_data[89]",
  "wqe_post_data[90]", "wqe_post_data[91]", "wqe_post_data[92]", "wqe_post_data[93]",
  "wqe_post_data[94]", "wqe_post_data[95]"
]
reason = "reserved fields of the descriptor and post, address bits outside the register block's 4 KB window and below the word, hsize and htrans[0], which the interface specification leaves undecoded"
