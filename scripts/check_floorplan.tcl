set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/physical.tcl
source $::env(CHECK_SETTINGS)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc verdict {name faults detail} {
  if {[llength $faults] == 0} {
    puts "pass $name: $detail"
    incr ::passed
  } else {
    set shown [join [lrange $faults 0 9] {; }]
    if {[llength $faults] > 10} {
      append shown " and [expr {[llength $faults] - 10}] more"
    }
    puts "FAIL $name: $shown"
    incr ::failed
  }
}

proc um {value} {
  return [format %.3f [expr {$value / $::units}]]
}

# DEF escapes the brackets of bus bits
proc find_port {name} {
  foreach bterm [$::block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  return NULL
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob $name {
    TAPCELL* { return tap }
    TIE* { return tie }
    BUF* - INV* - HB* - CKINV* { return buffer }
    FILLER* - DECAP* { return fill }
    SDF* - DFF* - DHL* - DLL* { return flop }
  }
  return logic
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# outline
set width [expr {[$die dx] / $units}]
set height [expr {[$die dy] / $units}]
set faults {}
if {$width > $max_width + 1e-6 || $width < $min_width - 1e-6} {
  lappend faults "width [um [$die dx]] um is outside $min_width to $max_width um"
}
if {$height / $width > $max_aspect + 1e-6 || $height / $width < $min_aspect - 1e-6} {
  lappend faults [format "aspect %.3f is outside %.2f to %.2f" [expr {$height / $width}] $min_aspect $max_aspect]
}
if {[info exists frozen_outline]} {
  lassign $frozen_outline frozen_width frozen_height
  if {abs($width - $frozen_width) > 1e-6 || abs($height - $frozen_height) > 1e-6} {
    lappend faults [format "die %.3f x %.3f um is not the frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
  }
}
verdict outline $faults [format "%.3f x %.3f um, aspect %.3f" $width $height [expr {$height / $width}]]

# utilization of the placed slice
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[kind $master] ne "fill"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
lassign $utilization_band low high
set faults {}
if {$utilization < $low || $utilization > $high} {
  lappend faults [format "%.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}
verdict utilization $faults [format "%.1f%% of the core" [expr {100 * $utilization}]]

# pins on the north edge, on the pin layer, in interface order
set faults {}
set positions {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend faults "supply pin $name on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
    continue
  }
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $pin_layer} {
        lappend faults "$name on $layer"
      }
      if {[$box yMax] != [$die yMax]} {
        lappend faults "$name at [um [$box xMin]] [um [$box yMin]] is off the north edge"
      }
      set group -1
      foreach prefix $pin_order {
        if {[string match $prefix* $name]} {
          set group [lsearch -exact $pin_order $prefix]
          break
        }
      }
      lappend positions [list [$box xMin] $group $name]
    }
  }
}
set last -1
foreach item [lsort -integer -index 0 $positions] {
  lassign $item x group name
  if {$group < 0} {
    lappend faults "$name is in no interface group"
  } elseif {$group < $last} {
    lappend faults "$name at [um $x] um breaks the interface order"
  }
  set last [expr {max($last, $group)}]
}
if {$supply_pins == 0} {
  lappend faults "no supply pins"
}
verdict pins $faults "[llength $positions] signal pins on the north edge on $pin_layer, supply pins on $supply_pin_layer"

# macros: count, orientation, placement grid
set faults {}
set expected [dict create $state_macro 2 $ring_macro 4]
set found [dict create]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach inst $macros {
  set name [$inst getName]
  dict incr found [[$inst getMaster] getName]
  if {[$inst getOrient] ni $macro_orients} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend faults "$name at [um [$box xMin]] [um [$box yMin]] is off the site and row grid"
  }
}
foreach master [dict keys $expected] {
  if {![dict exists $found $master] || [dict get $found $master] != [dict get $expected $master]} {
    lappend faults "expected [dict get $expected $master] of $master"
  }
}
verdict macros $faults "[llength $macros] macros, orientations $macro_orients, on sites and rows"

