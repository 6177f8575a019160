# Gate checks of the early stages. Each returns its faults, and
# stop_on_faults ends the stage with an error if any check found one.

proc check_unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set faults {}
  if {[regexp {There are ([0-9]+) unconstrained endpoints} $text -> count]} {
    set names {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend names $name
      }
    }
    lappend faults "$count unconstrained endpoints, among them [join [lrange $names 0 4] {, }]"
  }
  return $faults
}

# Macros stand inside the die, in an allowed orientation, apart from each
# other, and on the placement grid: the manufacturing grid, and the site
# width and row height counted from the die origin, so that the rows beside
# them stay whole.
proc check_macros {orients} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }
  set site [[lindex [$block getRows] 0] getSite]
  set x_step [$site getWidth]
  set y_step [$site getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name reaches outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    } elseif {($x - [$die xMin]) % $x_step || ($y - [$die yMin]) % $y_step} {
      lappend faults "$name at ($x, $y) is off the site grid"
    }
    if {[$inst getOrient] ni $orients} {
      lappend faults "$name stands in [$inst getOrient]"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  return $faults
}

# Every supply pin of every instance must sit on a supply net that the
# grid reaches, so global_connect runs first. Before detailed placement
# the grid check takes -floorplanning, which leaves out cells that are not
# yet on rows.
proc check_supply_pins {nets args} {
  global_connect
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on [join $nets { or }]"
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      lappend faults "$net: $message"
    }
  }
  return $faults
}

# Every SRAM clock pin is driven straight by a clock gate of its own
# wrapper: the read pin by the read gate, the write pin by the write gate,
# or both by the wrapper's one gate. A step that takes the pins off the
# tree and hangs them elsewhere would bypass the gates unseen.
proc check_sram_clock_gates {masters} {
  set faults {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![regexp {^(r|w)?clk$} $pin -> port]} {
        continue
      }
      incr pins
      set allowed [dict get {r {split.u_read_gate shared.u_gate} w {split.u_write_gate shared.u_gate} {} {u_gate}} $port]
      set net [$iterm getNet]
      set driver NULL
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver $other
          }
        }
      }
      if {$driver eq "NULL"} {
        lappend faults "[$inst getName]/$pin has no driver"
        continue
      }
      set gate [$driver getInst]
      set gate_name [$gate getName]
      set own 0
      foreach name $allowed {
        if {$gate_name eq "${wrapper}$name.u_icg"} {
          set own 1
        }
      }
      if {!$own || ![string match ICG* [[$gate getMaster] getName]] || [[$driver getMTerm] getName] ne "GCLK"} {
        lappend faults "[$inst getName]/$pin is driven by $gate_name ([[$gate getMaster] getName]), not by its own clock gate"
      }
    }
  }
  if {$pins == 0} {
    lappend faults "no SRAM clock pin found"
  }
  puts "check: $pins SRAM clock pins looked at"
  return $faults
}

proc stop_on_faults {stage faults} {
  foreach fault [lrange $faults 0 19] {
    puts "check: $fault"
  }
  if {[llength $faults]} {
    error "$stage: [llength $faults] faults in the stage checks"
  }
  puts "check: $stage passed"
}
