set root [file dirname [file dirname [file normalize [info script]]]]
source $::env(CHECK_SETTINGS)
source $root/flow/common/physical.tcl
read_lef $::env(CHECK_SLICE_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set passed 0
set failed 0

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc row {item measured limit faults} {
  if {[llength $faults] == 0} {
    set result pass
    incr ::passed
  } else {
    set result FAIL
    incr ::failed
  }
  puts [format "%-6s  %-30s  %-58s  %s" $result $item $measured $limit]
  foreach fault [lrange $faults 0 9] {
    puts "      $fault"
  }
  if {[llength $faults] > 10} {
    puts "      and [expr {[llength $faults] - 10}] more"
  }
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no LEF macro $name"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [format "x %.3f y %.3f %s" [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

proc pin_sides {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] == [$box xMax]} {
      lappend sides east
    } elseif {[$pin xMin] == [$box xMin]} {
      lappend sides west
    } elseif {[$pin yMax] == [$box yMax]} {
      lappend sides north
    } elseif {[$pin yMin] == [$box yMin]} {
      lappend sides south
    } else {
      lappend sides inside
    }
  }
  return [lsort -unique $sides]
}

proc bounds {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc within {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

puts [format "%-6s  %-30s  %-58s  %s" result item measured limit]

# outline as the floorplan derives it
lassign [master_size $slice_macro] slice_width slice_height
lassign [master_size $map_macro] map_width map_height
set core_left $core_margin
set core_bottom $core_margin
set map_x [expr {$core_left + $west_channel}]
set slice0_x [snap [expr {$map_x + $map_width + $map_channel}] 0.432]
set core_right [snap [expr {$slice0_x + ([llength $slice_names] - 1) * $slice_pitch + $slice_width + $east_channel}] 0.054]
set top_bump_y [expr {$core_bottom + $slice_height / 2 + 2.5 * $bump_pitch}]
set core_top [expr {max($top_bump_y + $bump_pad / 2 + 0.5 - $core_margin, $core_bottom + $map_height + $map_channel)}]
set core_top [expr {$core_bottom + ceil(($core_top - $core_bottom) / $row_height) * $row_height}]
set derived [list [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]]

set faults {}
if {![info exists frozen_outline]} {
  lappend faults "the settings name no frozen outline"
  set frozen_outline {0 0}
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend faults [format "die origin at %.3f %.3f, not 0 0" [um [$die xMin]] [um [$die yMin]]]
}
foreach {name outline} [list frozen $frozen_outline derived $derived] {
  lassign $outline width height
  if {[dbu $width] != [$die dx] || [dbu $height] != [$die dy]} {
    lappend faults [format "die is not the %s %.3f x %.3f um" $name $width $height]
  }
}
row outline [format "%.3f x %.3f um" [um [$die dx]] [um [$die dy]]] \
  [format "frozen %.3f x %.3f, derived %.3f x %.3f um" {*}$frozen_outline {*}$derived] $faults

# macro set
set upright {R0 MY}
set macros {}
set maps {}
set staging {}
set slices {}
set faults {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  lappend macros $inst
  set master [[$inst getMaster] getName]
  if {$master eq $map_macro} {
    lappend maps $inst
  } elseif {$master eq $staging_macro} {
    lappend staging $inst
  } elseif {$master eq $slice_macro} {
    lappend slices $inst
  } else {
    lappend faults "[$inst getName] is a $master, which the top does not hold"
  }
  if {![within [bounds [$inst getBBox]] [bounds $die]]} {
    lappend faults "[$inst getName] leaves the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is not fixed"
  }
}
foreach {found count master} [list $maps 1 $map_macro $staging 2 $staging_macro $slices [llength $slice_names] $slice_macro] {
  if {[llength $found] != $count} {
    lappend faults "[llength $found] of $master, expected $count"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    if {[overlap [bounds [$first getBBox]] [bounds [$second getBBox]]]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
row macros "[llength $maps] $map_macro, [llength $staging] $staging_macro, [llength $slices] $slice_macro" \
  "1, 2 and [llength $slice_names], inside the die, apart" $faults

# qpn map at the west end, pins east
foreach inst $maps {
  set box [$inst getBBox]
  set sides [pin_sides $inst]
  set faults {}
  if {[$inst getOrient] ni $upright} {
    lappend faults "turned [$inst getOrient]"
  }
  if {$sides ne "east"} {
    lappend faults "pins face [join $sides { and }]"
  }
  foreach other $macros {
    if {$other ne $inst && [[$other getBBox] xMin] < [$box xMax]} {
      lappend faults "[$other getName] is not east of it"
    }
  }
  row "map [$inst getName]" "[location_of $inst], pins [join $sides { and }]" "westmost, R0 or MY, pins east" $faults
}

# staging SRAMs in the north-east corner
# Their origin is snapped down to the M5 strap grid, so the east gap may
# exceed the east channel by up to one strap pitch.
set east_limit [expr {$east_channel + $m5_strap_pitch}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging] {
  set box [$inst getBBox]
  set sides [pin_sides $inst]
  set east_gap [expr {$core_right - [um [$box xMax]]}]
  set faults {}
  if {[$inst getOrient] ni $upright} {
    lappend faults "turned [$inst getOrient]"
  }
  if {$sides ne "east"} {
    lappend faults "pins face [join $sides { and }]"
  }
  if {2 * [$box yMin] < [$die yMin] + [$die yMax]} {
    lappend faults [format "bottom at %.3f um, south of the middle" [um [$box yMin]]]
  }
  if {$east_gap > $east_limit + 1e-6 || $east_gap < 0} {
    lappend faults [format "%.3f um from the east core edge" $east_gap]
  }
  row "staging [$inst getName]" [format "%s, pins %s, east gap %.3f um" [location_of $inst] [join $sides { and }] $east_gap] \
    [format "north half, east gap 0 to %.3f um, R0 or MY, pins east" $east_limit] $faults
}

# slices in one row along the south edge
set tolerance [[$tech findLayer $vertical_pin_layer] getPitch]
set row_slices {}
set previous NULL
foreach name $slice_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_macro} {
    row "slice $name" missing "$slice_macro" [list "no $slice_macro named $name"]
    set previous NULL
    continue
  }
  lappend row_slices $inst
  set box [$inst getBBox]
  set measured [location_of $inst]
  set limit [format "y %.3f, R0" $core_bottom]
  set faults {}
  if {[$box yMin] != [dbu $core_bottom]} {
    lappend faults [format "bottom at %.3f um, off the south core edge" [um [$box yMin]]]
  }
  if {[$inst getOrient] ne "R0"} {
    lappend faults "turned [$inst getOrient]"
  }
  if {$previous ne "NULL"} {
    set pitch [expr {[$box xMin] - [[$previous getBBox] xMin]}]
    append measured [format ", pitch %.3f" [um $pitch]]
    append limit [format ", pitch %.3f +- %.3f um" $slice_pitch [um $tolerance]]
    if {abs($pitch - [dbu $slice_pitch]) > $tolerance} {
      lappend faults [format "%.3f um east of %s" [um $pitch] [$previous getName]]
    }
  }
  row "slice $name" $measured $limit $faults
  set previous $inst
}

# channels beside the slices
# Outer channels end at the nearest macro beside the slice or at the core
# edge. The margin between core and die belongs to no channel.
proc channel {item width {to ""}} {
  set faults {}
  if {$width > $::max_plain_channel + 1e-6} {
    lappend faults [format "%.3f um is wider than %.3f um" $width $::max_plain_channel]
  }
  if {$width < 0} {
    lappend faults "the macros overlap"
  }
  set measured [format "%.3f um" $width]
  if {$to ne ""} {
    append measured " to $to"
  }
  row $item $measured [format "at most %.3f um" $::max_plain_channel] $faults
}

proc beside {inst direction} {
  set box [$inst getBBox]
  set nearest ""
  foreach other $::macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$direction eq "west" && [$other_box xMax] <= [$box xMax]} {
      set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
    } elseif {$direction eq "east" && [$other_box xMin] >= [$box xMin]} {
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
    } else {
      continue
    }
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap [$other getName]]
    }
  }
  return $nearest
}

