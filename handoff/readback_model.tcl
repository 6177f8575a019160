set model_lib $handoff/ack_engine/ack_engine_$corner.lib
if {[info exists ::env(READBACK_MODEL_LIB)]} {
  set model_lib $::env(READBACK_MODEL_LIB)
}
set model_file [file tail $model_lib]
set flat $::env(READBACK_FLAT)
set tolerance [dict create setup $::env(READBACK_MODEL_SETUP) hold $::env(READBACK_MODEL_HOLD)]
set judged [dict create setup $::env(READBACK_MODEL_SETUP_CORNERS) hold $::env(READBACK_MODEL_HOLD_CORNERS)]

set port_groups {
  rx_desc rx_desc_*
  wqe_post wqe_post_*
  rtx_req rtx_req_*
  cqe cqe_*
  ahb ahb_*
  pwr_sw pwr_sw_*
  scan {scan_in* scan_out*}
  reset {rst_n hresetn}
}
proc group_of {name} {
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}

# OpenSTA gives INF where no path is constrained
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# model and flat reference
foreach file [list $model_lib $flat/ports.tsv $flat/wrapper.sdc] {
  if {![file exists $file]} {
    row model $model_file - FAIL "no $file"
    finish
  }
}
if {[catch {read_liberty $model_lib} message]} {
  row model $model_file - FAIL "not read: $message, see session.log"
  finish
}
if {[get_lib_cells -quiet ack_engine_$corner/ack_engine] eq ""} {
  row model $model_file - FAIL "no cell ack_engine in library ack_engine_$corner"
  finish
}

# wrapper with the ports of the hand-off netlist
set netlist [open $handoff/ack_engine/ack_engine.v]
set names {}
set declarations {}
set inside 0
while {[gets $netlist line] >= 0} {
  if {!$inside} {
    set inside [regexp {^\s*module\s+ack_engine\s*\(} $line]
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $names] && [string trim $line] ne ""} {
    break
  }
}
close $netlist
set wrapper [open $out/wrapper.v w]
puts $wrapper "module ack_engine_wrapper ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  ack_engine u_engine ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $wrapper endmodule
close $wrapper

read_verilog $out/wrapper.v
link_design ack_engine_wrapper
read_sdc $flat/wrapper.sdc

# clocks and ports held by case analysis are left out
set left_out {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend left_out [get_full_name $source]
  }
}
set file [open $flat/wrapper.sdc]
foreach {match name} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $file]] {
  lappend left_out $name
}
close $file

set file [open $flat/ports.tsv]
set flat_slack {}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name direction setup_rise setup_fall hold_rise hold_fall loads top_setup
  dict set flat_slack $name [list $setup_rise $setup_fall $hold_rise $hold_fall $loads $top_setup]
}
close $file

# slack of each port and edge, model against flat
# The difference is the model's slack less flat timing's, so a positive
# one is optimism of the model. The edges are compared apart, because the
# model has an arc of its own for each.
set groups {}
set compared {}
set unused {}
set bounded {}
set problems {}
set worst {}
set lowest {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $left_out} {
    continue
  }
  set group [group_of $name]
  dict lappend groups $group $name
  if {![dict exists $flat_slack $name]} {
    dict lappend problems $group "$name not in flat timing"
    continue
  }
  lassign [dict get $flat_slack $name] setup_rise setup_fall hold_rise hold_fall loads top_setup
  if {$top_setup ne "-"} {
    dict lappend bounded $group $name
  }
  if {$loads == 0} {
    dict lappend unused $group $name
    continue
  }
  set timed_edges 0
  foreach value [list $setup_rise $setup_fall $hold_rise $hold_fall] {
    incr timed_edges [timed $value]
  }
  if {!$timed_edges} {
    dict lappend problems $group "$name untimed in flat timing"
    continue
  }
  dict incr compared $group
  set missing {}
  foreach side {setup setup hold hold} edge {rise fall rise fall} property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} \
    flat_value [list $setup_rise $setup_fall $hold_rise $hold_fall] {
    if {![timed $flat_value]} {
      continue
    }
    set model_value [get_property $port $property]
    if {![timed $model_value]} {
      if {$side ni $missing} {
        lappend missing $side
        dict lappend problems $group "$name without $side timing in the model"
      }
      continue
    }
    set gap [expr {round(($model_value - $flat_value) * 10) / 10.0}]
    if {![dict exists $worst $group $side] || $gap > [lindex [dict get $worst $group $side] 2]} {
      dict set worst $group $side [list $flat_value $model_value $gap "$name $edge"]
    }
    foreach {key value} [list flat $flat_value model $model_value] {
      if {![dict exists $lowest $group $side $key] || $value < [dict get $lowest $group $side $key]} {
        dict set lowest $group $side $key $value
      }
    }
  }
}

