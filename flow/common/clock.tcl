# The tree builder puts every macro on a tree of its own, balanced apart
# from the registers, which clocks the SRAMs well before the logic around
# them and costs hold buffers at all their inputs. Their clock pins are
# therefore taken off before the tree is built and put back afterwards at
# the depth of the register leaves next to them.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
        lappend detached [list $iterm [$net getName]]
      }
    }
  }
  foreach item $detached {
    [lindex $item 0] disconnect
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || ![$iterm isInputSignal]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# true where only buffers and inverters stand between the net and the port
proc ungated_clock_net {net root} {
  while {[$net getName] ne $root} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

# A leaf is a net that a tree buffer drives and that reaches register clock
# pins with no clock gate above it. Each macro takes the leaf whose driver
# stands nearest its clock pins, and a buffer of its own beside the pins,
# fed from the same net as that leaf's driver, so that the SRAM is clocked
# with the registers beside it. The SRAM clock pins load 25 fF each, which
# a leaf already driving its registers cannot take as well.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set roots [lsort -unique [lmap item $detached {lindex $item 1}]]
  set leaves {}
  foreach net [$block getNets] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[register_clock_pin $iterm]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    foreach root $roots {
      if {[ungated_clock_net $net $root]} {
        lappend leaves [list $root $driver {*}[box_center [$driver getBBox]]]
      }
    }
  }

  set pins_by_macro [dict create]
  foreach item $detached {
    lassign $item iterm root
    dict lappend pins_by_macro [list [$iterm getInst] $root] $iterm
  }

  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  dict for {key iterms} $pins_by_macro {
    lassign $key inst root
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [box_center [$iterm getBBox]] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
    }

    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_root driver leaf_x leaf_y
      if {$leaf_root ne $root} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no leaf of the $root tree found"
    }
    set parent NULL
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} {
        set parent [$iterm getNet]
      }
    }

    set name "[string map {. _} [$inst getName]]_clock"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $parent
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    puts [format "clock: %s on %s beside %s, fed from %s %.1f um away" [$inst getName] $name \
      [$best getName] [$parent getName] [expr {$best_distance / double($units)}]]
  }
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
