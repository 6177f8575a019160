set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set handoff $::env(READBACK_HANDOFF)
set out $::env(READBACK_OUT)
set seq_dir $::env(READBACK_SEQ_DIR)
set_thread_count $::env(THREADS)
file mkdir $out

set design [dict get {slice ack_slice top ack_engine model ack_engine} $level]
set process [dict get {slow SS typical TT fast FF} $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39}

# a session that stops early leaves no rows.tsv, which fails the summary
set rows [open $out/rows.tsv.new w]
set failed 0
proc row {check file value verdict detail} {
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
  puts $::rows [join [list $check $file $::mode $::corner $value $verdict $detail] \t]
}
proc finish {} {
  close $::rows
  file rename -force $::out/rows.tsv.new $::out/rows.tsv
  exit [expr {$::failed > 0}]
}

proc outcome {problems passed} {
  if {[llength $problems]} {
    return [list FAIL [join [lrange $problems 0 4] {, }]]
  }
  return [list pass $passed]
}

# slice abstract in each corner, top abstract and bump map once
set slice_check [expr {$level eq "top" && $mode eq "func"}]
set top_check [expr {$slice_check && $corner eq "slow"}]
set views [list $design/$design.v $design/${design}_$mode.sdc $design/${design}_$corner.spef]
if {$level eq "model"} {
  set views [list ack_engine/ack_engine.v ack_engine/ack_engine.lef]
}
if {$level eq "top"} {
  lappend views ack_slice/ack_slice.lef ack_slice/ack_slice_$corner.lib
}
if {$top_check} {
  lappend views ack_engine/ack_engine.lef ack_engine/bumps.csv
}
set missing {}
foreach view $views {
  if {![file exists $handoff/$view]} {
    lappend missing $view
  }
}
if {[llength $missing]} {
  foreach view $missing {
    row missing [file tail $view] - FAIL "not in $handoff"
  }
  finish
}

# physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
if {$level eq "top"} {
  read_lef $handoff/ack_slice/ack_slice.lef
}
if {$level eq "model"} {
  read_lef $handoff/ack_engine/ack_engine.lef
}

# timing views of one corner
# the kit's SIMPLE libraries carry timing groups on output ports, one warning each
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120 INVBUF_${vt}_${process}_nldm_220122 \
                   OA_${vt}_${process}_nldm_211120 SIMPLE_${vt}_${process}_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "top"} {
  read_liberty $handoff/ack_slice/ack_slice_$corner.lib
}

if {$level eq "model"} {
  source [file join [file dirname [info script]] readback_model.tcl]
  finish
}

read_verilog $handoff/$design/$design.v
link_design $design
read_spef $handoff/$design/${design}_$corner.spef
read_sdc $handoff/$design/${design}_$mode.sdc

proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  return $pins
}
proc difference {first second} {
  set only {}
  dict for {name direction} $first {
    if {![dict exists $second $name]} {
      lappend only "$name missing"
    } elseif {[dict get $second $name] ne $direction} {
      lappend only "$name $direction against [dict get $second $name]"
    }
  }
  dict for {name direction} $second {
    if {![dict exists $first $name]} {
      lappend only "$name extra"
    }
  }
  return $only
}
proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}
# slice abstract against its model, through one instance's pins
if {$slice_check} {
  set slice [[ord::get_db] findMaster ack_slice]
  set model_pins {}
  foreach pin [get_pins u_slice0/*] {
    dict set model_pins [string range [get_full_name $pin] [string length u_slice0/] end] \
      [get_property $pin direction]
  }
  set problems [difference [signal_pins $slice] $model_pins]
  if {[get_lib_cells -quiet ack_slice_$corner/ack_slice] eq ""} {
    lappend problems "no cell ack_slice in library ack_slice_$corner"
  }
  set supplies {}
  foreach mterm [$slice getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    }
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    lappend problems "supply pins [lsort $supplies]"
  }
  lassign [outcome $problems \
    "[microns [$slice getWidth]] x [microns [$slice getHeight]] um, its pins those of ack_slice_$corner.lib, VDD and VSS"] \
    verdict detail
  row pins ack_slice.lef [dict size $model_pins] $verdict $detail
}

# top abstract against the ports, supply pins against the bump map
if {$top_check} {
  read_lef $handoff/ack_engine/ack_engine.lef
  set top [[ord::get_db] findMaster ack_engine]
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  set problems [difference [signal_pins $top] $ports]
  lassign [outcome $problems "[microns [$top getWidth]] x [microns [$top getHeight]] um, every port of ack_engine.v"] \
    verdict detail
  row pins ack_engine.lef [dict size $ports] $verdict $detail

  set bumps {}
  set file [open $handoff/ack_engine/bumps.csv]
  foreach line [split [read $file] \n] {
    lassign [split $line ,] name net x y pad
    if {$pad ne "" && $name ne "name" && ![string match #* $name]} {
      dict set bumps $name [list $net $x $y $pad]
    }
  }
  close $file
  set problems {}
  set supplies 0
  foreach mterm [$top getMTerms] {
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set name [$mterm getName]
    if {![dict exists $bumps $name]} {
      lappend problems "$name not in bumps.csv"
      continue
    }
    lassign [dict get $bumps $name] net x y pad
    if {($net eq "VSS") != ($use eq "GROUND")} {
      lappend problems "$name is $use, bump on $net"
    }
    set box [$mterm getBBox]
    set half [expr {$pad / 2.0 + 0.001}]
    if {[microns [$box xMin]] < $x - $half || [microns [$box xMax]] > $x + $half ||
        [microns [$box yMin]] < $y - $half || [microns [$box yMax]] > $y + $half} {
      lappend problems "$name outside its pad at ($x, $y)"
    }
  }
  if {$supplies != [dict size $bumps]} {
    lappend problems "$supplies supply pins for [dict size $bumps] bumps"
  }
  set nets [lsort -unique [lmap bump [dict values $bumps] {lindex $bump 0}]]
  lassign [outcome $problems "a pin under each bump's pad, nets [join $nets {, }]"] verdict detail
  row bumps ack_engine.lef $supplies $verdict $detail
}

# worst setup and hold path
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    row $check ${design}_$mode.sdc - FAIL "no constrained path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  row $check ${design}_$mode.sdc [format %.1f $slack] [expr {$slack >= 0 ? "pass" : "FAIL"}] \
    "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $out/paths.rpt
}

# parasitics
# unused inputs have no wire, so only nets with a load count
if {$mode eq "func"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    # an output pin on no net reads back as NULL
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  lassign [outcome [lmap name $missing {format "no parasitics on %s" $name}] "every net with a load"] verdict detail
  row annotated ${design}_$corner.spef [llength $missing] $verdict $detail
}

finish
