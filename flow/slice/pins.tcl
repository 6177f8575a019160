# Every port goes on the north edge, grouped by interface in the order of
# pin_order and by bit within a group, so that the spine above reaches each
# interface in one stretch. The clock lands near the middle of the edge.
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set ordered {}
foreach prefix $pin_order {
  set group {}
  foreach name $signal_ports {
    if {[string match $prefix* $name] && $name ni $ordered} {
      lappend group $name
    }
  }
  lappend ordered {*}[lsort -dictionary $group]
}
foreach name $signal_ports {
  if {$name ni $ordered} {
    error "port $name is in no pin group"
  }
}

# spread evenly over the edge, on M5 tracks, clear of the corners
set corner_clearance 2.0
set track_offset 0.012
set track_pitch 0.048
set span [expr {$width - 2 * $corner_clearance}]
set step [expr {$span / [llength $ordered]}]
if {$step < 2 * $track_pitch} {
  error "[llength $ordered] pins do not fit on the north edge"
}
set index 0
foreach name $ordered {
  set x [expr {$corner_clearance + ($index + 0.5) * $step}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $height] -force_to_die_boundary
  incr index
}
puts "pins: [llength $ordered] on the north edge, [format %.3f $step] um apart"
