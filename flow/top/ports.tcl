# Sign-off wants nothing but buffers between a port and the logic. A port
# whose net reaches any other cell gets a buffer of its own beside the pin,
# and the buffer joins the fence of the cells it feeds. Clock ports are left
# to the tree, inverters count as buffers, and tie cells need none.
proc buffer_bare_ports {master_name clock_ports} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    set bare 0
    foreach iterm $iterms {
      if {![regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }

    set name "port_buffer_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    set group NULL
    foreach iterm $iterms {
      if {[[$iterm getInst] getGroup] ne "NULL"} {
        set group [[$iterm getInst] getGroup]
      }
      # a clamp keeps its cell; only the net after it moves to the buffer
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $inst setDoNotTouch $kept
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "ports: $count buffers put at ports that met logic"
}