# halos on the pin side hold only taps, ties and buffers
# On a final layout that an ECO patched, only the cells that it added are
# held to this, since the clock tree and its repair put cells there by design.
set halo_cells $cells
if {[info exists ::env(CHECK_ADDED_CELLS)]} {
  set file [open $::env(CHECK_ADDED_CELLS)]
  set added [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set added [lindex [split $line "\t"] 0] 1
  }
  close $file
  if {[dict size $added] == 0} {
    error "halos: $::env(CHECK_ADDED_CELLS) names no cell"
  }
  set halo_cells [lmap cell $cells {expr {[dict exists $added [$cell getName]] ? $cell : [continue]}}]
  if {[llength $halo_cells] != [dict size $added]} {
    error "halos: [expr {[dict size $added] - [llength $halo_cells]}] added cells are not in the layout"
  }
}
set faults {}
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst $macros {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      lappend sides left
    } elseif {[$pin xMax] == [$box xMax]} {
      lappend sides right
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1 || $sides eq "inside"} {
    lappend faults "[$inst getName] has pins on $sides"
    continue
  }
  set reach [expr {round($halo_width * $units)}]
  if {$sides eq "left"} {
    set halo [odb::Rect x [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set halo [odb::Rect x [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= [$halo xMin] && [$blockage xMax] >= [$halo xMax]
        && [$blockage yMin] <= [$halo yMin] && [$blockage yMax] >= [$halo yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults "[$inst getName] has no blockage over its $sides halo"
  }
  foreach cell $halo_cells {
    if {[kind [$cell getMaster]] in {tap tie buffer fill}} {
      continue
    }
    if {[overlap [$cell getBBox] $halo]} {
      lappend faults "[$cell getName] ([[$cell getMaster] getName]) in the halo of [$inst getName]"
    }
  }
}
verdict halos $faults "[format %.2f $halo_width] um on the pin side of each macro, taps, ties and buffers only"

# channels: rows beside a macro are long enough for taps, gaps without rows
# are narrow
set faults {}
set near [expr {round(0.5 * $units)}]
set min_row [expr {round($min_row_beside_macro * $units)}]
set max_gap [expr {round($max_plain_channel * $units)}]
set rows [lmap row [$block getRows] {$row getBBox}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach row $rows {
    if {[$row yMin] >= [$box yMax] || [$row yMax] <= [$box yMin]} {
      continue
    }
    set beside [expr {abs([$row xMin] - [$box xMax]) <= $near || abs([$row xMax] - [$box xMin]) <= $near}]
    if {$beside && [$row dx] < $min_row} {
      lappend faults "row of [um [$row dx]] um beside [$inst getName] at y [um [$row yMin]]"
    }
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {$first eq $second} {
      continue
    }
    if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] && [$b xMin] >= [$a xMax]} {
      set gap [odb::Rect x [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$b yMin] >= [$a yMax]} {
      set gap [odb::Rect x [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    } else {
      continue
    }
    set blocked 0
    foreach other $macros {
      if {$other ne $first && $other ne $second && [overlap [$other getBBox] $gap]} {
        set blocked 1
      }
    }
    if {$blocked || [$gap dx] <= $max_gap && [$gap dy] <= $max_gap} {
      continue
    }
    set used 0
    foreach row $rows {
      if {[overlap $row $gap]} {
        set used 1
      }
    }
    if {!$used} {
      lappend faults "empty channel of [um [$gap dx]] x [um [$gap dy]] um between [$first getName] and [$second getName]"
    }
  }
}
verdict channels $faults "rows beside macros at least $min_row_beside_macro um, empty gaps at most $max_plain_channel um"

# scan chains from scan_in[i] to scan_out[i]
# Follows a net through buffers and inverters to the given pin of the flops
# and to the scan outputs.
proc downstream {net pin_name} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[string match scan_out* $name]} {
      lappend found [list port $name]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[kind [$inst getMaster]] eq "buffer"} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[downstream [$out getNet] $pin_name]
        }
      }
    } elseif {$pin eq $pin_name} {
      lappend found [list flop $inst]
    }
  }
  return $found
}

