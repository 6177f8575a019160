set design ack_slice
set site asap7sc7p5t

# outline
# The die is a whole number of sites wide and rows high. The rows stop
# three rows short of the north edge, where the pins are.
set target_utilization 0.54
# The slices stand on a 100 um pitch with channels of at most 12 um, so a
# slice is 88 to 94 um wide. It keeps near-square, height over width from
# 0.8 to 1.25.
set min_width 88.0
set max_width 94.0
set min_aspect 0.80
set max_aspect 1.25
set width_step 0.054
set height_step 0.27
set top_margin 0.81
set frozen_outline {88.020 71.010}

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

# rows stop this far from the macro sides and ends
set row_halo_x 0.108
set row_halo_y 0.54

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

# spare cells
# Every logic cell must lie within 20 um of each cell of a group. A group
# spreads about 3.5 um from its centre, and the legalizer moves logic cells
# by up to a micron or two, so points are chosen at 15 um and a placed
# group counts as reaching 16.5 um from its centre.
set spare_reach 20.0
set spare_point_radius 15.0
set spare_standing_radius 16.5
set spare_point_pitch 2.0
set spare_candidate_rows 2
set spare_group_rows 4
set spare_cluster_rows 2
set spare_tie_fanout 12
set spare_search 8.0
set spare_closed_regions {}
set spare_open_regions {}
set spare_extra_points {}

# clock tree
set clock_estimate_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
# The SRAM clock gates take the tree buffers' LVT flavour. Its 8x gate
# drives the two pins of the shared state gate (50 fF) with about 50 ps of
# slew at the typical corner, where the kit's RVT gate gives over 60.
set sram_gate_master ICGx8DC_ASAP7_75t_L

# Timing repair aims past zero. Hold keeps 20 ps in hand, because the
# slice times 4 to 6 ps worse in flat timing at the top than alone.
set setup_margin 40
set hold_margin 20

# Every SRAM input needs 50 ps of hold at every corner. Hold repair stopped
# at its default cap of 20% of the cells (3,103 buffers) on the first tree,
# so the cap is raised. The final layout takes about 2,300.
set hold_buffer_percent 30

# global routing
# Each layer keeps a share of its tracks back from the global router, so
# that the detailed router finds room at the pins. M6 keeps less, because
# its straps already take a tenth of it and no cell pin lies there. With a
# quarter on every layer 86 edges overflowed, most on M6. A quarter below
# M6 then left two edges over at the mouth between two ring banks. M6 is
# the only way across the west banks for their read data, and a tenth kept
# back there left one edge above bank 2 over by a track that was free, so M6
# keeps nothing back.
set routing_adjustment 0.20
set top_routing_adjustment 0.0

# fill
# A gap takes fill of the threshold flavour of its neighbours, so every
# flavour is offered.
set decap_cells {}
set filler_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
