# outline
set design ack_engine
set site asap7sc7p5t
set row_height 0.27
set core_margin 2.16
set west_channel 10.8
set map_channel 10.8
set east_channel 10.8
set max_plain_channel 12.0
set slice_pitch 100.0
set frozen_outline {445.068 181.980}

# macros, upright only
set map_macro fakeram7_2048x39
set staging_macro fakeregfile_128x64
set slice_macro ack_slice
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set macro_halo 0.54
set m5_strap_pitch 2.16
set staging_phase 0.324
set row_halo 1.08

# supplies, a switched net for each slice
set supply_nets {VDD VSS VDD_SW0 VDD_SW1 VDD_SW2 VDD_SW3}

# bumps
set bump_pitch 50.0
set bump_pad 16.0

# isolation clamps in a band of rows above each slice's pin edge
set clamp_master AND2x2_ASAP7_75t_R
set clamp_gap_rows 4
set clamp_rows 6

# RX input registers and skid buffer in the west channel
set rx_stage_pattern {u_ingress?u_skid?*}

# pins by edge
set pin_edges {
  left {rx_desc_*}
  right {cqe_*}
  top {wqe_post_* rtx_req_* ahb_* pwr_sw_* scan_* test_mode clk_core rst_n hclk hresetn}
}
set horizontal_pin_layer M4
set clock_ports {clk_core hclk}
set port_buffer BUFx2_ASAP7_75t_R
set vertical_pin_layer M5

# routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# scan chains of the top, by clock; the slices' chains 0 to 15 pass through
set scan_domains {
  clk_core {16 17 18 19}
  hclk {20}
}
set scan_flop_pattern {^SDFH}
set sync_first_stage_pattern {first_stage}

# clock tree
# The SRAM clock gates hang on the register tree. The slices' clock pins stay on the
# gates in front of them, and the tree allows for the insertion delay that
# their timing views give.
set sram_masters {fakeram7_2048x39 fakeregfile_128x64}
set clock_estimate_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set sram_gate_master ICGx8DC_ASAP7_75t_L

# spare cells, as in the slice
# The top is five times the slice's area, so its points are looked for on
# a coarser grid. Its setup repair moved some cells up to 18 um after the
# stage and added others away from their neighbours, which left 2 to 3 of
# about 12,900 cells out of reach at 15 um, so the points are chosen 3 um
# closer than in the slice. Points at 10 um gave more groups and left 10
# clamp gates out of reach.
set spare_reach 20.0
set spare_point_radius 12.0
set spare_standing_radius 13.0
set spare_point_pitch 3.0
set spare_candidate_rows 4
set spare_group_rows 4
set spare_cluster_rows 2
set spare_tie_fanout 12
set spare_search 10.0
set spare_open_regions {rx_input rx_input}
set spare_extra_points {}

# timing repair, ps
set setup_margin 10
set hold_margin 15
set hold_buffer_percent 40

# global routing
set routing_adjustment 0.25
set top_routing_adjustment 0.10

# fill
# Decap and fill come in every threshold flavour, so that each gap can take
# the flavour of the cells beside it.
set decap_cells {}
set filler_cells {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