# Spares stay off the chains: their SI and SE, and a spare clock gate's CLK,
# are driven by spare tie cells, and a spare flop's CLK by the ungated tree.
proc spare_tied {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[$other isOutputSignal] && [string match TIELO* [[$inst getMaster] getName]]
        && [string match spare_*_tie* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc ungated_clock {iterm} {
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_core"} {
        return 1
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return 0
}

set faults {}
set scan_flops 0
set plain_flops {}
set spare_flops 0
set spare_gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    if {[kind [$inst getMaster]] eq "flop"} {
      incr spare_flops
      foreach pin {SI SE} {
        if {![spare_tied [$inst findITerm $pin]]} {
          lappend faults "spare [$inst getName] has $pin off its tie"
        }
      }
      if {![ungated_clock [$inst findITerm CLK]]} {
        lappend faults "spare [$inst getName] is not on the ungated clk_core tree"
      }
    } elseif {[string match ICG* $master]} {
      incr spare_gates
      foreach pin {CLK SE} {
        if {![spare_tied [$inst findITerm $pin]]} {
          lappend faults "spare [$inst getName] has $pin off its tie"
        }
      }
    }
    continue
  }
  if {[kind [$inst getMaster]] ne "flop"} {
    continue
  }
  if {[regexp $scan_flop_pattern $master]} {
    incr scan_flops
  } else {
    lappend plain_flops [$inst getName]
  }
}
foreach name $plain_flops {
  lappend faults "$name is not a scan flop"
}
set on_chain [dict create]
set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [find_port "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend faults "no port scan_in\[$chain\]"
    continue
  }
  set next [downstream [$port getNet] SI]
  set length 0
  set last ""
  while {1} {
    if {[llength $next] != 1} {
      set names [lmap item $next {expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}}]
      lappend faults "chain $chain goes on to [llength $next] places after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] ($names)"
      break
    }
    lassign [lindex $next 0] type object
    if {$type eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $object"
      }
      break
    }
    if {[dict exists $on_chain $object]} {
      lappend faults "chain $chain meets [$object getName] twice"
      break
    }
    dict set on_chain $object $chain
    if {[string match spare_* [$object getName]]} {
      lappend faults "chain $chain passes spare [$object getName]"
    } else {
      incr chained
    }
    incr length
    set last $object
    set next [downstream [[$object findITerm QN] getNet] SI]
  }
  if {$last ne "" && [regexp $sync_first_stage_pattern [$last getName]]} {
    lappend faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
if {$chained != $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
set gates 0
foreach inst $cells {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr gates
  }
}
set enabled_flops 0
set enabled_gates 0
foreach item [downstream [[find_port scan_en] getNet] SE] {
  set inst [lindex $item 1]
  if {[string match spare_* [$inst getName]]} {
    lappend faults "scan_en reaches spare [$inst getName]"
  } elseif {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    incr enabled_flops
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    incr enabled_gates
  }
}
if {$enabled_flops != $scan_flops || $enabled_gates != $gates} {
  lappend faults "scan_en reaches $enabled_flops of $scan_flops scan flops and $enabled_gates of $gates clock gates"
}
verdict scan $faults "$scan_flops scan flops in $scan_chains chains of [join $lengths {, }], scan_en at every scan flop and $gates clock gates;\
 $spare_flops spare flops and $spare_gates spare clock gates off the chains, tied low"

# routing layers
set faults {}
set limits [read [open $::env(CHECK_LIMITS)]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
  lappend faults "no routing top_layer in the limits"
} elseif {$top_layer ne $max_signal_layer} {
  lappend faults "flow routes signals to $max_signal_layer, the limit is $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing $faults "signals up to $max_signal_layer"

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
