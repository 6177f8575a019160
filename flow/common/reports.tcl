proc report_stage {title file {timing 1}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set count [dict create cells 0 flops 0 buffers 0 ties 0 taps 0 macros 0 slvt 0 fill 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      dict incr count macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr count fill
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
      dict incr count taps
      continue
    }
    dict incr count cells
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr count slvt
    }
    switch -glob $name {
      SDF* - DFF* { dict incr count flops }
      BUF* - INV* - HB* - CKINV* { dict incr count buffers }
      TIE* { dict incr count ties }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $units / $units}]

  set out [open $file a]
  puts $out "== $title"
  puts $out [format "core %.3f x %.3f um, utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2)" \
    [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
  puts $out [format "cells %d: flops %d, buffers and inverters %d, ties %d, SLVT %.1f%%; taps %d, macros %d" \
    [dict get $count cells] [dict get $count flops] [dict get $count buffers] [dict get $count ties] \
    [expr {100.0 * [dict get $count slvt] / max(1, [dict get $count cells])}] \
    [dict get $count taps] [dict get $count macros]]
  if {[dict get $count fill]} {
    puts $out "fill and decap cells [dict get $count fill], left out of the figures above"
  }
  if {$timing} {
    puts $out [format "setup: worst slack %.1f ps, total negative slack %.1f ps" \
      [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  }
  close $out
  if {$timing} {
    report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  }
}

# Hold is repaired after the clock tree. Until then each endpoint that misses
# hold at the fast corner with ideal clocks is counted at one buffer for
# every 10 ps of the miss, and the macro inputs also at the planning figure
# of five buffers each.
proc report_hold_estimate {file} {
  set buffer_delay 10.0
  set buffers 0
  set endpoints 0
  set macro_inputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          incr macro_inputs
        }
      }
    }
  }
  sta::redirect_string_begin
  report_checks -path_delay min -scenes fast -format end -group_path_count 100000 -slack_max 0 -digits 2
  set ends [sta::redirect_string_end]
  foreach line [split $ends "\n"] {
    if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      incr endpoints
      incr buffers [expr {int(ceil(-$slack / $buffer_delay))}]
    }
  }
  set out [open $file a]
  puts $out "== hold estimate"
  puts $out [format "fast corner, ideal clocks: %d endpoints miss hold, about %d buffers" $endpoints $buffers]
  puts $out [format "macro inputs: %d, %d buffers at five each" $macro_inputs [expr {5 * $macro_inputs}]]
  close $out
}

# worst and total slack of setup and hold at each corner
proc report_corner_slacks {file} {
  set out [open $file a]
  puts $out "== slack by corner"
  foreach scene [sta::scenes] {
    set line [$scene name]
    foreach {check side} {setup max hold min} {
      append line [format ", %s %.1f ps (total %.1f ps)" $check \
        [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
    puts $out $line
  }
  close $out
}

# extracted parasitics for every corner; ASAP7 has one set of rules
proc extract_for_timing {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