# one row per port group, and the corner's verdict
set table [open $out/model.tsv w]
set summary_problems {}
set largest {}
foreach group [concat [dict keys $port_groups] other] {
  if {$group eq "other" && ![dict exists $groups other]} {
    continue
  }
  set fields [list $corner $group [expr {[dict exists $compared $group] ? [dict get $compared $group] : 0}]]
  set notes {}
  set verdict pass
  if {![dict exists $compared $group]} {
    set verdict FAIL
    lappend notes "no port compared"
  }
  foreach side {setup hold} {
    if {![dict exists $worst $group $side]} {
      lappend fields - - -
      continue
    }
    lassign [dict get $worst $group $side] flat_value model_value gap name
    lappend fields [format %.1f [dict get $lowest $group $side flat]] \
      [format %.1f [dict get $lowest $group $side model]] [format %+.1f $gap]
    lappend notes "$side at $name"
    if {$corner ni [dict get $judged $side]} {
      lappend notes "$side recorded, judged at [join [dict get $judged $side] { and }] only"
    } elseif {$gap > [dict get $tolerance $side]} {
      set verdict FAIL
      lappend summary_problems "$group $side [format %+.1f $gap] ps at $name"
    }
    if {![dict exists $largest $side] || $gap > [lindex [dict get $largest $side] 0]} {
      dict set largest $side [list $gap $group]
    }
  }
  if {[dict exists $problems $group]} {
    set verdict FAIL
    set found [dict get $problems $group]
    lappend notes [join [lrange $found 0 2] {, }][expr {[llength $found] > 3 ? " and [expr {[llength $found] - 3}] more" : ""}]
    lappend summary_problems "$group: [lindex $found 0]"
  }
  if {[dict exists $bounded $group]} {
    lappend notes "[join [dict get $bounded $group] { and }] bounded from the clock at the registers"
  }
  if {[dict exists $unused $group]} {
    lappend notes "[llength [dict get $unused $group]] inputs without load left out"
  }
  puts $table [join [concat $fields $verdict [list [join $notes {, }]]] \t]
}
close $table

set value [expr {[dict size $largest] ? [format %+.1f [tcl::mathfunc::max {*}[lmap {side entry} $largest {lindex $entry 0}]]] : "-"}]
set passed [join [lmap {side entry} $largest {format "%s %+.1f ps (%s)" $side {*}$entry}] {, }]
lassign [outcome $summary_problems "[tcl::mathop::+ {*}[dict values $compared]] ports against flat timing, worst $passed"] \
  verdict detail
row model $model_file $value $verdict $detail

# paths of the worst port in each group
foreach group [dict keys $worst] {
  foreach side {setup hold} direction {max min} {
    if {[dict exists $worst $group $side]} {
      lassign [lindex [dict get $worst $group $side] 3] name edge
      set port [get_ports $name]
      set ends [expr {[get_property $port direction] eq "input" ? "-${edge}_from" : "-${edge}_to"}]
      report_checks $ends $port -path_delay $direction -format full_clock_expanded -digits 1 >> $out/paths.rpt
    }
  }
}
