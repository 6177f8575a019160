set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/2_pdn.odb
source $flow_dir/common/physical.tcl

# settings of the layout tool, kept in the database for the later stages
if {[info exists ::env(TOP_PNR_SETUP)]} {
  eval $::env(TOP_PNR_SETUP)
}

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
source $flow_dir/common/scan.tcl
source $flow_dir/top/scan.tcl
source $flow_dir/top/ports.tcl
set report_file $out_dir/3_1_global.rpt
file delete $report_file

# scan flops in place of the plain ones
# The swap makes each flop anew, so the RX stage joins its fence again.
replace_scan_flops scan_en
set rx_fence [$block findGroup rx_input]
foreach inst [$block getInsts] {
  if {[string match $rx_stage_pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
    $rx_fence addInst $inst
  }
}
puts "placement: [llength [$rx_fence getInsts]] instances in the RX fence"

# placement density
# The top's cells fill only a small share of the rows beside the macros, so
# the target keeps the spine compact rather than spread over the strip.
set density 0.55
global_placement -timing_driven -density $density

# chains by location
# scan_en already has a buffer tree here: the flow constraints time it at
# speed, and timing-driven placement keeps the buffers it needs.
stitch_top_chains $scan_domains $scan_flop_pattern $sync_first_stage_pattern

# one tie cell for each constant input
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}

# a buffer at each port that meets logic
buffer_bare_ports $port_buffer $clock_ports
global_connect
report_stage "global placement" $report_file

write_db $out_dir/3_1_global.odb
write_def $out_dir/3_1_global.def
