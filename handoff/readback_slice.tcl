set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
set own $::env(READBACK_OWN)
set model_lib $::env(READBACK_SLICE_MODEL)
set model_file [file tail $model_lib]
set netlist $::env(READBACK_SLICE_NETLIST)
set parasitics $::env(READBACK_SLICE_SPEF)
set run $::env(READBACK_SLICE_SIGNOFF)
set seq_dir $::env(READBACK_SEQ_DIR)
set tolerance [dict create setup $::env(READBACK_MODEL_SETUP) hold $::env(READBACK_MODEL_HOLD)]
set judged [dict create setup $::env(READBACK_MODEL_SETUP_CORNERS) hold $::env(READBACK_MODEL_HOLD_CORNERS)]
set process [dict get {slow SS typical TT fast FF} $corner]
file mkdir $out

# a session that stops early leaves no rows.tsv, which fails the summary
set rows [open $out/rows.tsv.new w]
set failed 0
proc row {check file value verdict detail} {
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
  puts $::rows [join [list $check $file func $::corner $value $verdict $detail] \t]
}
proc finish {} {
  close $::rows
  file rename -force $::out/rows.tsv.new $::out/rows.tsv
  exit [expr {$::failed > 0}]
}

proc some {names} {
  set text [join [lrange $names 0 2] {, }]
  if {[llength $names] > 3} {
    append text " and [expr {[llength $names] - 3}] more"
  }
  return $text
}

# OpenSTA gives INF where no path is constrained
proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

set port_groups {
  desc desc_*
  post post_*
  cpl cpl_*
  rtx rtx_*
  cfg cfg_*
  bist bist_*
  scan {scan_in* scan_out*}
  reset rst_n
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

# the slice's own timing
foreach file [list $netlist $own/ports.tsv $own/wrapper.sdc $own/annotation.tsv $own/adders.tsv] {
  if {![file exists $file]} {
    row "own timing" [file tail $parasitics] - FAIL "no $file, see $own/session.log"
    finish
  }
}
set file [open $own/annotation.tsv]
lassign [split [string trim [read $file]] \t] unannotated examples
close $file
set file [open $own/ports.tsv]
set own_slack {}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name direction setup_rise setup_fall hold_rise hold_fall loads
  dict set own_slack $name [list $setup_rise $setup_fall $hold_rise $hold_fall $loads]
}
close $file
set file [open $own/adders.tsv]
set adders {}
foreach line [split [string trim [read $file]] \n] {
  if {$line ne ""} {
    lassign [split $line \t] name side edge cell
    dict set adders $name $side $edge $cell
  }
}
close $file
set detail "[file tail $netlist] with $parasitics, [expr {$run eq "" ? "no sign-off run of the layout" : "from the sign-off run $run"}]"
if {$unannotated} {
  append detail ", $unannotated nets with a load without parasitics: $examples"
}
row "own timing" [file tail $parasitics] [dict size $own_slack] [expr {$unannotated ? "FAIL" : "pass"}] $detail

# kit cells of the corner for the drivers, then the model
# the kit's SIMPLE libraries carry timing groups on output ports, one warning each
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 \
                   OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
if {![file exists $model_lib]} {
  row model $model_file - FAIL "no $model_lib"
  finish
}
if {[catch {read_liberty $model_lib} message]} {
  row model $model_file - FAIL "not read: $message, see session.log"
  finish
}
if {[get_lib_cells -quiet ack_slice_$corner/ack_slice] eq ""} {
  row model $model_file - FAIL "no cell ack_slice in library ack_slice_$corner"
  finish
}

# wrapper with the ports of the slice's netlist
set file [open $netlist]
set names {}
set declarations {}
set inside 0
while {[gets $file line] >= 0} {
  if {!$inside} {
    set inside [regexp {^\s*module\s+ack_slice\s*\(} $line]
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend names $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $names] && [string trim $line] ne ""} {
    break
  }
}
close $file
set wrapper [open $out/wrapper.v w]
puts $wrapper "module ack_slice_wrapper ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  ack_slice u_slice ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $wrapper endmodule
close $wrapper

read_verilog $out/wrapper.v
link_design ack_slice_wrapper
read_sdc $own/wrapper.sdc

# clocks and ports held by case analysis are left out
set left_out {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend left_out [get_full_name $source]
  }
}
set file [open $own/wrapper.sdc]
foreach {match name} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $file]] {
  lappend left_out $name
}
close $file

