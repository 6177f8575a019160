# Names in the database escape the brackets of hierarchical names, the
# netlists do not.
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc eco_plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# every net with the pins on it, to find the nets that an edit touched
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc eco_changed_nets {before} {
  set after [eco_net_pins]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

proc eco_read_patch {path} {
  set cells {}
  set pins {}
  set rewires {}
  set endpoints {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      cell { lappend cells [lrange $fields 1 2] }
      pin { lappend pins [lrange $fields 1 3] }
      rewire { lappend rewires [lrange $fields 1 3] }
      endpoint { lappend endpoints [lrange $fields 1 2] }
      default { error "eco: unknown line in $path: $line" }
    }
  }
  close $file
  return [list $cells $pins $rewires $endpoints]
}

# net of a patch reference: a net of its own (new:), the net on a pin of the
# layout (db:INST/PIN), a port (port:) or a constant from a tie cell
proc eco_net {reference} {
  set block [ord::get_db_block]
  regexp {^([a-z]+):(.*)$} $reference -> kind name
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    db {
      set slash [string last / $name]
      set inst [eco_find_inst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for $reference"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        error "eco: no pin for $reference"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[regsub -all {[^A-Za-z0-9]+} $name _]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
    const {
      set master [[ord::get_db] findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set count [incr ::eco_ties]
      set tie [odb::dbInst_create $block $master eco_tie_$count]
      set net [odb::dbNet_create $block eco_tie_${count}_net]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::eco_added $tie
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The endpoint pin may sit behind hold buffers that repair put in front of
# it alone. The new logic enters ahead of them, so that they keep the delay
# they were put there for.
proc eco_chain_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [eco_load_count $net] != 1} {
      return $iterm
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc eco_endpoint_pin {target} {
  set block [ord::get_db_block]
  regexp {^([a-z]+):(.*)$} $target -> kind name
  if {$kind eq "pin"} {
    set slash [string last / $name]
    set inst [eco_find_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for endpoint $target"
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  }
  # an output port: the head of the buffers that drive it
  set bterm [$block findBTerm $name]
  set driver [eco_driver [$bterm getNet]]
  if {$driver eq "NULL"} {
    error "eco: nothing drives port $name"
  }
  return [[$driver getInst] findITerm A]
}

proc eco_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL)} [$master getName]]
}

# Gates whose output drives nothing any more go, and so on back through
# their inputs. State elements, ports and the supply stay.
proc eco_sweep {net_names} {
  set block [ord::get_db_block]
  set removed {}
  set work $net_names
  while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [eco_load_count $net] > 0} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[eco_sequential $inst]} {
      continue
    }
    set inputs {}
    set outputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
        if {[eco_load_count $pin_net] > 0} {
          set used 1
        }
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$pin_net getName]
      }
    }
    if {$used} {
      continue
    }
    lappend removed [list [eco_plain_name [$inst getName]] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    set work [concat $work $inputs]
  }
  return $removed
}

