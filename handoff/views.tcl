set design $::env(HANDOFF_DESIGN)
set out_dir $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
if {$view ni {netlist spef sdc model}} {
  error "unknown view $view"
}
set_thread_count $::env(THREADS)
file mkdir $out_dir

read_db $::env(HANDOFF_DB)

# netlists
# Fill, decap and tap cells have supply pins only. They are left out of the
# logical netlist and kept in the one with supply pins, which matches the
# layout cell for cell.
if {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set types [lsort -unique [lmap mterm [$master getMTerms] {$mterm getSigType}]]
      if {[llength $types] && [llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design.v
  write_verilog -include_pwr_gnd $out_dir/${design}_power.v
  if {[info exists ::env(HANDOFF_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  }
}

# parasitics
# One extraction a session, so that every corner starts from a database
# without parasitics.
if {$view eq "spef"} {
  set corner $::env(HANDOFF_CORNER)
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $out_dir/${design}_$corner.spef
}

# constraints
# The port budgets of the committed constraints count from the mean clock
# arrival at the registers, so each mode is read on the routed design with
# its slow-corner parasitics and written out with every value resolved.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set vt_tags {R L SL}
  set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39}
  source $::env(HANDOFF_FLOW)/common/liberty.tcl
  read_cell_libraries SS
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out_dir/${design}_$mode.sdc
  report_checks -path_delay min_max -format end -group_path_count 3
}

# timing model of the whole level
# One corner a session: with several loaded, every arc takes the slow
# clock-to-output, which hides hold misses at the chip. The slices inside
# are timed by their own views of the same corner, as in the top's flow.
if {$view eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set vt_tags {R L SL}
  set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39}
  source $::env(HANDOFF_FLOW)/common/liberty.tcl
  read_cell_libraries [dict get {slow SS typical TT fast FF} $corner]
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
  report_checks -path_delay min_max -format end -group_path_count 3
}
