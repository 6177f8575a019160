set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/1_floorplan.odb
source $flow_dir/common/physical.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc switched_net_of {slice_name} {
  return VDD_SW[lsearch -exact $::slice_names $slice_name]
}

# supply nets
# Each slice's VDD pins go to a switched net of its own, which only the bumps
# over that slice feed, and the package joins the four. Every other VDD pin
# is on the always-on rail.
set slice_pattern "^([join $slice_names |])\$"
add_global_connection -net VDD -inst_pattern "^(?!([join $slice_names |])\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set switched_nets {}
foreach name $slice_names {
  set switched_net [switched_net_of $name]
  add_global_connection -net $switched_net -inst_pattern "^$name\$" -pin_pattern {^VDD$} -power
  lappend switched_nets $switched_net
}
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power $switched_nets

# strap sizes
# M8 and M9 carry power only. Over a slice each of its VDD_SWk and VSS takes a
# third of M8 (2.0 um at a 6.0 um pair pitch, 2.0 being the layer's widest
# wire) and 32% of M9 (2.0 um at 6.25 um), with the 1.0 um spacing that
# wide wires need. The M9 pitch divides the 50 um bump pitch, so that every
# 16 um pad lies over the same five strap places. The north strip
# uses the same pattern for VDD, and its VSS straps continue those over the
# slices. This is as much metal as the two layers take. With 47.8 mW a
# slice and the bumps fed over their pads, sign-off reads 10.6 mV on each
# switched net, 10.8 mV on VSS at the north-east corner and 7.7 mV on VDD,
# against the top's 11.9 mV share.
set m8_width 2.0
set m8_pitch 6.0
set m8_spacing 1.0
set m8_offset 1.5
set m9_width 2.0
set m9_pitch 6.25
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]

# bump map
set bump_map [open $::env(TOP_BUMP_MAP)]
set bumps {}
foreach line [split [read $bump_map] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lappend bumps [split $line ","]
}
close $bump_map
set vss_m9_x [expr {[lindex $bumps 0 2] - $m9_pitch / 2}]

proc phase {value pitch} {
  return [expr {fmod(fmod($value, $pitch) + $pitch, $pitch)}]
}

# core grid
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54 -nets {VSS VDD}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.54 -nets {VSS VDD}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.896 -pitch 10.88 -offset 1.0 -nets {VSS VDD}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -nets {VSS VDD}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset [phase [expr {$vss_m9_x - $core_x}] $m9_pitch] -nets {VSS VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories, supply pins on M4
define_pdn_grid -macro -name memories -cells [list $map_macro] -halo $macro_halo \
  -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54 -nets {VSS VDD}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The staging SRAMs stand in the corner farthest from VSS bumps, and each
# draws its current through thin M4 pins. At the pair pitch of the map
# (2.16 um) the upper one's VSS dropped 11.9 mV, the top's whole share, so
# their straps come twice as close. The core's M7 leaves one strap of each
# net over a macro, and the M6 runs to it cost the upper one 2.2 mV of VSS,
# so M7 comes at the slice's pitch over both.
define_pdn_grid -macro -name staging -cells [list $staging_macro] -halo $macro_halo \
  -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.54 -nets {VSS VDD}
add_pdn_stripe -grid staging -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5 -nets {VSS VDD}
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}
add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid staging -layers {M7 M8}

# slices, VDD_SW islands
# Each slice's grid stops at its own outline, and its halo covers the
# channels beside it, so no strap of one island reaches another. The
# offsets put every slice's VSS straps in line with those of the core grid.
set slices {}
foreach inst [$block getInsts] {
  if {[regexp $slice_pattern [$inst getName]]} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
set core_right [um [$core xMax]]
set previous_right ""
foreach inst $slices next [lrange $slices 1 end] {
  set box [$inst getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set west_halo [expr {$previous_right eq "" ? $macro_halo : ($left - $previous_right) / 2}]
  set east_halo [expr {$next eq "" ? $core_right - $right : ([um [[$next getBBox] xMin]] - $right) / 2}]
  set previous_right $right
  set name [$inst getName]
  define_pdn_grid -macro -name $name -instances [list "^$name\$"] -halo [list $west_halo 0 $east_halo $macro_halo] \
    -voltage_domains CORE -starts_with GROUND
  add_pdn_stripe -grid $name -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [phase [expr {$core_y + $m8_offset - [um [$box yMin]]}] $m8_pitch] -nets [list VSS [switched_net_of $name]]
  add_pdn_stripe -grid $name -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset [phase [expr {$vss_m9_x - $left}] $m9_pitch] -nets [list VSS [switched_net_of $name]]
  add_pdn_connect -grid $name -layers {M7 M8}
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

pdngen

proc via_of {box pattern} {
  return [expr {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match $pattern [[$box getBlockVia] getName]]}]
}

# Where the staging grid cuts a core M7 strap just above an M6 strap, pdngen
# puts two thin M6 to M7 vias over the full array there, and their cuts
# break the V6 spacing. The full array stays.
foreach net_name $supply_nets {
  set arrays {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[via_of $box via6_7_*]} {
        lappend arrays $box
      }
    }
  }
  set covered {}
  foreach box $arrays {
    foreach other $arrays {
      if {$other ne $box && [$other getDY] > [$box getDY] &&
          [$other xMin] <= [$box xMin] && [$other xMax] >= [$box xMax] &&
          [$other yMin] <= [$box yMin] && [$other yMax] >= [$box yMax]} {
        lappend covered $box
        break
      }
    }
  }
  foreach box $covered {
    odb::dbSBox_destroy $box
  }
}

