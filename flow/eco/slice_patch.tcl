set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(SLICE_BUILD)
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(ECO_BASE_DB)
source $flow_dir/common/physical.tcl
source $flow_dir/common/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
source $flow_dir/common/reports.tcl
source $flow_dir/eco/patch.tcl
set report_file $out_dir/5_eco_patch.rpt
file delete $report_file

set start [eco_instance_names]
set before [eco_net_pins]
# Start cells other than fill stay locked through the whole stage, since
# repair and legalization both moved start cells otherwise.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

# patch
lassign [eco_apply $::env(ECO_PATCH)] added removed
eco_place_new $added
set cleared [eco_clear_fill $added 3.0 1.08]
eco_legalize $start
global_route -end_incremental

# repair of the new logic
# Start cells keep their size and place, and start nets that took no new
# pin keep theirs, so that repair sizes the new cells and buffers only the
# nets that the patch touched. Without these bounds, on global routes that
# read the untouched paths up to 30 ps worse than extracted, it buffered and
# sized paths that the ECO left alone. The new paths aim at 60 ps, 10 over
# the release's setup target at sign-off.
set touched [dict create]
foreach name [eco_changed_nets $before] {
  dict set touched $name 1
}
set kept_cells [get_cells -quiet [dict keys $start]]
set kept_nets [get_nets -quiet [lmap name [dict keys $before] {
  expr {[$block findNet $name] eq "NULL" || [dict exists $touched $name] ? [continue] : $name}
}]]
puts "eco: [llength $kept_cells] cells and [llength $kept_nets] nets kept from repair, [dict size $touched] nets touched"
set_dont_touch $kept_cells
set_dont_touch $kept_nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 60
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $kept_cells
unset_dont_touch $kept_nets
set fresh [lmap inst [$block getInsts] {expr {[dict exists $start [$inst getName]] ? [continue] : $inst}}]
lappend cleared {*}[eco_clear_fill $fresh 3.0 1.08]
eco_legalize $start
global_route -end_incremental

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# supplies of the new cells
global_connect
check_placement -verbose

# what changed, for the record and for the router
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend new_cells [list [eco_plain_name [$inst getName]] [[$inst getMaster] getName]]
  }
}
eco_write_list $out_dir/eco_added.tsv $new_cells
eco_write_list $out_dir/eco_removed.tsv $removed
eco_write_list $out_dir/eco_cleared.tsv [lmap name $cleared {list $name}]
eco_write_list $out_dir/eco_nets.tsv [lmap name [eco_changed_nets $before] {list $name}]

estimate_parasitics -global_routing
report_stage "patch" $report_file
report_corner_slacks $report_file

write_db $out_dir/5_eco_patch.odb
