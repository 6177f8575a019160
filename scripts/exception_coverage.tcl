set script_dir [file dirname [file normalize [info script]]]
source $script_dir/read_level.tcl
set mode $::env(TIMING_MODE)
set out $::env(TIMING_OUT)
file mkdir $out

# registers allowed at the ends of a path between the clocks
# each entry gives the class, the launching and the capturing clock, the
# registers that may launch and those that may capture, named without bit
# index or cell tag
set crossing_classes {
  {synchronizer hclk clk_core
    {u_register_block.request}
    {u_command.u_bus_sync.first_stage}}
  {held_data hclk clk_core
    {u_register_block.request_index u_register_block.request_write u_register_block.request_wdata
     u_register_block.request_map_index u_register_block.request_map_wdata u_register_block.request_map_flip
     u_register_block.request_init_psn}
    {u_command.state u_command.acknowledge u_command.response_error u_command.response_rdata
     u_command.sleep_request u_command.wake_request u_command.map_write_pending u_command.map_read_pending
     u_command.map_command_index u_command.map_command_word u_command.init_loaded u_command.init_slice
     u_command.init_data u_command.slice_bist_start u_command.top_pending}}
  {synchronizer clk_core hclk
    {u_command.acknowledge u_core_reset.second_stage}
    {u_register_block.u_core_sync.first_stage}}
  {held_data clk_core hclk
    {u_command.response_rdata u_command.response_error u_command.response_map_read u_command.response_map_status}
    {u_register_block.hrdata_q u_register_block.map_rdata u_register_block.map_rstatus u_register_block.state
     u_register_block.hreadyout_q u_register_block.hresp_q}}
}

proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    set name [get_name $object]
  }
  return $name
}