# common ground
# The island grids end below the core grid's north halo, which leaves a gap
# in every strap. VSS is one net, so its M9 straps are bridged across that
# gap. The switched nets and VDD stay apart, and a slice's straps may end
# inside its north halo.
proc boxes_on {net_name layer_name} {
  set found {}
  foreach wire [[$::block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend found $box
      }
    }
  }
  return $found
}
set m9 [[ord::get_db_tech] findLayer M9]
set bridge_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set vss_m9 [boxes_on VSS M9]
set halo_top [expr {round($macro_halo * $units)}]
foreach inst $slices {
  set box [$inst getBBox]
  set bridges 0
  foreach lower $vss_m9 {
    if {[$lower xMin] < [$box xMin] || [$lower xMax] > [$box xMax] || [$lower yMax] > [$box yMax] + $halo_top} {
      continue
    }
    set nearest ""
    foreach upper $vss_m9 {
      if {[$upper xMin] == [$lower xMin] && [$upper xMax] == [$lower xMax] && [$upper yMin] > [$box yMax] &&
          ($nearest eq "" || [$upper yMin] < $nearest)} {
        set nearest [$upper yMin]
      }
    }
    if {$nearest ne ""} {
      odb::dbSBox_create $bridge_wire $m9 [$lower xMin] [$lower yMax] [$lower xMax] $nearest STRIPE
      incr bridges
    }
  }
  if {$bridges == 0} {
    utl::error FLW 31 "VSS over [$inst getName] is not joined to the core grid"
  }
  utl::info FLW 30 "[$inst getName]: $bridges VSS straps bridged to the core grid"
}

# bump pads
# Each bump lands on a pad of its net on M9, 16 um high and as wide as the
# five strap places under it (14.5 um), so that it feeds every M8 strap of
# its net there through via arrays, not only its own M9 straps. The kit's
# deck allows no M9 wider than 2 um, so the pad is drawn as fingers on the
# strap places, joined by a bar along its top and bottom edges. Straps of
# the other nets stop 1 um short of it, the spacing of wide M9, and lose
# their vias there.
proc dbu {value} {
  return [expr {round($value * $::units)}]
}
set m9_spacing [dbu 1.0]
set m9_bar [dbu $m9_width]
set m8_m9_via ""
foreach via [$block getVias] {
  if {[string match "via8_9_[dbu $m9_width]_[dbu $m8_width]_*" [$via getName]]} {
    set m8_m9_via $via
  }
}
if {$m8_m9_via eq ""} {
  utl::error FLW 37 "no M8 to M9 via array of a whole strap crossing to copy under the pads"
}

proc m9_boxes {} {
  set found {}
  foreach net_name $::supply_nets {
    lappend found {*}[boxes_on $net_name M9]
  }
  return $found
}

# A piece of a cut strap stays only where it still holds a via or meets
# another M9 shape of its net, so that no loose stub is left.
proc joined {net piece} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {$box eq $piece || [$box xMax] < [$piece xMin] || [$box xMin] > [$piece xMax] ||
          [$box yMax] < [$piece yMin] || [$box yMin] > [$piece yMax]} {
        continue
      }
      if {[$box isVia]} {
        if {[via_of $box via8_9_*] && [$box yMin] >= [$piece yMin] && [$box yMax] <= [$piece yMax]} {
          return 1
        }
      } elseif {[[$box getTechLayer] getName] eq "M9"} {
        return 1
      }
    }
  }
  return 0
}

proc cut_through {wire box low high} {
  set pieces {}
  if {[$box yMin] < $low} {
    lappend pieces [odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $low STRIPE]
  }
  if {[$box yMax] > $high} {
    lappend pieces [odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] $high [$box xMax] [$box yMax] STRIPE]
  }
  odb::dbSBox_destroy $box
  foreach piece $pieces {
    if {![joined [$wire getNet] $piece]} {
      odb::dbSBox_destroy $piece
    }
  }
}