# Cells, their connections, the endpoints, then the sweep. Returns the new
# instances and the removed ones.
proc eco_apply {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [eco_read_patch $path] cells pins rewires endpoints
  set ::eco_added {}
  set ::eco_ties 0
  foreach cell $cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco: $name is already in the layout"
    }
    lappend ::eco_added [odb::dbInst_create $block $master $name]
  }

  # Nets that the floorplan keeps from repair, such as the slice outputs
  # ahead of their clamps, take no new pins either.
  foreach pin $pins {
    lassign $pin name pin_name reference
    set iterm [[$block findInst $name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin_name"
    }
    set net [eco_net $reference]
    if {[$net isDoNotTouch]} {
      error "eco: $name/$pin_name would join [$net getName], which the floorplan keeps as it is"
    }
    $iterm connect $net
  }

  # cells of the layout that stay in place with new inputs
  set released {}
  set rewired {}
  foreach rewire $rewires {
    lassign $rewire name pin_name reference
    set inst [eco_find_inst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name to rewire"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    set net [eco_net $reference]
    if {[$net isDoNotTouch] && $old ne $net} {
      error "eco: $name/$pin_name would join [$net getName], which the floorplan keeps as it is"
    }
    if {$old ne $net} {
      $iterm disconnect
      $iterm connect $net
      if {$old ne "NULL"} {
        lappend released [$old getName]
      }
    }
    dict set rewired $name 1
  }

  foreach endpoint $endpoints {
    lassign $endpoint target reference
    set head [eco_chain_head [eco_endpoint_pin $target]]
    set old [$head getNet]
    $head disconnect
    $head connect [eco_net $reference]
    if {$old ne "NULL"} {
      lappend released [$old getName]
    }
    puts "eco: $target now from $reference at [[$head getInst] getName]/[[$head getMTerm] getName]"
  }
  set removed [eco_sweep $released]
  puts "eco: [llength $::eco_added] cells added, [llength $removed] removed, [dict size $rewired] rewired in place,\
    [llength $endpoints] endpoints moved"
  return [list $::eco_added $removed]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the middle of the placed pins on its nets, over
# a few rounds for cells that meet only other new cells.
proc eco_place_new {insts} {
  set placed [dict create]
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $insts {
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[lsearch -exact $insts $neighbour] >= 0} {
            if {![dict exists $placed $neighbour]} {
              continue
            }
            lassign [dict get $placed $neighbour] nx ny
          } else {
            lassign [eco_center $neighbour] nx ny
          }
          set x [expr {$x + $nx}]
          set y [expr {$y + $ny}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        dict set placed $inst [list [expr {$x / $count}] [expr {$y / $count}]]
      }
    }
  }
  foreach inst $insts {
    if {![dict exists $placed $inst]} {
      error "eco: no placed neighbour for [$inst getName]"
    }
    lassign [dict get $placed $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# Fill and decap within reach of the new cells make room for them. Returns
# the names of what was taken out.
proc eco_clear_fill {insts reach_x reach_y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set dx [expr {round($reach_x * $units)}]
  set dy [expr {round($reach_y * $units)}]
  set windows {}
  foreach inst $insts {
    lassign [eco_center $inst] x y
    lappend windows [list [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}]]
  }
  set cleared {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend cleared [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $cleared
}

# Fill stays put while the new cells are legalized.
proc eco_legalize {start} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc eco_instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc eco_write_list {path rows} {
  set file [open $path w]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
}

# A full adder becomes two gates for SN and two for CON, in its own
# threshold flavour and at its own place, with the carry input on the last
# gate of SN. The new cells are returned for legalization.
proc eco_split_adder {inst} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [eco_plain_name [$inst getName]]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
  foreach pin {A B CI CON SN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set gates {}
  if {$net(SN) ne "NULL"} {
    set parity [odb::dbNet_create $block eco_split${name}parity]
    lappend gates [list sum XOR2x1 [list A $net(A) B $net(B) Y $parity]]
    lappend gates [list sn XNOR2x1 [list A $parity B $net(CI) Y $net(SN)]]
  }
  if {$net(CON) ne "NULL"} {
    set majority [odb::dbNet_create $block eco_split${name}majority]
    lappend gates [list carry MAJx2 [list A $net(A) B $net(B) C $net(CI) Y $majority]]
    lappend gates [list con INVx1 [list A $majority Y $net(CON)]]
  }
  set cells {}
  foreach gate $gates {
    lassign $gate role master_name pins
    set master [$db findMaster ${master_name}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "eco: no master ${master_name}_ASAP7_75t_$vt for $name"
    }
    set cell [odb::dbInst_create $block $master eco_split${name}$role]
    foreach {pin pin_net} $pins {
      [$cell findITerm $pin] connect $pin_net
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend cells $cell
  }
  puts "eco: full adder $name split into [join [lmap cell $cells {$cell getName}] {, }]"
  return $cells
}
