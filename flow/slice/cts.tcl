set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(SLICE_BUILD)
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/3_place.odb
source $flow_dir/common/physical.tcl
source $flow_dir/common/timing.tcl
read_sdc $::env(SLICE_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/checks.tcl
set report_file $out_dir/4_cts.rpt
file delete $report_file

# clock tree
# The platform estimates clock wires at 51 ohm/um, close to M2. The tree
# runs on M4 and above, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_estimate_layer
set detached [detach_sram_gates $macro_masters]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size
attach_sram_gates $detached $sram_gate_master
report_clock_latency >> $report_file

# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
source $flow_dir/common/adders.tcl
split_port_adders {estimate_parasitics -placement}

# spare reach after repair
source $flow_dir/common/spares.tcl
keep_spare_reach $block $spare_reach 1.0

check_placement -verbose
stop_on_faults "clock tree" [check_sram_clock_gates $macro_masters]

# supplies of the cells added in this stage
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage "clock tree and hold repair" $report_file
report_corner_slacks $report_file
report_clock_skew >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
