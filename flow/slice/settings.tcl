set design ack_slice
set site asap7sc7p5t

# outline
# The die is a whole number of sites wide and rows high. The rows stop
# three rows short of the north edge, where the pins are.
set target_utilization 0.54
set max_width 94.0
set min_aspect 0.95
set max_aspect 1.25
set width_step 0.054
set height_step 0.27
set top_margin 0.81

# Placed utilization, cells, taps and macros over the core. Placement adds
# scan, taps and repair to the starting 54%, and the clock tree and hold
# buffers need about eight points more.
set utilization_band {0.52 0.66}

# pins
set pin_layer M5
set supply_pin_layer M7
set pin_order {desc_ post_ cfg_ bist_ scan_ clk_core rst_n cpl_ rtx_}

# macros
set state_macro fakeregfile_64x64
set ring_macro fakeregfile_128x64
set macro_orients {R0 MY}

# Pin-side halo for hold buffers. A bank has about 80 timed inputs, state B
# 142 with its mask, at five BUFx2 (0.073 um2) an input: 29 to 52 um2 along
# 28 to 34 um of edge, 1.7 to 3.7 um of rows at half density.
set halo_width 3.24

# rows beside a macro get taps only from this length, and narrower gaps
# between macros stay empty
set min_row_beside_macro 14.0
set max_plain_channel 12.0

# routing
set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer M4

# scan
set scan_chains 4
set scan_flop_pattern {^SDFH}
set sync_first_stage_pattern {first_stage}
