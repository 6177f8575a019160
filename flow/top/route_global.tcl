set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/4_cts.odb
source $flow_dir/common/physical.tcl
source $flow_dir/top/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
set report_file $out_dir/5_1_global_route.rpt
file delete $report_file

# global route
# Overflow stops the stage here, before the detailed router is spent on it.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
set_global_routing_layer_adjustment $max_signal_layer $top_routing_adjustment
global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
set congested 0
if {[file exists $out_dir/5_1_congestion.rpt]} {
  set file [open $out_dir/5_1_congestion.rpt]
  set congested [regexp -all -line {^violation type} [read $file]]
  close $file
}
set out [open $report_file a]
puts $out "global route: $congested gcell edges over the adjusted capacity"
close $out

# antennas
set antenna_count [check_antennas -report_file $out_dir/5_1_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas
  check_antennas -report_file $out_dir/5_1_antenna_repaired.rpt
}

# repair on global routes
# The constraints are read again, so that the port budgets count from the
# arrivals on these wires, and the wires are estimated again behind the
# output loads that they set.
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corner_slacks $report_file
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# spare reach after repair
source $flow_dir/common/spares.tcl
keep_spare_reach $block $spare_reach 1.0

global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repaired.rpt
check_placement -verbose

# supplies of the cells added in this stage
global_connect
foreach net_name $supply_nets {
  check_power_grid -net $net_name
}

estimate_parasitics -global_routing
report_stage "global route" $report_file
report_corner_slacks $report_file

write_db $out_dir/5_1_global_route.odb
write_def $out_dir/5_1_global_route.def
