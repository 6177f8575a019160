set script_dir [file dirname [file normalize [info script]]]
source $script_dir/read_level.tcl
set mode $::env(POWER_MODE)
set out $::env(POWER_OUT)
file mkdir $out

# The simulator escapes '.' and '$' in the instance names of its activity
# file, and the reader compares instance names with the netlist's without
# taking the escapes out, so such instances would go unannotated. The copy
# read here has both bare on its instance lines.
set source [open $::env(POWER_SAIF)]
set copy [open $out/activity.saif w]
set duration ""
set tick_ps ""
while {[gets $source line] >= 0} {
  if {[string match "(INSTANCE *" $line]} {
    set line [string map {\\. . \\$ $} $line]
  } elseif {[string match "(DURATION *" $line]} {
    regexp {[0-9]+} $line duration
  } elseif {[regexp {^\(TIMESCALE ([0-9]+) ?(fs|ps|ns|us)\)} $line -> count unit]} {
    set tick_ps [expr {$count * [dict get {fs 0.001 ps 1 ns 1000 us 1000000} $unit]}]
  }
  puts $copy $line
}
close $source
close $copy
if {$duration eq "" || $tick_ps eq ""} {
  error "$::env(POWER_SAIF) has no duration or timescale"
}
set window_ns [expr {$duration * $tick_ps / 1000.0}]
read_saif -scope $::env(POWER_SCOPE) $out/activity.saif

