# The layout tool's timing model writer leaves out the full adder's arc from
# CON to SN, so a port whose worst path takes that arc reads optimistic in
# the level's model. Each such adder is split into plain gates, in and out
# of every port, until no worst port path takes the arc.

proc split_full_adder {inst} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set full_name [$inst getName]
  set name [string map {\\[ [ \\] ] / _ . _} $full_name]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
  foreach pin {A B CI CON SN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst

  set gates {}
  if {$net(SN) ne "NULL"} {
    set parity [odb::dbNet_create $block split${name}parity]
    lappend gates [list sum XOR2x1 [list A $net(A) B $net(B) Y $parity]]
    lappend gates [list sn XNOR2x1 [list A $parity B $net(CI) Y $net(SN)]]
  }
  if {$net(CON) ne "NULL"} {
    set majority [odb::dbNet_create $block split${name}majority]
    lappend gates [list carry MAJx2 [list A $net(A) B $net(B) C $net(CI) Y $majority]]
    lappend gates [list con INVx1 [list A $majority Y $net(CON)]]
  }
  set cells {}
  foreach gate $gates {
    lassign $gate role master_name pins
    set master [$db findMaster ${master_name}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "adders: no master ${master_name}_ASAP7_75t_$vt for $name"
    }
    set cell [odb::dbInst_create $block $master split${name}$role]
    foreach {pin pin_net} $pins {
      [$cell findITerm $pin] connect $pin_net
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend cells [$cell getName]
  }
  puts "adders: $full_name split into [join $cells {, }]"
  return $cells
}

# adders whose CON to SN arc lies on a port's worst path, with the ports
proc port_path_adders {} {
  set adders [dict create]
  set ends {}
  foreach port [all_inputs -no_clocks] {
    lappend ends [list -rise_from $port] [list -fall_from $port]
  }
  foreach port [all_outputs] {
    lappend ends [list -rise_to $port] [list -fall_to $port]
  }
  foreach end $ends {
    lassign $end edge port
    foreach path [find_timing_paths $edge $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[regexp {^(.*)/SN$} $pin -> cell] && $previous eq "$cell/CON"} {
          dict lappend adders $cell [get_full_name $port]
        }
        set previous $pin
      }
    }
  }
  return $adders
}

# Splits in rounds; parasitics_command estimates the wires after each.
proc split_port_adders {parasitics_command} {
  set block [ord::get_db_block]
  set split 0
  for {set round 1} {1} {incr round} {
    eval $parasitics_command
    set adders [port_path_adders]
    if {![dict size $adders]} {
      break
    }
    if {$round > 4} {
      error "adders: worst port paths still run from CON to SN at [join [dict keys $adders] {, }]"
    }
    dict for {cell ports} $adders {
      puts "adders: round $round, $cell on the worst path of [join [lsort -unique $ports] {, }]"
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $cell]]
      }
      split_full_adder $inst
      incr split
    }
    detailed_placement
  }
  puts "adders: $split full adders split off the ports' worst paths"
  return $split
}
