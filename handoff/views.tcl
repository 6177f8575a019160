set design $::env(HANDOFF_DESIGN)
set out_dir $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
if {$view ni {netlist sdc model}} {
  error "unknown view $view"
}
set_thread_count $::env(THREADS)
file mkdir $out_dir

read_db $::env(HANDOFF_DB)

# netlist with supply pins and the abstract
# Fill, decap and tap cells have supply pins only. They are kept in the
# netlist with supply pins, which matches the layout cell for cell.
if {$view eq "netlist"} {
  write_verilog -include_pwr_gnd $out_dir/${design}_power.v
  if {[info exists ::env(HANDOFF_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  }
  exit
}

set corner $::env(HANDOFF_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {R L SL}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39}
source $::env(HANDOFF_FLOW)/common/liberty.tcl
read_cell_libraries [dict get {slow SS typical TT fast FF} $corner]
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# The parasitics come from sign-off's extraction of the layout, so every
# net with a load must find its own. A net left out means that the file
# belongs to another layout.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] nets with a load have no parasitics in $::env(HANDOFF_SPEF), [join [lrange $missing 0 4] {, }]"
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# constraints
# The port budgets of the committed constraints count from the mean clock
# arrival at the registers, so each mode is read on the routed design with
# its slow-corner parasitics and written out with every value resolved.
if {$view eq "sdc"} {
  write_sdc $out_dir/${design}_$::env(HANDOFF_MODE).sdc
}

# timing model of the whole level
# One corner a session: with several loaded, every arc takes the slow
# clock-to-output, which hides hold misses at the parent. Blocks inside are
# timed by their own models of the same corner.
if {$view eq "model"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
}
report_checks -path_delay min_max -format end -group_path_count 3
