# The tree builder would take each SRAM clock gate for a gate of the
# registers and hang the macro pins on its tree as sinks, which clocks every
# macro a gate delay after the logic around it. The gates' clock pins are
# therefore taken off before the tree is built and put back afterwards at
# the depth of the register leaves next to them, so that the macro pin, not
# the gate's clock pin, is balanced with the registers.
proc detach_sram_gates {masters} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {![sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
        continue
      }
      set gate [net_driver $net]
      if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
      }
      dict set gates [$gate getName] [list $inst $gate]
    }
  }

  set detached {}
  dict for {name item} $gates {
    lassign $item inst gate
    set clock_pin [$gate findITerm CLK]
    lappend detached [list $inst $gate [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
  puts "clock: [llength $detached] SRAM clock gates taken off the tree"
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
# stands nearest its clock pins, and its gates are fed from the same net as
# that leaf's driver, so that the macro pins are clocked with the registers
# beside them. Both gates of a macro share that feed. Each gate is placed
# at the macro pin that it drives and takes the clock cells' threshold
# flavour.
proc attach_sram_gates {detached gate_master} {
  set block [ord::get_db_block]
  set roots [lsort -unique [lmap item $detached {lindex $item 2}]]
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

  set gates_by_macro [dict create]
  foreach item $detached {
    lassign $item inst gate root
    dict lappend gates_by_macro [list $inst $root] $gate
  }

  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    error "clock: no cell $gate_master"
  }
  dict for {key gates} $gates_by_macro {
    lassign $key inst root
    set pins {}
    foreach gate $gates {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
          lappend pins $iterm
        }
      }
    }
    lassign [pins_center $pins] x y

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

    foreach gate $gates {
      set gate_pins {}
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
          lappend gate_pins $iterm
        }
      }
      lassign [pins_center $gate_pins] gate_x gate_y
      $gate swapMaster $master
      $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
      $gate setPlacementStatus PLACED
      [$gate findITerm CLK] connect $parent
      puts [format "clock: %s beside %s, fed from %s as the leaf %s, %.1f um away" [$gate getName] \
        [$inst getName] [$parent getName] [$best getName] [expr {$best_distance / double($units)}]]
    }
  }
}

proc pins_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [box_center [$iterm getBBox]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  return [list $x $y]
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
