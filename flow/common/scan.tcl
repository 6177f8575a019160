# The kit's scan flop SDFH has only QN, like DFFHQN, so a plain flop becomes
# its scan twin under the same name, with the same connections. DFFHQx4 has
# Q: its twin gets an inverter behind QN. Chains therefore invert at every
# stage. The masters differ in pin count, so each flop is made anew.
proc replace_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set replaced 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQ(N?)x([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> complement drive vt]} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm [expr {$complement eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    $inst setLocation {*}$location
    [$inst findITerm D] connect $data
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $scan_enable
    if {$complement eq "N"} {
      if {$output ne "NULL"} {
        [$inst findITerm QN] connect $output
      }
    } else {
      set inner [odb::dbNet_create $block ${name}_qn]
      [$inst findITerm QN] connect $inner
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
      $inverter setLocation {*}$location
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect $output
      incr inverted
    }
    incr replaced
  }

  # clock gates whose test enable synthesis tied off open in shift
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && $net eq $scan_enable} {
      continue
    }
    if {$net ne "NULL" && ![tie_net $net]} {
      continue
    }
    $enable disconnect
    $enable connect $scan_enable
    if {$net ne "NULL"} {
      remove_unloaded_tie $net
    }
    incr gates
  }
  puts "scan: $replaced flops replaced ($inverted with an inverter), $gates clock gates opened by $scan_enable_port"
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded_tie {net} {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders instances in a serpentine of horizontal bands, from the top band down.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {-int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Chains are stitched by location after a first global placement. The scan
# flops are cut into vertical strips of equal count, one chain each. A chain
# runs down the west half of its strip and back up the east half, so that it
# starts and ends near its ports on the north edge.
proc stitch_scan_chains {chain_count flop_pattern sync_pattern} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band [expr {round(1.08 * $units)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match {spare_[gc][0-9][0-9]_*} [$inst getName]]} {
      continue
    }
    if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
      lappend flops [list [lindex [center $inst] 0] $inst]
    }
  }
  set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
  set total [llength $flops]
  if {$total < 2 * $chain_count} {
    error "scan: only $total scan flops for $chain_count chains"
  }

  set lengths {}
  set wire 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [serpentine [lrange $strip 0 [expr {$half - 1}]] $band]
    set up [lreverse [serpentine [lrange $strip $half end] $band]]
    set order [concat $down $up]

    # a chain must not end on the first stage of a synchronizer
    if {[regexp $sync_pattern [[lindex $order end] getName]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![regexp $sync_pattern [[lindex $order $index] getName]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: chain $chain holds synchronizer stages only"
      }
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # the RTL ties the scan output low, the chain now drives it
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      $port disconnect
      if {[$tied getName] eq [$port getName]} {
        $tied rename "[$port getName]_tied"
      }
      remove_unloaded_tie $tied
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set out [odb::dbNet_create $block [$port getName]]
    $port connect $out
    [$buffer findITerm Y] connect $out
    lappend lengths [llength $order]
    for {set index 1} {$index < [llength $order]} {incr index} {
      lassign [center [lindex $order [expr {$index - 1}]]] x0 y0
      lassign [center [lindex $order $index]] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  puts [format "scan: %d flops in %d chains of %s, %.0f um from flop to flop" \
    $total $chain_count [join $lengths {, }] [expr {$wire / double($units)}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan enable reaches every scan flop, so it gets a tree of its own:
# loads in serpentine order, a buffer for each run of fanout loads, placed
# at their centre, and so on up to the port.
proc buffer_scan_enable {port fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
  set root [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  set before [llength $loads]
  set level 0
  while {[llength $loads] > $fanout} {
    set by_inst [dict create]
    foreach iterm $loads {
      dict set by_inst [$iterm getInst] $iterm
    }
    set insts [serpentine [dict keys $by_inst] $band]
    set next {}
    for {set first 0} {$first < [llength $insts]} {incr first $fanout} {
      set name "scan_enable_buffer_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      set group [lrange $insts $first [expr {$first + $fanout - 1}]]
      foreach inst $group {
        set iterm [dict get $by_inst $inst]
        $iterm disconnect
        $iterm connect $net
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
  }
  puts "scan: $port drove $before loads, $level levels of buffers added"
}
