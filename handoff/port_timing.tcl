set root [file dirname [file dirname [file normalize [info script]]]]
set out $::env(PORT_TIMING_OUT)
file mkdir $out
source $root/scripts/read_level.tcl

# arcs left out, as Liberty cells, from pin and to pin
if {[info exists ::env(PORT_TIMING_DISABLE)]} {
  foreach {cells from to} $::env(PORT_TIMING_DISABLE) {
    set_disable_timing -from $from -to $to [get_lib_cells $cells]
  }
}

# The port budgets count from the mean clock arrival at the top's own
# registers. The slices' clock roots are held while the constraints are
# read, so that the reference register is not chosen inside a slice.
set slice_roots {}
foreach slice $slices {
  foreach pin [get_pins -of_objects [get_nets $slice/clk_core] -filter "direction == input"] {
    if {[string match $slice/* [get_full_name $pin]]} {
      lappend slice_roots [get_cells -of_objects $pin]
    }
  }
}
set_disable_timing $slice_roots
set ::clock_tree_built 1
source $::env(PORT_TIMING_SDC)
set_propagated_clock [all_clocks]
unset_disable_timing $slice_roots

# the slices' connection-state SRAMs have a typical view only
set typical_only [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# clock arrival at a reference register, early and late
proc reference_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  return [list $early $late]
}

# constraints of the wrapper
# The resolved constraints name a register clock pin of the top as the
# reference of every port delay. The wrapper has no such pin, so each delay
# is moved by that pin's arrival, late for -max and early for -min.
# Exceptions and derates that name the top's cells are left out.
write_sdc -digits 4 $out/resolved.sdc
set file [open $out/resolved.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set references [open $out/references.tsv w]
set wrapper [open $out/wrapper.sdc w]
set bounds {}
set moved_outputs {}
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string match #* $line] || [string match current_design* $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
         $line -> command direction delay clock side options pin objects]} {
    if {![info exists arrival($pin)]} {
      set arrival($pin) [reference_arrival $pin $clock]
      puts $references [join [concat $clock [list $pin] $arrival($pin)] \t]
    }
    set offset [lindex $arrival($pin) [expr {$side eq "-max"}]]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set delay [format %.4f [expr {$delay + $sign * $offset}]]
    puts $wrapper "$command $delay -clock \[get_clocks {$clock}\] $side $options$objects"
    if {$direction eq "output" && $side eq "-max"} {
      dict lappend moved_outputs $offset {*}[lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $objects] {set name}]
    }
    continue
  }
  if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
    continue
  }
  # A Liberty check counts from the cell's clock pin, so a model cannot
  # hold a bound that ignores the clock latency. The asynchronous inputs
  # are bounded from the clock at the registers instead, here and in the
  # wrapper.
  if {[regexp {^set_max_delay -ignore_clock_latency -from (.*) ([-0-9.]+)$} $line -> objects bound]} {
    set names {}
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $objects] {
      lappend names $name
    }
    lappend bounds $names $bound
    set line "set_max_delay -from $objects $bound"
  }
  puts $wrapper $line
}

# Under a max_delay, OpenSTA takes an output delay as written, without its
# reference pin's arrival. The paths from the asynchronous inputs straight
# to outputs get their bound less that arrival in the wrapper, so that they
# meet the same output delays there.
foreach {names bound} $bounds {
  dict for {offset outputs} $moved_outputs {
    set targets [join [lmap name $outputs {format {[get_ports {%s}]} $name}]]
    puts $wrapper "set_max_delay -from \[get_ports {$names}\] -to \[list $targets\] [format %.4f [expr {$bound - $offset}]]"
  }
}
close $wrapper
close $references

# slack at every port, setup and hold for a rising and a falling edge
# OpenSTA reports a slack at an input that drives nothing, which the
# read-back must not take for a path, so the loads of each input are
# counted. A port's net has the port's name.
proc slacks {} {
  set found {}
  foreach port [get_ports *] {
    dict set found [get_full_name $port] [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      get_property $port $property
    }]
  }
  return $found
}
set under_bound [slacks]
foreach {names bound} $bounds {
  unset_path_exceptions -setup -from [get_ports $names]
  set_max_delay -from [get_ports $names] $bound
}
set ports [open $out/ports.tsv.new w]
dict for {name slack} [slacks] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set loads 1
  if {$direction eq "input"} {
    set net [get_nets -quiet $name]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  }
  set bounded [expr {[lsearch -exact [concat {*}[dict keys $bounds]] $name] >= 0}]
  set top_setup [expr {$bounded ? [tcl::mathfunc::min {*}[lrange [dict get $under_bound $name] 0 1]] : "-"}]
  puts $ports [join [list $name $direction {*}$slack $loads $top_setup] \t]
}
close $ports
file rename -force $out/ports.tsv.new $out/ports.tsv
