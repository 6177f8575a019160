set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(ECO_BASE_DB)
source $flow_dir/common/physical.tcl
source $flow_dir/top/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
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

# full adders on the worst paths of the input ports
# The layout tool's model writer leaves out the full adder's arc from CON to
# SN, so a port whose worst setup path takes that arc reads optimistic in
# the top's timing model. Each such adder is split into plain gates, and the
# ports are timed again until no worst path takes the arc.
for {set round 1} {1} {incr round} {
  estimate_parasitics -global_routing
  set adders {}
  foreach port [all_inputs -no_clocks] {
    foreach edge {-rise_from -fall_from} {
      foreach path [find_timing_paths $edge $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set previous ""
        foreach point [get_property $path points] {
          set pin [get_full_name [get_property $point pin]]
          if {[regexp {^(.*)/SN$} $pin -> cell] && $previous eq "$cell/CON"} {
            dict lappend adders $cell "[get_full_name $port] [string range $edge 1 4]"
          }
          set previous $pin
        }
      }
    }
  }
  if {![dict size $adders]} {
    break
  }
  if {$round > 4} {
    error "eco: worst port paths still run from CON to SN at [join [dict keys $adders] {, }]"
  }
  global_route -start_incremental
  set split {}
  dict for {cell ports} $adders {
    set inst [eco_find_inst $cell]
    puts "eco: round $round, $cell from CON to SN on the worst path of [join [lsort -unique $ports] {, }]"
    lappend removed [list [eco_plain_name [$inst getName]] [[$inst getMaster] getName]]
    lappend split {*}[eco_split_adder $inst]
  }
  lappend cleared {*}[eco_clear_fill $split 3.0 1.08]
  eco_legalize $start
  global_route -end_incremental
}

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

# The ECO slice asks for its discard inputs up to 220 ps earlier than the
# base did, which the top's own paths to those pins did not allow for. The
# cells and nets in front of every slice input under the margin are freed
# for a second repair.
set late_pins {}
foreach pin [get_pins -quiet [lmap name $slice_names {expr {"$name/*"}}]] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 60.0} {
      lappend late_pins $pin
    }
  }
}
set freed_cells [get_fanin -to $late_pins -flat -only_cells -trace_arcs timing]
set freed {}
foreach cell $freed_cells {
  set name [get_full_name $cell]
  if {![dict exists $start $name] || [string match u_slice* $name] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend freed $name
  }
}
set freed_cells [get_cells -quiet $freed]
set freed_nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $freed_cells -filter "direction == output"]]
puts "eco: [llength $late_pins] slice inputs under the margin, [llength $freed_cells] cells and [llength $freed_nets] nets in front of them freed"
unset_dont_touch $freed_cells
unset_dont_touch $freed_nets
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
