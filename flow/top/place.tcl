set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/3_2_spares.odb
source $flow_dir/common/physical.tcl
source $flow_dir/common/timing.tcl
foreach corner {slow fast} {
  set view $::env(SLICE_LIB_[string toupper $corner])
  if {$view ne ""} {
    read_liberty -corner $corner $view
  }
}
read_sdc $::env(TOP_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
set report_file $out_dir/3_place.rpt
file delete $report_file

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# full adders off the ports' worst paths
source $flow_dir/common/adders.tcl
split_port_adders {estimate_parasitics -placement}

# spare reach after repair
source $flow_dir/common/spares.tcl
keep_spare_reach $block $spare_reach 1.0

check_placement -verbose

# supplies of the cells added in this stage
global_connect

estimate_parasitics -placement
report_stage "detailed placement" $report_file
report_hold_estimate $report_file

write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v
