# The memories sit in wrappers, so each macro is found by its master and by
# the wrapper instance above it.
proc find_macro {parent master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [regexp "(^|\[./\])$parent\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $parent, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Macros go in y on rows that are also M4 tracks, so that their M4 pins
# stay on track in either orientation. The pins are 24 nm squares at the
# pin edge, 24 nm from the macro's own M4 supply rails, and are entered from
# M5 tracks (48 nm pitch, 12 nm offset). x is a whole number of sites, and
# against it the M5 tracks repeat every 432 nm. R0 macros stand 108 nm past
# a multiple of 432 nm, which puts a track on the outer edge of their pins,
# and MY macros 162 nm past it, with a track 2 nm from the middle of theirs.
# R0 banks with a track through the middle or on the inner edge of the pins
# failed in two of three netlists: the router entered the pins from above,
# and the via's M4 reached the supply rails (300 to 700 spacing faults). At
# 108 nm three netlists routed clean. The state macros stand at the die
# edge instead, where a track passes 4 nm outside their pins.
set macro_x_step 0.432
set macro_x_offset [dict create R0 0.108 MY 0.162]
set macro_y_step 2.16

proc snap_macro_x {value orient} {
  global macro_x_step macro_x_offset
  set offset [dict get $macro_x_offset $orient]
  return [expr {$offset + [snap_down [expr {$value - $offset}] $macro_x_step]}]
}

set placed_macros {}
proc put_macro {inst x y orient} {
  global halo_width placed_macros
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst

  # Keep the pin side free for hold buffers. The blockage is hard through
  # placement and becomes soft at its end, so that hold repair can use it.
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set left [expr {[$box xMin] / double($units)}]
  set right [expr {[$box xMax] / double($units)}]
  set bottom [expr {[$box yMin] / double($units)}]
  set top [expr {[$box yMax] / double($units)}]
  if {$orient eq "MY"} {
    create_blockage -region [list $right $bottom [expr {$right + $halo_width}] $top]
  } else {
    create_blockage -region [list [expr {$left - $halo_width}] $bottom $left $top]
  }
}

set state_lo [find_macro u_state_lo $state_macro]
set state_hi [find_macro u_state_hi $state_macro]
set rings {}
foreach bank {0 1 2 3} {
  lappend rings [find_macro u_ring$bank $ring_macro]
}
set units [$block getDbUnitsPerMicron]
set state_height [expr {[[$state_lo getMaster] getHeight] / double($units)}]
set ring_width [expr {[[[lindex $rings 0] getMaster] getWidth] / double($units)}]
set ring_height [expr {[[[lindex $rings 0] getMaster] getHeight] / double($units)}]

# state words
# Every signal pin of the macros is on the left edge of the LEF view, so R0
# faces west and MY faces east. Both state macros stand on the west edge
# under the descriptor pins, facing the S1 logic to the east.
put_macro $state_hi 0 0 MY
put_macro $state_lo 0 [snap_up $state_height $macro_y_step] MY

# ring banks
# Two mirrored pairs on the east edge face a shared column that holds the
# retirement walker, near the output pins. The column takes both halos and
# 9.7 um of walker, and its rows stay over 14 um long, so they get taps.
set walker_column 16.2
set east_x [snap_macro_x [expr {$width - $ring_width}] R0]
set west_x [snap_macro_x [expr {$east_x - $walker_column - $ring_width}] MY]
set upper_y [snap_up $ring_height $macro_y_step]
put_macro [lindex $rings 2] $west_x 0 MY
put_macro [lindex $rings 3] $east_x 0 R0
put_macro [lindex $rings 0] $west_x $upper_y MY
put_macro [lindex $rings 1] $east_x $upper_y R0

foreach inst $placed_macros {
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient]]
}
