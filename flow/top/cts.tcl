set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/3_place.odb
source $flow_dir/common/physical.tcl
source $flow_dir/top/timing.tcl
read_sdc $::env(TOP_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/clock.tcl
set report_file $out_dir/4_cts.rpt
file delete $report_file

# clock trees of clk_core and hclk
# The platform estimates clock wires at 51 ohm/um, close to M2. The trees
# run on M4 and above, so they are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_estimate_layer
set detached [detach_sram_gates $sram_masters]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size
attach_sram_gates $detached $sram_gate_master

# Port budgets count from the register whose clock arrives nearest the
# mean, which the constraints pick only once the trees stand and their wires
# are estimated. Picked on bare pins, it came 35 ps after sign-off's at the
# slow corner, and 87 port paths missed hold there.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency >> $report_file
report_slice_balance $report_file $slice_names
report_corner_slacks $report_file

# repair, setup at the slow corner and hold at the fast one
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
stop_on_faults "clock tree" [check_sram_clock_gates $sram_masters]

# supplies of the cells added in this stage
global_connect
foreach net_name $supply_nets {
  check_power_grid -net $net_name
}

estimate_parasitics -placement
report_stage "clock tree and hold repair" $report_file
report_corner_slacks $report_file
report_clock_skew -include_internal_latency >> $report_file

write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