proc base_name {name} {
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# the exception commands and set_input_delay are wrapped while the
# constraints are read, so that each exception keeps its line and objects and
# each input the clocks of its budget
set exceptions {}
set port_clocks {}
proc record {command arguments} {
  set frame [info frame -2]
  if {[dict exists $frame file]} {
    set place "[file tail [dict get $frame file]]:[dict get $frame line]"
    set origin [list [dict get $frame file] [dict get $frame line]]
  } else {
    set place "in [dict get $frame proc]"
    set origin {}
  }
  if {$command eq "set_input_delay"} {
    set option [lsearch -exact $arguments -clock]
    if {$option >= 0} {
      set clock [lindex $arguments [expr {$option + 1}]]
      if {![catch {get_name $clock} name]} {
        set clock $name
      }
      foreach port [lindex $arguments end] {
        dict lappend ::port_clocks [get_full_name $port] $clock
      }
    }
    return
  }
  set text [lmap word $arguments {
    if {![string match _* $word]} {
      set word
    } elseif {[llength $word] <= 2} {
      join [lmap object $word { object_name $object }] " "
    } else {
      format "(%d objects)" [llength $word]
    }
  }]
  lappend ::exceptions [dict create command $command arguments $arguments place $place origin $origin \
    text [join [concat $command $text]]]
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
                 set_disable_timing set_clock_groups set_input_delay} {
  rename $command original_$command
  proc $command args [format {
    record %1$s $args
    eval original_%1$s $args
  } $command]
}

set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# reason: the comment above an exception or above the commands just before it
proc reason_of {origin} {
  if {![llength $origin]} {
    return -
  }
  lassign $origin file line
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set index [expr {$line - 2}]
  while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![string match #* [lindex $lines $index]]} {
    incr index -1
  }
  set comment {}
  while {$index >= 0 && [string match #* [lindex $lines $index]]} {
    set comment [linsert $comment 0 [string trim [string range [lindex $lines $index] 1 end]]]
    incr index -1
  }
  expr {[llength $comment] ? [join $comment " "] : "-"}
}

proc path_endpoints {paths {kind any}} {
  set names {}
  foreach path $paths {
    if {$kind eq "path_delay" && ![$path is_path_delay]} {
      continue
    }
    dict set names [get_full_name [get_property $path endpoint]] 1
  }
  dict keys $names
}

proc search {filter side} {
  find_timing_paths {*}$filter -path_delay $side -group_path_count 10000000 -endpoint_path_count 1
}

# endpoints under one exception: those whose paths it bounds, those whose
# hold or setup check it removes (found on the side that stays), or for a
# constant those that it reaches. what can't be counted so fails.
proc covered {exception} {
  set command [dict get $exception command]
  set arguments [dict get $exception arguments]
  if {$command in {set_case_analysis set_disable_timing}} {
    set pins [lindex $arguments end]
    if {$command eq "set_disable_timing" && [llength $arguments] != 1} {
      return -code error "set_disable_timing with options is not counted"
    }
    set ends [get_fanout -from $pins -endpoints_only -flat -trace_arcs all]
    return [lsort -unique [lmap pin $ends { get_full_name $pin }]]
  }
  if {$command eq "set_clock_groups"} {
    return -code error "clock groups remove every path between their clocks and are not counted"
  }
  set filter {}
  set sides {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -rise_from - -fall_from - -through - -rise_through - -fall_through - -to - -rise_to - -fall_to {
        lappend filter $word [lindex $arguments [incr index]]
      }
      -comment {
        incr index
      }
      -setup - -hold {
        lappend sides $word
      }
    }
  }
  switch -- $command {
    set_max_delay {
      return [path_endpoints [search $filter max] path_delay]
    }
    set_min_delay {
      return [path_endpoints [search $filter min] path_delay]
    }
    set_multicycle_path {
      return [path_endpoints [search $filter [expr {"-hold" in $sides ? "min" : "max"}]]]
    }
    set_false_path {
      if {[llength $sides] != 1} {
        return -code error "a false path on both checks leaves no path to count"
      }
      lassign [expr {$sides eq "-hold" ? {min max} : {max min}}] removed kept
      if {[llength [search $filter $removed]]} {
        return -code error "paths that it should remove are still timed"
      }
      return [path_endpoints [search $filter $kept]]
    }
  }
}

set rows [open $out/rows.tsv.new w]
proc row {item count verdict detail} {
  puts $::rows [join [list $::mode $item $count $verdict $detail] \t]
}
set listing [open $out/exceptions.tsv w]
set endpoints [open $out/endpoints.tsv w]
puts $listing [join {mode place command endpoints reason} \t]

set bounded {}
set held {}
set coverage {}
foreach exception $exceptions {
  set place [dict get $exception place]
  set text [dict get $exception text]
  if {[catch {covered $exception} ends]} {
    row $place - FAIL "$text: $ends"
    lappend coverage {}
    continue
  }
  lappend coverage $ends
  foreach end $ends {
    if {[dict get $exception command] in {set_case_analysis set_disable_timing}} {
      dict set held $end 1
    } else {
      dict set bounded $end 1
    }
    puts $endpoints [join [list $mode $place $end] \t]
  }
  set count [llength $ends]
  row $place $count [expr {$count ? "pass" : "FAIL"}] "$text[expr {$count ? "" : ": matches no endpoint"}]"
  puts $listing [join [list $mode $place $text $count [reason_of [dict get $exception origin]]] \t]
}
close $listing
close $endpoints
row "path exceptions" [dict size $bounded] pass "endpoints of [sta::endpoint_count] under a bound or a removed check"
row "constants" [dict size $held] pass "endpoints reached by case analysis or disabled arcs"

# exceptions by what they name in -from
proc from_objects {exception} {
  set arguments [dict get $exception arguments]
  set from [lsearch -exact $arguments -from]
  if {[dict get $exception command] in {set_max_delay set_false_path} && $from >= 0} {
    return [lindex $arguments [expr {$from + 1}]]
  }
  return {}
}
proc under_exception {endpoint test} {
  foreach exception $::exceptions ends $::coverage {
    foreach object [from_objects $exception] {
      if {[{*}$test $object] && $endpoint in $ends} {
        return 1
      }
    }
  }
  return 0
}
proc is_clock {object} {
  string match *_p_Clock $object
}
proc is_port {name object} {
  expr {![is_clock $object] && [object_name $object] eq $name}
}

# every endpoint that one clock launches and another captures must be a
# listed register, launched only from registers listed for its class. one
# reached only from inputs whose budget counts from the launching clock needs
# a bound from each of those inputs, and none from a whole clock.
set crossings [open $out/crossings.tsv w]
puts $crossings [join {mode launch capture endpoint class sources} \t]
foreach launch [all_clocks] {
  set launch_name [get_name $launch]
  set launch_registers {}
  foreach cell [all_registers -clock $launch -cells] {
    dict set launch_registers [get_full_name $cell] 1
  }
  foreach capture [all_clocks] {
    set capture_name [get_name $capture]
    if {$capture_name eq $launch_name} {
      continue
    }
    set tally {}
    set ends [path_endpoints [search [list -from $launch -to $capture] min_max]]
    foreach end [lsort $ends] {
      set target [get_pins -quiet $end]
      if {$target eq ""} {
        set target [get_ports $end]
        set instance $end
      } else {
        set instance [get_full_name [get_cells -of_objects $target]]
      }
      set sources {}
      set ports {}
      foreach start [get_fanin -to $target -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[string first / $name] < 0} {
          if {[dict exists $port_clocks $name] && $launch_name in [dict get $port_clocks $name]} {
            lappend ports $name
          }
        } elseif {[dict exists $launch_registers [set cell [get_full_name [get_cells -of_objects $start]]]]} {
          lappend sources [base_name $cell]
        }
      }
      set sources [lsort -unique $sources]
      set ports [lsort -unique $ports]

      set problems {}
      set class port_bound
      if {[llength $sources]} {
        set class ""
        foreach entry $crossing_classes {
          lassign $entry name from to launchers capturers
          if {$from eq $launch_name && $to eq $capture_name && [base_name $instance] in $capturers} {
            set class $name
            foreach source $sources {
              if {$source ni $launchers} {
                lappend problems "launched by $source"
              }
            }
          }
        }
        if {$class eq ""} {
          lappend problems "captured by a register that is not listed"
        }
      } elseif {![llength $ports]} {
        lappend problems "no launching register or input found"
      } elseif {[under_exception $end is_clock]} {
        lappend problems "under a bound from a whole clock"
      }
      foreach port $ports {
        if {![under_exception $end [list is_port $port]]} {
          lappend problems "from $port, which has no bound of its own"
        }
      }

      puts $crossings [join [list $mode $launch_name $capture_name $end \
        [expr {[llength $problems] ? "not allowed" : $class}] [join [concat $sources $ports] " "]] \t]
      if {[llength $problems]} {
        row "$launch_name to $capture_name" - FAIL "$end: [join $problems {; }]"
      } else {
        dict incr tally $class
      }
    }
    dict for {class count} $tally {
      row "$launch_name to $capture_name" $count pass "$class endpoints"
    }
    if {![llength $ends]} {
      row "$launch_name to $capture_name" 0 pass "no path"
    }
  }
}
close $crossings

close $rows
file rename -force $out/rows.tsv.new $out/rows.tsv
set channel [open $out/rows.tsv]
set failed [llength [lsearch -all [split [read $channel] \n] "*\tFAIL\t*"]]
close $channel
exit [expr {$failed > 0}]
