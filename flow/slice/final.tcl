set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(SLICE_BUILD)
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/5_route.odb
source $flow_dir/common/physical.tcl
source $flow_dir/common/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
set report_file $out_dir/6_final.rpt
file delete $report_file

# every row is filled and every cell stands on its site
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

extract_for_timing $out_dir/6_final.spef
report_stage "final" $report_file
report_corner_slacks $report_file
report_clock_skew >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