set pads {}
foreach bump $bumps {
  lassign $bump name net_name x y pad
  set half [expr {$pad / 2}]
  set left [dbu [expr {$x - $half}]]
  set right [dbu [expr {$x + $half}]]
  set low [dbu [expr {$y - $half}]]
  set high [dbu [expr {$y + $half}]]

  set places {}
  foreach box [m9_boxes] {
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] > $low && [$box yMin] < $high} {
      lappend places [list [$box xMin] [$box xMax]]
    }
  }
  set places [lsort -unique -integer -index 0 $places]
  if {[llength $places] < 2} {
    utl::error FLW 38 "bump $name has [llength $places] strap places under its pad"
  }
  set pad_left [lindex $places 0 0]
  set pad_right [lindex $places end 1]

  # the other nets make way
  set clear_left [expr {$pad_left - $m9_spacing}]
  set clear_right [expr {$pad_right + $m9_spacing}]
  set clear_low [expr {$low - $m9_spacing}]
  set clear_high [expr {$high + $m9_spacing}]
  foreach other $supply_nets {
    if {$other eq $net_name} {
      continue
    }
    set straps {}
    foreach wire [[$block findNet $other] getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMax] <= $clear_left || [$box xMin] >= $clear_right ||
            [$box yMax] <= $clear_low || [$box yMin] >= $clear_high} {
          continue
        }
        if {[$box isVia]} {
          if {[via_of $box via8_9_*]} {
            odb::dbSBox_destroy $box
          }
        } elseif {[[$box getTechLayer] getName] eq "M9"} {
          if {[$box xMin] < $pad_left || [$box xMax] > $pad_right} {
            utl::error FLW 39 "an M9 strap of $other passes beside the pad of bump $name"
          }
          lappend straps [list $wire $box]
        }
      }
    }
    foreach strap $straps {
      cut_through {*}$strap $clear_low $clear_high
    }
  }

  # fingers and bars
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set shapes {}
  foreach place $places {
    lassign $place finger_left finger_right
    lappend shapes [list $finger_left $low $finger_right $high]
  }
  lappend shapes [list $pad_left $low $pad_right [expr {$low + $m9_bar}]]
  lappend shapes [list $pad_left [expr {$high - $m9_bar}] $pad_right $high]
  foreach shape $shapes {
    odb::dbSBox_create $wire $m9 {*}$shape STRIPE
  }
  dict set pads $name $shapes

  # vias down to every M8 strap of the net that crosses a finger
  set placed {}
  foreach net_wire [$net getSWires] {
    foreach via [$net_wire getWires] {
      if {[via_of $via via8_9_*]} {
        dict set placed "[expr {([$via xMin] + [$via xMax]) / 2}] [expr {([$via yMin] + [$via yMax]) / 2}]" 1
      }
    }
  }
  set vias 0
  foreach strap [boxes_on $net_name M8] {
    if {[$strap yMin] < $low || [$strap yMax] > $high} {
      continue
    }
    foreach place $places {
      lassign $place finger_left finger_right
      if {[$strap xMin] > $finger_left || [$strap xMax] < $finger_right} {
        continue
      }
      set center_x [expr {($finger_left + $finger_right) / 2}]
      set center_y [expr {([$strap yMin] + [$strap yMax]) / 2}]
      incr vias
      if {![dict exists $placed "$center_x $center_y"]} {
        odb::dbSBox_create $wire $m8_m9_via $center_x $center_y STRIPE
      }
    }
  }
  if {$vias < 2} {
    utl::error FLW 33 "bump $name ($net_name) reaches $vias M8 straps of its net"
  }
}

# bump pins
# Every bump becomes a pin of its net on its pad, so that each switched net
# has its own feed.
set per_slice {}
foreach inst $slices {
  dict set per_slice "[$inst getName] [switched_net_of [$inst getName]]" 0
  dict set per_slice "[$inst getName] VSS" 0
}
foreach bump $bumps {
  lassign $bump name net_name x y pad
  set half [expr {$pad / 2}]
  set over_slice ""
  foreach inst $slices {
    set box [$inst getBBox]
    set inside [expr {$x - $half >= [um [$box xMin]] && $x + $half <= [um [$box xMax]] &&
                      $y - $half >= [um [$box yMin]] && $y + $half <= [um [$box yMax]]}]
    set apart [expr {$x + $half <= [um [$box xMin]] || $x - $half >= [um [$box xMax]] ||
                     $y + $half <= [um [$box yMin]] || $y - $half >= [um [$box yMax]]}]
    if {!$inside && !$apart} {
      utl::error FLW 36 "bump $name straddles the edge of [$inst getName]; regenerate the bump map"
    }
    if {$inside} {
      set over_slice [$inst getName]
    }
  }
  if {$over_slice ne ""} {
    dict incr per_slice "$over_slice $net_name"
  }
  set switched [string match VDD_SW* $net_name]
  if {$switched && ($over_slice eq "" || $net_name ne [switched_net_of $over_slice]) ||
      $net_name eq "VDD" && $over_slice ne ""} {
    utl::error FLW 32 "bump $name ($net_name) does not match the floorplan; regenerate the bump map"
  }
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $pads $name] {
    odb::dbBox_create $bpin $m9 {*}$shape
  }
  $bpin setPlacementStatus FIRM
}
utl::info FLW 34 "[llength $bumps] bumps made pins"
dict for {key count} $per_slice {
  if {$count < 2} {
    utl::error FLW 35 "[lindex $key 0] has $count [lindex $key 1] bumps over it, two needed"
  }
}

write_db $out_dir/2_pdn.odb
write_def $out_dir/2_pdn.def

foreach net_name [concat VDD $switched_nets VSS] {
  check_power_grid -net $net_name -floorplanning -fed_at_ports
}
