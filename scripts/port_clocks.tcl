set script_dir [file dirname [file normalize [info script]]]
source $script_dir/read_level.tcl
set out $::env(TIMING_OUT)
file mkdir $out

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Latency of a rising-edge register, midway between its early and late
# arrival, as sign-off takes it.
proc latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc instance_of {pin} {
  get_full_name [get_cells -of_objects $pin]
}

# Which part of the engine a register belongs to.
proc scope_of {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return own
}

# standard-cell registers, so neither SRAMs nor the slice's view
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    dict set registers [get_full_name $cell] [get_full_name $pin]
  }
}

# Registers that a budgeted input reaches first or that drive a budgeted
# output. Asynchronous inputs are left out, because their bound ignores the
# clock latency and their fanout runs on through the synchronizers.
proc budgeted {side pin} {
  set paths [find_timing_paths $side $pin -path_delay max -group_path_count 1]
  set clock [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]
  expr {[llength $paths] && [get_property [lindex $paths 0] $clock] ni {"" NULL}}
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $clock_ports && [budgeted -from $port]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports -filter "direction == output"] {
  if {[budgeted -to $port]} {
    lappend outputs $port
  }
}

# the slices' own pins, seen from the top
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_full_name $pin] eq "$slice/clk_core"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [instance_of $pin]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set name [instance_of $pin]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}

set rows [open $out/rows.tsv.new w]
set written 0
set listing [open $out/registers.tsv w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set bar [expr {max(0.05 * $period, 30.0)}]

  # latency of every register on this clock
  set latencies {}
  dict for {name pin} $registers {
    set time [latency $pin $clock_name]
    if {$time ne ""} {
      dict set latencies $name $time
    }
  }
  if {![dict size $latencies]} {
    puts $rows [join [list $level $corner $clock_name 0 - - - FAIL "no register is clocked"] \t]
    continue
  }

  # The level's own registers set the mean. In the flat netlist those are the
  # top's, as for its port budgets.
  set reference {}
  dict for {name time} $latencies {
    if {[scope_of $name] eq "own"} {
      lappend reference $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]

  set scopes [concat own $slices]
  foreach scope $scopes {
    set count 0
    set worst 0.0
    set worst_name ""
    set earliest ""
    set latest ""
    dict for {name time} $latencies {
      if {![dict exists $port_registers $name] || [scope_of $name] ne $scope} {
        continue
      }
      incr count
      puts $listing [join [list $corner $clock_name $name [format %.1f $time] [format %.1f [expr {$time - $mean}]]] \t]
      if {abs($time - $mean) >= abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_name $name
      }
      set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
      set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
    if {$count == 0} {
      continue
    }
    set verdict [expr {abs($worst) <= $bar ? "pass" : "FAIL"}]
    set label [expr {$level ne "flat" ? $level : $scope eq "own" ? "flat top" : "flat $scope"}]
    set detail [format "%s, port registers %.1f to %.1f ps" $worst_name $earliest $latest]
    puts $rows [join [list $label $corner $clock_name $count [format %.1f $mean] [format %+.1f $worst] \
      [format %.1f $bar] $verdict $detail] \t]
    incr written
  }
}
if {$written == 0} {
  puts $rows [join [list $level $corner - 0 - - - FAIL "no port register found"] \t]
}
close $listing
close $rows
file rename -force $out/rows.tsv.new $out/rows.tsv
