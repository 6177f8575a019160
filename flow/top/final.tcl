set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/5_route.odb
source $flow_dir/common/physical.tcl
source $flow_dir/top/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
set report_file $out_dir/6_final.rpt
file delete $report_file

# fill
# The rows were filled ahead of the router, so this finds a gap only where
# a later repair left one.
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net_name $supply_nets {
  check_power_grid -net $net_name
}

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# The port budgets are picked again on the extracted wires, and the
# parasitics read again behind the output loads that the constraints set.
extract_for_timing $out_dir/6_final.spef
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $out_dir/6_final.spef
}
report_stage "final" $report_file
report_corner_slacks $report_file
report_clock_skew -include_internal_latency >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
