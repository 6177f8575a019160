set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(SLICE_BUILD)
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/2_floorplan.odb
source $flow_dir/common/physical.tcl
source $flow_dir/common/timing.tcl
read_sdc $::env(SLICE_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]

# placement density
# The target stands ten points over the share of the free rows (core less
# macros and halos) that the cells take, so that repair finds room.
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - double([$box getDX]) * [$box getDY]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - double([$box getDX]) * [$box getDY]}]
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {min(0.9, $cells / $free + 0.10)}]
puts [format "placement: cells fill %.1f%% of the free rows, density %.2f" [expr {100 * $cells / $free}] $density]

global_placement -timing_driven -density $density

# scan chains by location
source $flow_dir/common/scan.tcl
stitch_scan_chains $scan_chains $scan_flop_pattern $sync_first_stage_pattern
buffer_scan_enable scan_en 24

# one tie cell for each constant input
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}

# stage checks
source $flow_dir/common/checks.tcl
set faults [check_unconstrained_endpoints]
lappend faults {*}[check_macros $macro_orients]
lappend faults {*}[check_supply_pins {VDD VSS} -floorplanning]
stop_on_faults "global placement" $faults

write_db $out_dir/3_1_global.odb
write_def $out_dir/3_1_global.def