if {[llength $row_slices] > 0} {
  set first [lindex $row_slices 0]
  set nearest [beside $first west]
  if {$nearest eq ""} {
    set nearest [list [expr {[um [[$first getBBox] xMin]] - $core_left}] "the core edge"]
  }
  channel "channel west of [$first getName]" {*}$nearest
}
foreach left [lrange $row_slices 0 end-1] right [lrange $row_slices 1 end] {
  set width [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  channel "channel [$left getName] to [$right getName]" $width
}
if {[llength $row_slices] > 0} {
  set last [lindex $row_slices end]
  set nearest [beside $last east]
  if {$nearest eq ""} {
    set nearest [list [expr {$core_right - [um [[$last getBBox] xMax]]}] "the core edge"]
  }
  channel "channel east of [$last getName]" {*}$nearest
}

# pins by interface edge
# Clocks and resets enter on the north edge with the spine's interfaces.
set edges [list \
  west [list {rx_desc_*} $horizontal_pin_layer] \
  east [list {cqe_*} $horizontal_pin_layer] \
  north [list {wqe_post_* rtx_req_* ahb_* pwr_sw_* scan_* test_mode clk_core rst_n hclk hresetn} $vertical_pin_layer]]
set counts [dict create west 0 east 0 north 0]
set totals [dict create west 0 east 0 north 0]
set pin_faults [dict create west {} east {} north {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set edge ""
  dict for {side expected} $edges {
    foreach pattern [lindex $expected 0] {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    dict lappend pin_faults north "$name is in no interface"
    continue
  }
  dict incr totals $edge
  set layer [lindex [dict get $edges $edge] 1]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] == 0} {
    dict lappend pin_faults $edge "$name has no pin"
    continue
  }
  set good 1
  foreach box $boxes {
    set on_edge [switch $edge {
      west {expr {[$box xMin] == [$die xMin]}}
      east {expr {[$box xMax] == [$die xMax]}}
      north {expr {[$box yMax] == [$die yMax]}}
    }]
    if {!$on_edge} {
      dict lappend pin_faults $edge [format "%s at %.3f %.3f is off the %s edge" $name [um [$box xMin]] [um [$box yMin]] $edge]
      set good 0
    }
    if {[[$box getTechLayer] getName] ne $layer} {
      dict lappend pin_faults $edge "$name on [[$box getTechLayer] getName]"
      set good 0
    }
  }
  if {$good} {
    dict incr counts $edge
  }
}
dict for {edge expected} $edges {
  lassign $expected patterns layer
  set faults [dict get $pin_faults $edge]
  if {[dict get $totals $edge] == 0} {
    lappend faults "no port of [join $patterns {, }]"
  }
  row "pins $edge" "[dict get $counts $edge] of [dict get $totals $edge] on the $edge edge on $layer" \
    "[join $patterns { }] on the $edge edge, $layer" $faults
}

# routing layers
set limits_file [open $::env(CHECK_LIMITS)]
set limits [read $limits_file]
close $limits_file
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
  error "no routing top_layer in $::env(CHECK_LIMITS)"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

set faults {}
set settings_layers {}
foreach setting {min_signal_layer max_signal_layer min_clock_layer clock_estimate_layer horizontal_pin_layer vertical_pin_layer} {
  if {![info exists $setting]} {
    if {$setting eq "max_signal_layer"} {
      lappend faults "no $setting in the settings"
    }
    continue
  }
  set layer [set $setting]
  set level [[$tech findLayer $layer] getRoutingLevel]
  lappend settings_layers "$setting $layer"
  if {$level > $top_level} {
    lappend faults "$setting is $layer"
  }
}
set recorded [$block getMaxRoutingLayer]
if {$recorded > 0} {
  set recorded_name [[$tech findRoutingLayer $recorded] getName]
  if {$recorded > $top_level} {
    lappend faults "the design records routing up to $recorded_name"
  }
  set record "design records up to $recorded_name"
} else {
  set record "design records none"
}
row "routing settings" "signals $min_signal_layer to $max_signal_layer, $record" "$top_layer (sign-off limit)" $faults

set faults {}
set highest 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set highest [expr {max($highest, $level)}]
      if {$level > $top_level} {
        lappend faults "[string map {\\ {}} [$bterm getName]] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set highest_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "none"}]
row "routing pins" "highest signal pin on $highest_name" "$top_layer (sign-off limit)" $faults

# scan chains of the top
# A chain is followed from its scan_in through buffers and inverters to SI
# pins and on from each flop's QN. The slices' own chains are not followed.
proc scan_port {name} {
  foreach bterm [$::block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  return NULL
}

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
    if {[regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[downstream [$out getNet] $pin_name]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq $pin_name} {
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
set spare_faults {}
set scan_flops 0
set plain_flops 0
set gates 0
set spare_flops 0
set spare_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set spare [string match spare_* [$inst getName]]
  if {[regexp $scan_flop_pattern $master]} {
    if {!$spare} {
      incr scan_flops
      continue
    }
    incr spare_flops
    foreach pin {SI SE} {
      if {![spare_tied [$inst findITerm $pin]]} {
        lappend spare_faults "spare [$inst getName] has $pin off its tie"
      }
    }
    if {![ungated_clock [$inst findITerm CLK]]} {
      lappend spare_faults "spare [$inst getName] is not on the ungated clk_core tree"
    }
  } elseif {[string match ICG* $master]} {
    if {!$spare} {
      incr gates
      continue
    }
    incr spare_gates
    foreach pin {CLK SE} {
      if {![spare_tied [$inst findITerm $pin]]} {
        lappend spare_faults "spare [$inst getName] has $pin off its tie"
      }
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}
set chained 0
set seen [dict create]
set lengths {}
foreach {clock chains} $scan_domains {
  foreach chain $chains {
    set port [scan_port "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend faults "no port scan_in\[$chain\]"
      continue
    }
    set next [downstream [$port getNet] SI]
    set length 0
    set last "scan_in\[$chain\]"
    while {1} {
      if {[llength $next] != 1} {
        lappend faults "chain $chain goes on to [llength $next] places after $last"
        break
      }
      lassign [lindex $next 0] type object
      if {$type eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          lappend faults "chain $chain ends at $object"
        }
        break
      }
      if {[dict exists $seen $object]} {
        lappend faults "chain $chain meets [$object getName] twice"
        break
      }
      dict set seen $object 1
      if {[string match spare_* [$object getName]]} {
        lappend spare_faults "chain $chain passes spare [$object getName]"
      } else {
        incr chained
      }
      incr length
      set last [$object getName]
      set next [downstream [[$object findITerm QN] getNet] SI]
    }
    lappend lengths $length
  }
}
if {$chained != $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
set enabled_flops 0
set enabled_gates 0
set enable [scan_port scan_en]
foreach item [expr {$enable eq "NULL" ? {} : [downstream [$enable getNet] SE]}] {
  set inst [lindex $item 1]
  if {[string match spare_* [$inst getName]]} {
    lappend spare_faults "scan_en reaches spare [$inst getName]"
  } elseif {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    incr enabled_flops
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    incr enabled_gates
  }
}
if {$enabled_flops != $scan_flops || $enabled_gates != $gates} {
  lappend faults "scan_en reaches $enabled_flops of $scan_flops scan flops and $enabled_gates of $gates clock gates"
}
row "scan chains" "$scan_flops scan flops in chains of [join $lengths /], $plain_flops plain flops, $gates clock gates" \
  "all chained, scan_en at each" $faults
row "scan spares" "$spare_flops spare flops, $spare_gates spare clock gates" "off the chains, tied low" \
  $spare_faults

# bump map
proc pad {x y size} {
  set half [expr {$size / 2}]
  return [list [dbu [expr {$x - $half}]] [dbu [expr {$y - $half}]] [dbu [expr {$x + $half}]] [dbu [expr {$y + $half}]]]
}

set bumps {}
set bump_file [open $::env(CHECK_BUMPS)]
foreach line [split [read $bump_file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lappend bumps [split $line ","]
}
close $bump_file

set per_slice [dict create]
set slice_faults [dict create]
foreach inst $row_slices {
  dict set per_slice [$inst getName] [dict create]
  dict set slice_faults [$inst getName] {}
}
set elsewhere [dict create]
set elsewhere_faults {}
foreach bump $bumps {
  lassign $bump name net x y size
  set pad_box [pad $x $y $size]
  set over ""
  foreach inst $row_slices {
    set box [bounds [$inst getBBox]]
    if {![overlap $box $pad_box]} {
      continue
    }
    if {![within $pad_box $box]} {
      dict lappend slice_faults [$inst getName] "$name ($net) straddles the edge"
    }
    set over $inst
  }
  if {$over ne ""} {
    set slice [$over getName]
    set switched VDD_SW[lsearch -exact $slice_names $slice]
    set nets [dict get $per_slice $slice]
    dict incr nets $net
    dict set per_slice $slice $nets
    if {$net ni [list $switched VSS]} {
      dict lappend slice_faults $slice "$name carries $net"
    }
  } else {
    dict incr elsewhere $net
    if {$net ni {VDD VSS}} {
      lappend elsewhere_faults "$name carries $net"
    }
    if {![within $pad_box [bounds $die]]} {
      lappend elsewhere_faults "$name leaves the die"
    }
  }
}
foreach inst $row_slices {
  set slice [$inst getName]
  set switched VDD_SW[lsearch -exact $slice_names $slice]
  set nets [dict get $per_slice $slice]
  set faults [dict get $slice_faults $slice]
  foreach net [list $switched VSS] {
    if {![dict exists $nets $net] || [dict get $nets $net] < 2} {
      lappend faults "[expr {[dict exists $nets $net] ? [dict get $nets $net] : 0}] $net bumps"
    }
  }
  set measured [join [lmap {net count} [lsort -stride 2 $nets] {format "%d %s" $count $net}] {, }]
  row "bumps over $slice" [expr {$measured eq "" ? "none" : $measured}] "$switched or VSS, two or more of each" $faults
}
set measured [join [lmap {net count} [lsort -stride 2 $elsewhere] {format "%d %s" $count $net}] {, }]
row "bumps elsewhere" [expr {$measured eq "" ? "none" : $measured}] "VDD or VSS, pad inside the die" $elsewhere_faults

# bump pins of the placed design
set faults {}
set matched 0
set named {}
foreach bump $bumps {
  lassign $bump name net x y size
  lappend named $name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend faults "$name has no pin"
    continue
  }
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $net} {
    lappend faults "$name is a pin of [expr {[$bterm getNet] eq "NULL" ? "no net" : [[$bterm getNet] getName]}], the map says $net"
    continue
  }
  set pad_box [pad $x $y $size]
  set point [list [dbu $x] [dbu $y] [dbu $x] [dbu $y]]
  set inside 1
  foreach pin [$bterm getBPins] {
    set box [bounds [$pin getBBox]]
    if {![within $box $pad_box] || ![within $point $box]} {
      set inside 0
    }
  }
  if {[llength [$bterm getBPins]] == 0 || !$inside} {
    lappend faults [format "%s pin is not on its pad at %.3f %.3f" $name $x $y]
    continue
  }
  incr matched
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} && [$bterm getName] ni $named} {
    lappend faults "supply pin [$bterm getName] is not in the bump map"
  }
}
row "bump pins" "$matched of [llength $bumps] bumps on their pads" "each bump a pin of its net on its pad" $faults

puts "floorplan of the top: $passed passed, $failed failed"
exit [expr {$failed > 0}]