# activity of every leaf pin as the file gives it
# This is taken before the constraints are read. With clocks defined, the
# power calculation charges the pins of an ungated clock network at the
# clock's own rate whatever the file says. A pin that the file holds at a
# constant that the netlist also ties shows as constant, not as annotated,
# so the reader's own list tells which pins it missed.
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
set missed {}
foreach line [lrange [split [lindex [regexp -inline {Unannotated pins:(.*)} $annotation] 1] \n] 1 end] {
  if {[string trim $line] ne ""} {
    dict set missed [string trim $line] 1
  }
}
if {![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> missed_count] || $missed_count != [dict size $missed]} {
  error "the annotation report lists [dict size $missed] pins where its count is [expr {[info exists missed_count] ? $missed_count : "missing"}]"
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set leaf_pins {}
set file_activity {}
foreach pin [get_pins -of_objects $leaf_cells] {
  if {[get_property $pin direction] ni {input output bidirect tristate}} {
    continue
  }
  lappend leaf_pins $pin
  set name [get_full_name $pin]
  if {![dict exists $missed $name]} {
    dict set file_activity $name [lrange [get_property $pin activity] 0 1]
  }
}

# loads, drivers and clocks of the mode
source $::env(POWER_SDC)
set period_ps [get_property [get_clocks clk_core] period]
set full_rate [expr {2.0 / ($period_ps * 1e-12)}]

set checks [open $out/checks.tsv.new w]
set failed_checks 0
proc check {name value limit pass detail} {
  if {!$pass} {
    incr ::failed_checks
  }
  puts $::checks [join [list $::mode $name $value $limit [expr {$pass ? "pass" : "FAIL"}] $detail] \t]
}

# window and clock of the simulation
set expected_ns $::env(POWER_WINDOW_NS)
check window [format "%.3f ns" $window_ns] [format "%.3f ns" $expected_ns] \
  [expr {abs($window_ns - $expected_ns) <= 0.001 * $expected_ns}] "duration of the activity file"

set clock_load [get_full_name [lindex [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] 0]]
set clock_ratio 0.0
if {[dict exists $file_activity $clock_load]} {
  set clock_ratio [expr {[lindex [dict get $file_activity $clock_load] 0] / $full_rate}]
}
check clock [format "%.4f" $clock_ratio] "1 +-0.01" [expr {abs($clock_ratio - 1.0) <= 0.01}] \
  "clk_core edges in the activity against the constraints' period of [format %.0f $period_ps] ps"

# Every leaf pin counts, clock pins also apart. A pin that the calculation
# charges at another rate than the file gives is a fault of the method.
set counts [dict create pins 0 pins_annotated 0 clock_pins 0 clock_pins_annotated 0]
set unannotated {}
set overridden {}
foreach pin $leaf_pins {
  set name [get_full_name $pin]
  set annotated [dict exists $file_activity $name]
  set groups pins
  if {[get_property $pin is_clock]} {
    lappend groups clock_pins
  }
  foreach group $groups {
    dict incr counts $group
    dict incr counts ${group}_annotated $annotated
  }
  if {!$annotated} {
    lappend unannotated $name
    continue
  }
  set charged [lindex [get_property $pin activity] 0]
  set given [lindex [dict get $file_activity $name] 0]
  if {abs($charged - $given) > 0.01 * max($given, 0.01 * $full_rate)} {
    lappend overridden "$name [format %.0f%% [expr {100.0 * $charged / $full_rate}]]\
      for [format %.0f%% [expr {100.0 * $given / $full_rate}]]"
  }
}
set minimum $::env(POWER_MIN_ANNOTATED_PCT)
foreach group {pins clock_pins} {
  set whole [dict get $counts $group]
  set part [dict get $counts ${group}_annotated]
  set share [expr {$whole ? 100.0 * $part / $whole : 0.0}]
  set detail "$part of $whole"
  if {$part < $whole} {
    append detail ", unannotated [lrange $unannotated 0 4]"
  }
  check annotated_$group [format "%.2f%%" $share] "$minimum%" [expr {$whole > 0 && $share >= $minimum}] $detail
}
check charged_as_annotated [llength $overridden] 0 [expr {[llength $overridden] == 0}] \
  [expr {[llength $overridden] ? "charged at another rate: [lrange $overridden 0 4]" : "every annotated pin"}]

# power of every leaf cell, by level and kind
set estimate_mw $::env(POWER_ESTIMATES)
set off_levels [expr {$::env(POWER_SLICES_OFF) ? $slices : {}}]
set levels [concat top $slices]
foreach level $levels {
  foreach item {cells sram leakage estimates} {
    dict set power $level $item 0.0
  }
}
set scene [sta::cmd_scene]
set srams {}
foreach cell $leaf_cells {
  set level top
  regexp {^(u_slice[0-9]+)/} [get_full_name $cell] -> level
  set master [get_property $cell ref_name]
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set kind cells
  if {[dict exists $estimate_mw $master]} {
    set kind sram
    lappend srams $cell $level $master
    dict set power $level estimates [expr {[dict get $power $level estimates] + [dict get $estimate_mw $master] * 1e-3}]
  }
  dict set power $level $kind [expr {[dict get $power $level $kind] + $total}]
  dict set power $level leakage [expr {[dict get $power $level leakage] + $leakage}]
}

set rows [open $out/rows.tsv.new w]
proc power_row {level figures basis detail} {
  set values {}
  foreach item {cells sram leakage estimates} {
    lappend values [format %.2f [expr {[dict get $figures $item] * 1e3}]]
  }
  set total [expr {[dict get $figures cells] + [dict get $figures sram] + [dict get $figures estimates]}]
  lappend values [format %.2f [expr {$total * 1e3}]]
  puts $::rows [join [concat [list $::mode $level] $values [list $basis $detail]] \t]
}
set engine [dict create cells 0.0 sram 0.0 leakage 0.0 estimates 0.0]
foreach level $levels {
  if {$level in $off_levels} {
    power_row $level [dict create cells 0.0 sram 0.0 leakage 0.0 estimates 0.0] off "VDD_SW off"
    continue
  }
  set figures [dict get $power $level]
  if {$failed_checks} {
    power_row $level $figures FAIL "$failed_checks checks of the activity failed"
  } else {
    power_row $level $figures activity "[format %.1f $window_ns] ns of $::env(POWER_SCOPE)"
  }
  foreach item {cells sram leakage estimates} {
    dict set engine $item [expr {[dict get $engine $item] + [dict get $figures $item]}]
  }
}
power_row engine $engine [expr {$failed_checks ? "FAIL" : "activity"}] "levels on"

# SRAM clock pins against the enables of their ports, in the same run
set gated_required $::env(POWER_GATED_SRAM_CLOCKS)
set enables $::env(POWER_SRAM_ENABLES)
set pins_file [open $out/sram_pins.tsv.new w]
puts $pins_file [join {mode instance master clock rate_pct charged_pct enable duty_pct verdict} \t]
set groups {}
foreach {cell level master} $srams {
  if {$level in $off_levels} {
    continue
  }
  set name [get_full_name $cell]
  foreach {clock enable} $enables {
    set clock_pin [get_pins -quiet $name/$clock]
    if {$clock_pin eq ""} {
      continue
    }
    set rate -1.0
    set duty -1.0
    if {[dict exists $file_activity $name/$clock]} {
      set rate [expr {100.0 * [lindex [dict get $file_activity $name/$clock] 0] / $full_rate}]
    }
    if {[dict exists $file_activity $name/$enable]} {
      set duty [expr {100.0 * [lindex [dict get $file_activity $name/$enable] 1]}]
    }
    set charged [expr {100.0 * [lindex [get_property $clock_pin activity] 0] / $full_rate}]
    if {$rate < 0 || $duty < 0} {
      set verdict FAIL
    } elseif {$charged >= 99.0 && $duty < 99.0} {
      set verdict [expr {$gated_required ? "FAIL" : "full rate"}]
    } else {
      set verdict pass
    }
    puts $pins_file [join [list $mode $name $master $clock [format %.1f $rate] [format %.1f $charged] $enable \
      [format %.1f $duty] $verdict] \t]
    set key [list [expr {$level eq "top" ? "top" : "slice"}] $master $clock $enable]
    dict lappend groups $key [list $rate $charged $duty $verdict]
  }
}
close $pins_file

set clocks [open $out/clocks.tsv.new w]
dict for {key members} $groups {
  lassign $key level master clock enable
  set verdicts [lmap member $members { lindex $member 3 }]
  set verdict pass
  foreach worse {{full rate} FAIL} {
    if {$worse in $verdicts} {
      set verdict $worse
    }
  }
  set ranges {}
  foreach index {0 1 2} {
    set values [lsort -real [lmap member $members { lindex $member $index }]]
    set low [format %.1f [lindex $values 0]]
    set high [format %.1f [lindex $values end]]
    lappend ranges [expr {$low eq $high ? $low : "$low-$high"}]
  }
  set gated 0
  foreach member $members {
    if {[lindex $member 1] < 99.0} {
      incr gated
    }
  }
  puts $clocks [join [list $mode $level $master $clock [llength $members] {*}$ranges $enable $verdict \
    "$gated of [llength $members] charged below the full rate"] \t]
}
if {![dict size $groups]} {
  puts $clocks [join [list $mode - - - 0 - - - - FAIL "no SRAM clock pin found"] \t]
}
close $clocks

close $rows
close $checks
foreach table {rows checks clocks sram_pins} {
  file rename -force $out/$table.tsv.new $out/$table.tsv
}
