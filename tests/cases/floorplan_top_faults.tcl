set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set out $::env(FAULT_OUT)

proc read_placed {} {
  uplevel #0 {
    source $root/flow/common/physical.tcl
    read_lef $::env(FAULT_SLICE_LEF)
    read_def $::env(FAULT_DEF)
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
  }
}

proc move {name dx dy} {
  set inst [$::block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($dx * $::units)}] [expr {$y + round($dy * $::units)}]
  $inst setPlacementStatus $status
}

# The turned macro keeps its lower left corner, so that only its
# orientation is at fault.
proc turn {name orient} {
  set inst [$::block findInst $name]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

proc move_pin {port edge layer} {
  set pin [lindex [[$::block findBTerm $port] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set width [$box getDX]
  set height [$box getDY]
  set die [$::block getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  switch $edge {
    north { set y [expr {[$die yMax] - $height}] }
    west { set x [$die xMin] }
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x $y [expr {$x + $width}] [expr {$y + $height}]
}

proc write_placed {} {
  write_def $::out.def
}

proc edit_bump {name column value} {
  set map_file [open $::env(FAULT_BUMPS)]
  set lines [split [string trimright [read $map_file] "\n"] "\n"]
  close $map_file
  set found 0
  set target [open $::out.csv w]
  foreach line $lines {
    set fields [split $line ","]
    if {[lindex $fields 0] eq $name} {
      lset fields $column $value
      set line [join $fields ","]
      set found 1
    }
    puts $target $line
  }
  close $target
  if {!$found} {
    error "no bump $name in the map"
  }
}

proc write_settings {text} {
  set target [open $::out.tcl w]
  puts $target "source [file normalize $::env(FAULT_SETTINGS)]"
  puts $target $text
  close $target
}

switch $::env(FAULT) {
  outline_wide {
    read_placed
    set die [$block getDieArea]
    $block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
    write_placed
  }
  outline_derived {
    write_settings "set east_channel 11.34"
  }
  macro_overlap {
    read_placed
    move u_cqe_stage_lo.u_macro 0 5.0
    write_placed
  }
  map_pins_west {
    read_placed
    turn u_qpn_map.u_macro R0
    write_placed
  }
  macro_turned {
    read_placed
    turn u_cqe_stage_lo.u_macro R180
    write_placed
  }
  slice_out_of_row {
    read_placed
    move u_slice2 0 2.7
    write_placed
  }
  slice_mirrored {
    read_placed
    turn u_slice1 MY
    write_placed
  }
  channel_west_wide {
    read_placed
    move u_qpn_map.u_macro -1.5 0
    write_placed
  }
  channel_between_wide {
    read_placed
    move u_slice3 1.0 0
    write_placed
  }
  rx_pin_north {
    read_placed
    move_pin rx_desc_valid north M5
    write_placed
  }
  cqe_pin_north {
    read_placed
    move_pin cqe_ready north M5
    write_placed
  }
  clock_pin_west {
    read_placed
    move_pin clk_core west M4
    write_placed
  }
  pin_above_m7 {
    read_placed
    set pin [lindex [[$block findBTerm {ahb_hrdata[0]}] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M8] {*}$coordinates
    write_placed
  }
  routing_above_m7 {
    write_settings "set max_signal_layer M8"
  }
  bump_wrong_supply {
    edit_bump bump_r1_c4 1 VDD_SW2
  }
  bump_short {
    edit_bump bump_r0_c1 1 VSS
  }
  bump_switched_elsewhere {
    edit_bump bump_r2_c1 1 VDD_SW0
  }
  bump_moved {
    edit_bump bump_r3_c0 2 20.074
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
