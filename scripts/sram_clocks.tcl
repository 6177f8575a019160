set script_dir [file dirname [file normalize [info script]]]
source $script_dir/read_level.tcl
set out $::env(TIMING_OUT)
file mkdir $out

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
set typical_only [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

set rows [open $out/rows.tsv.new w]
proc row {item value verdict detail} {
  set shown [expr {$value eq "" ? "-" : [format %.1f $value]}]
  puts $::rows [join [list $::level $::corner $item $shown $verdict $detail] \t]
}

# rising arrival at a clock pin, midway between early and late, in ps
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# SRAMs of this level, the slices' own left to their views
set srams {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39}} {
    lappend srams $cell
  }
}
if {![llength $srams]} {
  row srams "" FAIL "no SRAM found"
}

# register clock arrival, for the balance of the macro pins
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDF* [get_property $cell ref_name]]} {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
}
set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0}]
row register_mean_arrival $mean pass "[llength $arrivals] register clock pins"

# Each SRAM clock pin: slew, arrival against the registers' mean and the
# cell that drives it. A pin must be driven by a gate of its own wrapper.
# The clocks check holds clock-pin slew to 60 ps at the typical corner.
foreach sram $srams {
  set name [get_full_name $sram]
  set wrapper [string range $name 0 [string last . $name]]
  set pair {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {![regexp {^(r|w)?clk$} $port -> side]} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set arrival [clock_arrival $pin]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
    set driver_name [expr {$driver eq "" ? "none" : [get_full_name $driver_cell]}]
    set driver_ref [expr {$driver eq "" ? "none" : [get_property $driver_cell ref_name]}]
    set allowed [dict get {r {split.u_read_gate shared.u_gate} w {split.u_write_gate shared.u_gate} {} {u_gate}} $side]
    set own 0
    foreach gate $allowed {
      if {$driver_name eq "${wrapper}$gate.u_icg" && [string match ICG* $driver_ref]} {
        set own 1
      }
    }
    set slew_verdict [expr {$::corner ne "TT" || ($slew ne "" && $slew <= 60.0) ? "pass" : "FAIL"}]
    if {!$own} {
      set slew_verdict FAIL
    }
    row "$name/$port slew" $slew $slew_verdict "driven by $driver_name ($driver_ref)"
    if {$arrival eq ""} {
      row "$name/$port arrival" "" FAIL "no clock arrival"
      continue
    }
    row "$name/$port arrival" [expr {$arrival - $mean}] pass "[format %.1f $arrival] ps, against the registers' mean"
    lappend pair $arrival
  }

  # The two ports of one macro must stay together, so that a read and a
  # write at the same edge keep the macro's old-word order.
  if {[llength $pair] == 2} {
    set skew [expr {abs([lindex $pair 0] - [lindex $pair 1])}]
    row "$name rclk-wclk skew" $skew [expr {$skew <= 10.0 ? "pass" : "FAIL"}] "at most 10 ps"
  }
}

# worst paths launched and captured by the SRAMs, and the gates' enables
proc worst {item side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    row $item "" pass "no path"
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  row $item $slack [expr {$slack >= 0 ? "pass" : "FAIL"}] \
    "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  report_checks {*}$args -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap} -digits 1 >> $::out/paths.rpt
}

file delete $out/paths.rpt
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx8DC*"] -filter "lib_pin_name == ENA"]
foreach {check side} {setup max hold min} {
  worst "SRAM-launched $check" $side -from $srams
  worst "SRAM-captured $check" $side -to $srams
  if {[llength $gate_enables]} {
    worst "SRAM gate enable $check" $side -to $gate_enables
  }
}

close $rows
file rename -force $out/rows.tsv.new $out/rows.tsv
