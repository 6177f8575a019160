# clock arrival, midway between early and late, at a pin and corner, in ps
proc clock_arrival {pin_name scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# The slice's flops are clocked its insertion delay after its pin. Balanced,
# the arrival at the pin plus that delay meets the mean of the top's
# registers. The timer shows no plain arrival at a pin with insertion delay,
# so the output of the cell that drives it stands for it.
proc report_slice_balance {file slice_names} {
  set out [open $file a]
  puts $out "== slice clock balance, ps, mean of early and late"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set registers [mean_clock_arrival clk_core $corner]
    set line [format "%s: top registers %.1f" $corner $registers]
    foreach name $slice_names {
      set net [get_nets -of_objects [get_pins $name/clk_core]]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      set arrival [clock_arrival [get_full_name $driver] $corner]
      set insertion [slice_insertion_delay $name $corner]
      append line [format ", %s %.1f + %.1f = %+.1f" $name $arrival $insertion \
        [expr {$arrival + $insertion - $registers}]]
    }
    puts $out $line
  }
  close $out
}

# middle of the view's min and max clock tree paths at the pin's slew, from
# the rising tables of the Liberty file that the stage read for the corner
proc slice_insertion_delay {name corner} {
  set slew [get_property [get_pins $name/clk_core] slew_max]
  set file [open $::env(SLICE_LIB_[string toupper $corner])]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $type]
    if {![regexp $pattern $text -> template table]} {
      error "clock: the $corner view of $name has no $type"
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template]
    regexp $pattern $text -> index
    lappend values [interpolate [split $index ,] [split $table ,] $slew]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc interpolate {points values x} {
  set last [expr {[llength $points] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $points [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $points $i]
  set x1 [lindex $points [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
