set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(SLICE_BUILD)
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/4_cts.odb
source $flow_dir/common/physical.tcl
source $flow_dir/common/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
set report_file $out_dir/5_1_global_route.rpt
file delete $report_file

# The router writes a congestion report only where gcell edges stay over
# their adjusted capacity, which keeps a fifth of each layer below M6 back for the
# detailed router. Any edge over by more than a track, or more than one edge,
# stops the stage here, before the detailed router is spent on it. A single
# edge over by one track takes one track of that reserve and goes on; the
# detailed route and sign-off's routing check judge it.
proc stop_on_overflow {report} {
  if {![file exists $report]} {
    return
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set edges [regexp -all -line {^violation type} $text]
  set over [regexp -all -inline -line {congestion:([0-9]+)} $text]
  set worst 0
  foreach {match tracks} $over {
    set worst [expr {max($worst, $tracks)}]
  }
  if {$edges != [llength $over] / 2} {
    error "global route: unread lines in $report"
  }
  if {$edges > 1 || $worst > 1} {
    error "global route: $edges gcell edges over capacity, up to $worst tracks, see $report"
  }
  if {$edges == 1} {
    puts "global route: one gcell edge over its adjusted capacity by one track, see $report"
  }
}

# global route
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
set_global_routing_layer_adjustment $max_signal_layer $top_routing_adjustment
file delete $out_dir/5_1_congestion.rpt $out_dir/5_1_congestion_repaired.rpt
global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
stop_on_overflow $out_dir/5_1_congestion.rpt

# antennas
set antenna_count [check_antennas -report_file $out_dir/5_1_antenna.rpt]
if {$antenna_count > 0} {
  repair_antennas
  check_antennas -report_file $out_dir/5_1_antenna_repaired.rpt
}

# repair on global routes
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
stop_on_overflow $out_dir/5_1_congestion_repaired.rpt
check_placement -verbose

# supplies of the cells added in this stage
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -global_routing
report_stage "global route" $report_file
report_corner_slacks $report_file

write_db $out_dir/5_1_global_route.odb
write_def $out_dir/5_1_global_route.def
