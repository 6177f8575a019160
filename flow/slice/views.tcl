set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(SLICE_BUILD)
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/6_final.odb
source $flow_dir/common/physical.tcl
set view $::env(SLICE_VIEW)

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
} else {
  # One corner a session: with several loaded, every view takes the slow
  # clock-to-output, which hides hold at the parent.
  source $flow_dir/common/liberty.tcl
  read_cell_libraries [dict get {slow SS typical TT fast FF} $view]
  set ::clock_tree_built 1
  read_sdc $::env(SLICE_VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out_dir/6_final.spef

  write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
  report_checks -path_delay min_max -format end -group_path_count 3
}
