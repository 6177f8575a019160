set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(SLICE_BUILD)
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/3_2_spares.odb
source $flow_dir/common/physical.tcl
source $flow_dir/common/timing.tcl
read_sdc $::env(SLICE_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
set report_file $out_dir/3_place.rpt
file delete $report_file
estimate_parasitics -placement
report_stage "global placement" $report_file

# electrical repair
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner
# Hold waits for the clock tree, so the fast corner here only gives an
# estimate of the hold buffers at the macro pins.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# full adders off the ports' worst paths
source $flow_dir/common/adders.tcl
split_port_adders {estimate_parasitics -placement}

# the macro halos take hold buffers from here on
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# spare reach after repair
source $flow_dir/common/spares.tcl
keep_spare_reach $block $spare_reach 1.0

check_placement -verbose

# supplies of the cells added in this stage
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage "detailed placement" $report_file
report_hold_estimate $report_file

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v
