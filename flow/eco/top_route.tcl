set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/5_eco_patch.odb
source $flow_dir/common/physical.tcl
source $flow_dir/top/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
set report_file $out_dir/5_route.rpt
file delete $report_file

# fill in the gaps that the new cells left
filler_placement [concat $decap_cells $filler_cells]
global_connect

# The nets whose pins changed are wired anew, the rest keep their wires.
set file [open $out_dir/eco_nets.tsv]
set nets [split [string trim [read $file]] "\n"]
close $file
set cleared 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "route: [llength $nets] nets changed, $cleared of them still had wires"

detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $out_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1

set markers 0
if {[file exists $out_dir/5_route_drc.rpt]} {
  set file [open $out_dir/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $markers router violations left"

set antenna_count [check_antennas -report_file $out_dir/5_route_antenna.rpt]
if {$antenna_count > 0} {
  error "route: $antenna_count antenna violations after detailed routing"
}

write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def

# The port budgets are picked again on the extracted wires, and the
# parasitics read again behind the output loads that the constraints set.
extract_for_timing $out_dir/5_route.spef
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $out_dir/5_route.spef
}
report_stage "detailed route" $report_file
set out [open $report_file a]
puts $out "router violations: $markers"
close $out
report_corner_slacks $report_file