# slack of each port and edge, model against own timing
# The difference is the model's slack less the slice's own, so a positive one
# is optimism of the model. Each edge has an arc of its own in the model.
set groups {}
set compared {}
set unused {}
set problems {}
set worst {}
set lowest {}
set on_adder {}
set compared_ports [open $out/compared.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $left_out} {
    continue
  }
  set group [group_of $name]
  dict lappend groups $group $name
  # OpenSTA gives a slack at a port that reaches nothing, so a pin missing
  # from the model cannot be told by its timing.
  if {[get_pins -quiet u_slice/$name] eq ""} {
    dict lappend problems $group "$name not a pin of the model"
    continue
  }
  if {![dict exists $own_slack $name]} {
    dict lappend problems $group "$name not in the slice's own timing"
    continue
  }
  lassign [dict get $own_slack $name] setup_rise setup_fall hold_rise hold_fall loads
  if {$loads == 0} {
    dict lappend unused $group $name
    continue
  }
  set timed_edges 0
  foreach value [list $setup_rise $setup_fall $hold_rise $hold_fall] {
    incr timed_edges [timed $value]
  }
  if {!$timed_edges} {
    dict lappend problems $group "$name untimed in the slice's own timing"
    continue
  }
  dict incr compared $group
  set missing {}
  foreach side {setup setup hold hold} edge {rise fall rise fall} \
    property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} \
    own_value [list $setup_rise $setup_fall $hold_rise $hold_fall] {
    if {![timed $own_value]} {
      continue
    }
    set adder -
    if {[dict exists $adders $name $side $edge]} {
      set adder [dict get $adders $name $side $edge]
      dict set on_adder $group $side $name $adder
    }
    set model_value [get_property $port $property]
    if {![timed $model_value]} {
      if {$side ni $missing} {
        lappend missing $side
        dict lappend problems $group "$name without $side timing in the model"
      }
      continue
    }
    set gap [expr {round(($model_value - $own_value) * 10) / 10.0}]
    puts $compared_ports [join [list $name $side $edge [format %.1f $own_value] [format %.1f $model_value] \
      [format %+.1f $gap] $adder] \t]
    if {![dict exists $worst $group $side] || $gap > [lindex [dict get $worst $group $side] 2]} {
      dict set worst $group $side [list $own_value $model_value $gap "$name $edge"]
    }
    foreach {key value} [list own $own_value model $model_value] {
      if {![dict exists $lowest $group $side $key] || $value < [dict get $lowest $group $side $key]} {
        dict set lowest $group $side $key $value
      }
    }
  }
}
close $compared_ports

# a row per port group and check, and a table row per port group
set table [open $out/model.tsv w]
foreach group [concat [dict keys $port_groups] other] {
  if {$group eq "other" && ![dict exists $groups other]} {
    continue
  }
  set count [expr {[dict exists $compared $group] ? [dict get $compared $group] : 0}]
  set found [expr {[dict exists $problems $group] ? [dict get $problems $group] : {}}]
  set fields [list $corner $group $count]
  set table_notes {}
  set table_verdict pass
  foreach side {setup hold} {
    set notes {}
    set verdict pass
    set value -
    if {!$count} {
      set verdict FAIL
      lappend notes "no port compared"
    }
    if {[dict exists $worst $group $side]} {
      lassign [dict get $worst $group $side] own_value model_value gap where
      set value [format %+.1f $gap]
      lappend fields [format %.1f [dict get $lowest $group $side own]] \
        [format %.1f [dict get $lowest $group $side model]] $value
      lappend notes "worst at $where, own [format %.1f $own_value] ps, model [format %.1f $model_value] ps"
      if {$corner ni [dict get $judged $side]} {
        set verdict [expr {$verdict eq "pass" ? "recorded" : $verdict}]
        lappend notes "judged at [join [dict get $judged $side] { and }] only"
      } elseif {$gap > [dict get $tolerance $side]} {
        set verdict FAIL
        lappend notes "optimistic by more than [dict get $tolerance $side] ps"
      }
    } else {
      lappend fields - - -
      if {$count} {
        lappend notes "no $side path"
      }
    }
    set side_problems [lsearch -all -inline $found "* $side *"]
    if {[llength $side_problems]} {
      set verdict FAIL
      lappend notes [some $side_problems]
    }
    if {[dict exists $on_adder $group $side]} {
      set cells [lsort -unique [dict values [dict get $on_adder $group $side]]]
      lappend notes "full adder CON to SN ([join $cells {, }]) on the own worst path of\
        [some [dict keys [dict get $on_adder $group $side]]]"
    }
    row "model $side" $model_file $value $verdict "$group: [join $notes {, }]"
    if {$verdict eq "FAIL"} {
      set table_verdict FAIL
    }
    lappend table_notes "$side [join $notes {, }]"
  }
  set other_problems [lsearch -all -inline -not -regexp $found { (setup|hold) }]
  if {[llength $other_problems]} {
    row model $model_file - FAIL "$group: [some $other_problems]"
    set table_verdict FAIL
    lappend table_notes [some $other_problems]
  }
  if {[dict exists $unused $group]} {
    lappend table_notes "[llength [dict get $unused $group]] inputs without load left out"
  }
  puts $table [join [concat $fields $table_verdict [list [join $table_notes {; }]]] \t]
}
close $table

# paths of the worst port of each group and check
foreach group [dict keys $worst] {
  foreach side {setup hold} delay {max min} {
    if {[dict exists $worst $group $side]} {
      lassign [lindex [dict get $worst $group $side] 3] name edge
      set port [get_ports $name]
      set ends [expr {[get_property $port direction] eq "input" ? "-${edge}_from" : "-${edge}_to"}]
      report_checks $ends $port -path_delay $delay -format full_clock_expanded -digits 1 >> $out/paths.rpt
    }
  }
}

finish
