run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
slice_grt_quarter,2026-12-20,ack_slice,global_route,0.0179,0,0.0200,86,,2522.4,a quarter of the tracks held back on M2 to M6 (slice_global_route.rst)
slice_rails,2026-12-20,ack_slice,route,0.0154,0,0.0200,1,1920,2528.7,rails of rows that touch the macros (slice_supply_rails.rst)
slice_clock_leaf,2026-12-20,ack_slice,final,0.0199,0,0.0182,0,0,,SRAM clocks on register leaves: 33 slew misses up to 406 ps (slice_macro_clocks.rst)
slice_clock_buffer,2026-12-20,ack_slice,final,0.0376,0,0.0156,0,0,2456.2,one clock buffer for each SRAM; sign-off timing checks pass (slice_macro_clocks.rst)
slice_pin_access,2026-12-20,ack_slice,route,,,,0,306,2454.9,new netlist; east banks at 71.172 um off the M5 tracks (slice_macro_pins.rst)
slice_macro_grid,2026-12-20,ack_slice,final,0.0314,0,0.0188,0,0,2447.3,macros on 432 nm steps (slice_macro_pins.rst)
slice_signoff_1,2026-12-20,ack_slice,signoff,0.0363,0,0.0181,0,0,2409.7,FAIL: buffer and net of one name stop the netlist reader (slice_signoff.rst)
slice_signoff_2,2026-12-20,ack_slice,signoff,0.0350,0,0.0179,0,0,2409.7,FAIL: layout and timing pass; bench has no fakeram7_2048x39 model; no record row (slice_signoff.rst)
top_power_nets,2026-12-20,ack_engine,pdn,,,,,,,switched rail as four nets VDD_SW0 to VDD_SW3; grid check passes on all six supply nets (top_power_nets.rst)
top_ir_standin,2026-12-20,ack_engine,ir,,,,,,,88 um stand-in at 45 mW a slice: VSS 12.28 mV (1.75%); VDD_SWk 11.25 mV (1.61%) (top_power_nets.rst)
top_cts_first_views,2026-12-20,ack_engine,cts,0.0017,0,0.0150,,,3761.1,slice views from its clock tree stage: top registers at 477 ps; slices 44 to 51 ps early (top_clock_tree.rst)
top_cts_routed_views,2026-12-20,ack_engine,cts,0.0214,0,0.0150,,,3450.0,views of the routed slice: top registers at 374 ps; slices 8 to 22 ps early (top_clock_tree.rst)
top_noise_cures,2026-12-20,ack_engine,global_route,,,,,,,crosstalk cures on: 10052 buffers in the repair on global routes; off: 1 (top_route.rst)
top_staging_pins,2026-12-20,ack_engine,route,,,,1,952,,slice at 79.5 um; staging SRAMs 0.540 um past the M5 strap period (top_route.rst)
top_final_1,2026-12-20,ack_engine,final,0.0766,0,0.0014,1,0,3579.4,staging SRAMs 0.324 um past the strap period (top_route.rst)
top_signoff_1,2026-12-20,ack_engine,signoff,0.0728,0,-0.0344,1,0,3579.4,FAIL: port hold against a reference picked on bare pins; 42 ports without a buffer (top_signoff_timing.rst)
top_signoff_2,2026-12-20,ack_engine,signoff,0.0964,0,0.0106,1,0,3573.9,PARTIAL: the eight timing; grid and drop checks pass; slices drew no power (top_signoff_timing.rst)
slice_ir_first_grid,2026-12-20,ack_slice,signoff,,,,0,0,,IR 1.33% VDD at the state macros against 0.7% (scratch configuration with the QPN map model; slice_ir.rst)
slice_ir_dense_pins,2026-12-20,ack_slice,route,,,,0,625,,M5 every 1.35 um over the ring banks blocks their pins (slice_ir.rst)
slice_ir_state_grid,2026-12-20,ack_slice,final,0.0346,0,0.0177,0,0,2438.3,state macro grid and M7 every 2.7 um: IR 0.58% passes (slice_ir.rst)
slice_signoff_3,2026-12-20,ack_slice,signoff,0.0482,0,0.0166,0,18,2400.7,FAIL: M7 width and V6 spacing from the new M7 straps; coverage and mutants of the bench; no record row (slice_ir.rst)
slice_layout_checks,2026-12-20,ack_slice,final,0.0316,0,0.0185,0,0,2443.8,M7 straps off the tracks (flow figures); sign-off drc (two draws) grid routing lvs power ir pass; IR 0.584% (slice_ir.rst)
slice_pin_access_2,2026-12-20,ack_slice,route,,,,0,674,2339.7,third netlist and 88 um outline; east banks at 79.488 um (slice_macro_pins.rst)
slice_r0_outer_track,2026-12-20,ack_slice,final,0.0392,0,0.0181,0,0,2310.6,R0 banks 108 nm past the 432 nm grid; 15684 cells (slice_macro_pins.rst)
slice_signoff_4,2026-12-20,ack_slice,signoff,0.0422,0,0.0182,0,0,2406.1,FAIL: layout checks pass; rtl fails because the RTL changed after synthesis (slice_signoff.rst)
slice_signoff_5,2026-12-20,ack_slice,signoff,0.0491,0,0.0179,0,0,2275.9,FAIL 25 passed: layout timing power IR pass (IR 0.54%); coverage mutants and record fail (slice_signoff.rst)
slice_timing_final,2026-12-20,ack_slice,signoff,0.0491,0,0.0179,,,,timing checks on the final layout: all pass (slice_signoff.rst)
top_signoff_3,2026-12-20,ack_engine,signoff,0.0596,0,0.0080,,0,3619.5,FAIL: VSS 1.70% at the upper staging SRAM with the slices at 46.1 mW (top_signoff_timing.rst)
top_final_88,2026-12-20,ack_engine,final,0.0892,0,0.0135,17,0,3571.5,slice views at 88.02 x 71.01 um; bump map written again; staging SRAM straps at 1.08 um pairs (top_route.rst)
top_signoff_5,2026-12-20,ack_engine,signoff,0.0904,0,0.0125,17,0,3571.5,PARTIAL: all eight checks pass; VSS 1.677% at the north-east corner; slices at 45.9 mW (top_signoff_timing.rst)
ack_slice_full,2026-12-20,ack_slice,signoff,0.0491,0,0.0179,0,0,2275.9,FAIL 24 passed: coverage and mutants open with the workload run alone; IR 0.54% (signoff_final.rst)
ack_slice_function,2026-12-20,ack_slice,signoff,,,,,,,coverage passes with all twelve runs; mutants 24 of 30 against 26 (signoff_final.rst)
ack_engine_full,2026-12-20,ack_engine,signoff,0.0747,0,0.0118,0,0,3370.6,FAIL 17 passed: timing DRC LVS routing grid pass; bench checks met an uncommitted bench edit (signoff_final.rst)
ack_engine_rest,2026-12-20,ack_engine,signoff,,,,,,,bench coverage mutants gatesim power pass; IR VSS 1.82% VDD_SWk 1.77% against 1.7% (signoff_final.rst)
slice_outline_derived,2026-12-20,ack_slice,signoff,0.0543,0,0.0141,0,0,2253.6,new RTL: die 88.02 x 70.47 um derived from the netlist (slice_relayout.rst)
slice_margin_10,2026-12-20,ack_slice,final,0.0203,0,0.0181,0,0,2305.3,frozen outline; setup repair to 10 ps (slice_relayout.rst)
ack_slice_head,2026-12-20,ack_slice,signoff,0.0858,0,0.0178,0,0,2315.2,FAIL record only: setup repair to 40 ps (slice_relayout.rst)
top_timing_new_rtl,2026-12-20,ack_engine,signoff,0.0939,0,0.0116,,,,timing and logic checks pass on the new RTL's layout (top_exceptions.rst)
top_ir_before,2026-12-20,ack_engine,signoff,,,,,,,IR VSS 1.820% VDD_SWk 1.903% to 1.914% VDD 1.472% (top_ir_pads.rst)
top_ir_pads,2026-12-20,ack_engine,signoff,,,,,,,pads drawn on M9: VSS 1.679% VDD_SWk 1.51% (top_ir_pads.rst)
top_ir_final,2026-12-20,ack_engine,signoff,,,,,0,,pads and staging M7: VSS 1.545% VDD_SWk 1.51% VDD 1.094%; DRC LVS grid routing pass (top_ir_pads.rst)
ack_slice_record,2026-12-20,ack_slice,signoff,0.0858,0,0.0178,0,0,2315.2,FAIL gatesim only: faults did not arm in the flattened slice (slice_relayout.rst)
ack_engine_record,2026-12-20,ack_engine,signoff,0.1018,0,0.0065,0,,3491.0,FAIL crossings only: the crossing entry named the old command registers; DRC and levels not run; IR VSS 1.549% VDD_SWk 1.47% (top_ir_pads.rst)
make_signoff_1,2026-12-20,both,signoff,0.0912,0,0.0081,0,0,3474.7,FAIL top record only: make signoff synthesized the top with the slice's timing view (17936 cells); slice PASS (signoff_closing.rst)
ack_slice_release_check,2026-12-20,ack_slice,signoff,0.0858,0,0.0178,0,0,2315.2,SIGNOFF PASS with --release (signoff_closing.rst)
make_signoff_2,2026-12-20,both,signoff,0.0858,0,0.0065,0,0,3491.0,SIGNOFF PASS at both levels with --release from a clean checkout of 2bff547; every project check passes (signoff_closing.rst)
release11_slice_first,2026-12-20,ack_slice,signoff,0.0655,0,0.0184,,0,2323.9,FAIL record only: SRAM clocks gated; 27.6 mW; IR 0.290% (sram_clock_gating.rst)
release11_top_first,2026-12-20,ack_engine,signoff,0.0886,0,0.0102,,0,3436.2,FAIL levels and record only: 134.4 mW; IR 0.900% VSS; channels 11.964 um (sram_clock_gating.rst)
release11_closing,2026-12-20,both,signoff,0.0655,0,0.0102,,0,3436.2,SIGNOFF PASS at both levels with --release from a clean checkout of 8fbcf39; all 32 steps pass (signoff_release_1_1.rst)
eco12_slice_first,2026-12-21,ack_slice_eco,signoff,0.0655,0,0.0183,,0,2328.9,SIGNOFF PASS without --release after --record: ECO 59 cells added 7 removed 0 moved (eco_release_1_2.rst)
eco12_top_first,2026-12-21,ack_engine_eco,signoff,0.0869,0,0.0110,,0,3487.5,FAIL frozen only: except listed the full adder before it was split (eco_release_1_2.rst)
release12_closing,2026-12-21,both,signoff,0.0655,0,0.0103,,0,3486.4,SIGNOFF PASS at ack_slice_eco and ack_engine_eco with --release from a clean checkout of 347d3e4; all 41 steps pass (signoff_release_1_2.rst)
rel13_slice_spares,2026-12-21,ack_slice,signoff,0.0709,0,0.0182,,0,2368.4,19 spare groups and 6 clusters; SIGNOFF PASS on the first build and frozen against release 1.2 (release_1_3.rst)
rel13_top_pins,2026-12-21,ack_engine,signoff,0.0962,0,0.0030,,0,3702.0,pins from release 1.2's table; 65 groups at 15 um; fails record only (release_1_3.rst)
rel13_top_hold25,2026-12-21,ack_engine,signoff,0.0851,0,0.0104,,0,3927.1,hold margin 25 ps; reach check fails on 3 cells moved or added by repair (release_1_3.rst)
rel13_top_extra_points,2026-12-21,ack_engine,signoff,0.0487,0,0.0180,,,,three extra group points and setup margin 60 ps; slack only; rx_desc_data with a fifth hold buffer (release_1_3.rst)
rel13_top_hold_guard,2026-12-21,ack_engine,signoff,0.0406,0,0.0130,,,,hold repair held to the setup margin; slack only; reach fails on 2 remapped cells (release_1_3.rst)
rel13_top_radius12,2026-12-21,ack_engine,signoff,0.0347,0,0.0141,,,,points at 12 um (89 groups) and hold margin 25 ps; slack only (release_1_3.rst)
rel13_top_hold20,2026-12-21,ack_engine,signoff,0.0581,0,0.0053,,0,3862.7,points at 12 um and hold margin 20 ps; fails record only (release_1_3.rst)
rel13_closing,2026-12-21,both,signoff,0.0595,0,0.0131,,0,3743.6,SIGNOFF PASS at ack_slice and ack_engine with --release from a clean checkout of f5cf064; all 49 steps pass (release_1_3.rst)
rel14_slice_grt_m6,2026-12-21,ack_slice,global_route,,,,1,,,patched slice; one M6 edge over ring bank 2 by one track; more router rounds and routability-driven placement left it (release_1_4.rst)
rel14_slice_m6_free,2026-12-21,ack_slice,route,0.0580,0,0.0186,1,0,,M6 keeps no reserve; one edge left after repair goes on to detailed routing; flow report (release_1_4.rst)
rel14_top_first,2026-12-21,ack_engine,signoff,,,,,,,hresetn setup false path on both checks; exception coverage fails; reach fails on 6 cells; layout only judged in part (release_1_4.rst)
rel14_spares_legal,2026-12-21,both,route,0.0674,0,0.0137,0,0,,cells legalized before the spare stage; reach fails on 2 top cells; flow report of the top (release_1_4.rst)
rel14_top_radius10,2026-12-21,ack_engine,route,0.0806,0,0.0021,0,,,points at 10 um (111 groups); reach fails on 10 clamp gates; dropped (release_1_4.rst)
rel14_keep_reach,2026-12-21,both,signoff,0.0659,0,0.0113,0,0,3785.4,cells moved back into reach after repair; slice SIGNOFF PASS; top passes but levels and record in the work tree (release_1_4.rst)
