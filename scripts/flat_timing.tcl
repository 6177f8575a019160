set script_dir [file dirname [file normalize [info script]]]
source $script_dir/read_level.tcl
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
file mkdir $out

# The port budgets count from the mean clock arrival of the top's own
# registers, as in the top's sign-off. The slices' clock roots are held while
# the constraints are read, so that the reference register is chosen from the
# top's registers alone and not pulled towards the slices' earlier clock.
set slice_roots {}
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_nets $slice/clk_core] -filter "direction == input"] {
    if {[string match $slice/* [get_full_name $pin]]} {
      lappend slice_roots [get_cells -of_objects $pin]
    }
  }
}
if {[llength $slice_roots]} {
  set_disable_timing $slice_roots
}

# constraints of the top in this mode, on the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {[llength $slice_roots]} {
  unset_disable_timing $slice_roots
}

# The top's constraints derate only the SRAM types that the top uses. The
# slices' connection-state SRAMs also have a typical view only, so they get
# the same 10% here as in the slice's own constraints.
set typical_only [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

set rows [open $out/rows.tsv.new w]
proc row {check value verdict detail} {
  set shown [expr {$value eq "" ? "-" : [format %.1f $value]}]
  puts $::rows [join [list $check $::mode $::corner $shown $verdict $detail] \t]
}

# The worst path that the filters let through makes one row, failing on a
# negative slack. Its report goes to the named file.
proc worst_path {check side report args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    row $check "" pass "no path"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set detail "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  if {$check in {setup hold}} {
    append detail ", TNS [format %.1f [total_negative_slack -$side]] ps"
  }
  row $check $slack [expr {$slack >= 0 ? "pass" : "FAIL"}] $detail
  report_checks {*}$args -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::out/$report
}

# every endpoint
file delete $out/paths.rpt $out/crossing.rpt
worst_path setup max paths.rpt
worst_path hold min paths.rpt

# paths that end in a slice, against the slice's own sign-off
set slice_ends {}
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $slices} {
    lappend slice_ends $pin
  }
}
if {[llength $slice_ends]} {
  worst_path setup_in_slice max paths.rpt -to $slice_ends
  worst_path hold_in_slice min paths.rpt -to $slice_ends
}

# paths across a slice boundary
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_full_name $pin] eq "$slice/clk_core"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}
foreach {pins direction} [list $slice_inputs into_slice $slice_outputs out_of_slice] {
  if {[llength $pins]} {
    worst_path setup_$direction max crossing.rpt -through $pins
    worst_path hold_$direction min crossing.rpt -through $pins
  }
}

# A copy of the slice whose parasitics failed to load shows here first.
# Unused inputs of the top have no wire, so only drivers with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
set detail [expr {[llength $missing] ? "no parasitics on [lrange $missing 0 4]" : "every driver with loads"}]
puts $rows [join [list unannotated $mode $corner [llength $missing] [expr {[llength $missing] ? "FAIL" : "pass"}] $detail] \t]

close $rows
file rename -force $out/rows.tsv.new $out/rows.tsv
