set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/physical.tcl
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc first_macro {} {
  foreach inst [$::block getInsts] {
    if {[$inst isBlock]} {
      return $inst
    }
  }
}

proc first_port {prefix} {
  foreach bterm [$::block getBTerms] {
    if {[string match $prefix* [$bterm getName]]} {
      return $bterm
    }
  }
}

switch $::env(FAULT) {
  macro_turned {
    set macro [first_macro]
    $macro setPlacementStatus PLACED
    $macro setOrient R90
    $macro setPlacementStatus FIRM
  }
  pin_south {
    set pin [lindex [[first_port desc_data] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [$box xMin]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
  }
  pin_layer {
    set pin [lindex [[first_port cpl_data] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] {*}$coordinates
  }
  logic_in_halo {
    set macro [first_macro]
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {[string match AO* [[$inst getMaster] getName]]} {
        break
      }
    }
    $inst setLocation [expr {[$box xMax] + $units}] [expr {[$box yMin] + 10 * $units}]
  }
  wide_die {
    set die [$block getDieArea]
    $block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMin] + 100 * $units}] [$die yMax]]
  }
  short_die {
    set die [$block getDieArea]
    $block setDieArea [odb::Rect x [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - 540 * $units / 1000}]]
  }
  chain_broken {
    foreach inst [$block getInsts] {
      set si [$inst findITerm SI]
      if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        $si disconnect
        break
      }
    }
  }
  plain_flop {
    foreach inst [$block getInsts] {
      if {[string match SDFHx1* [[$inst getMaster] getName]]} {
        break
      }
    }
    set name [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_def $::env(FAULT_OUT)
