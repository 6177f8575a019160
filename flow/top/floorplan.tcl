set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

source $flow_dir/common/physical.tcl
read_lef $::env(SLICE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design $design

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# outline
# The map (20.33 x 166.6 um) stands upright at the west end and sets the
# height: 166.6 um, the margins and a 10.8 um channel above it. Upright north
# of 90 to 94 um slices it would need a die about 265 um high, and 3:1 would
# then be about 800 um wide for 400 um of slices. The width is what the row
# holds instead: the west channel, the map, a channel, four slices on a
# 100 um pitch (300 um plus one slice) and the east channel, about 440 to
# 460 um and 2.5:1. The fourth bump row must also end inside the die.
lassign [master_size $slice_macro] slice_width slice_height
lassign [master_size $map_macro] map_width map_height
lassign [master_size $staging_macro] staging_width staging_height
if {$slice_width > $slice_pitch - 6.0} {
  utl::error FLW 1 "$slice_macro is $slice_width um wide, which leaves no channel on a $slice_pitch um pitch"
}
if {$slice_pitch - $slice_width > $max_plain_channel} {
  utl::warn FLW 12 [format "channels between slices are %.2f um wide, over %.1f um; the pitch stays at two bump pitches" \
    [expr {$slice_pitch - $slice_width}] $max_plain_channel]
}

set core_left $core_margin
set core_bottom $core_margin
set map_x [expr {$core_left + $west_channel}]
set map_y $core_bottom
set slice_y $core_bottom
set slice0_x [snap [expr {$map_x + $map_width + $map_channel}] 0.432]
set core_right [snap [expr {$slice0_x + 3 * $slice_pitch + $slice_width + $east_channel}] 0.054]

set top_bump_y [expr {$slice_y + $slice_height / 2 + 2.5 * $bump_pitch}]
set core_top [expr {max($top_bump_y + $bump_pad / 2 + 0.5 - $core_margin, $map_y + $map_height + $map_channel)}]
set core_top [expr {$core_bottom + ceil(($core_top - $core_bottom) / $row_height) * $row_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]

# The outline was frozen at RTL freeze, so the derivation runs as a check.
lassign $frozen_outline frozen_width frozen_height
if {abs($die_right - $frozen_width) > 1e-6 || abs($die_top - $frozen_height) > 1e-6} {
  utl::error FLW 13 [format "the derived die %.3f x %.3f um differs from the frozen %.3f x %.3f um" \
    $die_right $die_top $frozen_width $frozen_height]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
utl::info FLW 2 [format "die %.3f x %.3f um, aspect %.2f; core %.3f %.3f %.3f %.3f" \
  $die_right $die_top [expr {$die_right / $die_top}] $core_left $core_bottom $core_right $core_top]

# qpn map at the west end, pins east
set maps [instances_of $map_macro]
if {[llength $maps] != 1} {
  utl::error FLW 3 "expected one $map_macro, found [llength $maps]"
}
place_macro -macro_name [[lindex $maps 0] getName] -location [list $map_x $map_y] -orientation MY -exact

# slices along the south edge
# The slices' M5 pins stay on the top's M5 tracks, so the pitch is a whole
# number of 48 nm track pitches. It is rounded down from two bump pitches,
# because an origin rounded to the nearest track left one channel at
# 12.012 um, over the 12 um rule.
set slice_step [expr {floor($slice_pitch / 0.048 + 1e-9) * 0.048}]
set slices {}
foreach name $slice_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_macro} {
    utl::error FLW 4 "$name is not an instance of $slice_macro"
  }
  set x [snap [expr {$slice0_x + [llength $slices] * $slice_step}] 0.048]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  lappend slices $inst
}

# staging buffer stacked at the north-east corner, pins east
# The M4 pins land on M4 tracks when the origin is on the 48 nm pitch in y.
# They are 24 nm squares on the east edge, between the ends of the SRAM's
# own M4 supply pins. The router reached them cleanly with the origin
# 0.324 um past a whole M5 strap period (2.16 um) from the core edge, and
# left 950 violations there at 0.540 um past it.
set staging [instances_of $staging_macro]
if {[llength $staging] != 2} {
  utl::error FLW 5 "expected two $staging_macro, found [llength $staging]"
}
set staging_x [expr {$core_left + $staging_phase + floor(($core_right - $east_channel - $staging_width -
  $core_left - $staging_phase) / $m5_strap_pitch) * $m5_strap_pitch}]
set staging_y [expr {floor(($core_top - $staging_height) / 0.048) * 0.048}]
foreach inst $staging {
  place_macro -macro_name [$inst getName] -location [list $staging_x $staging_y] -orientation MY -exact
  set staging_y [expr {$staging_y - $staging_height}]
}

foreach inst [concat $maps $slices $staging] {
  $inst setPlacementStatus FIRM
}

# rows
# Rows between the slices and east of the last one would be too short for
# taps and serve no logic, because every slice pin is on the north edge.
# They are removed after the cut.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 2.16
set slice_top [expr {$slice_y + $slice_height}]
set channels {}
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
lappend channels [list [[[lindex $slices end] getBBox] xMax] [dbu $core_right]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    if {[$box xMin] >= [lindex $channel 0] && [$box xMax] <= [lindex $channel 1] &&
        [$box yMax] <= [dbu [expr {$slice_top + $row_halo}]]} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
utl::info FLW 9 "removed $removed row pieces beside the slices"

# fences
proc fence {name llx lly urx ury members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 6 [format "fence %s: %d instances in %.2f %.2f %.2f %.2f" $name [llength $members] $llx $lly $urx $ury]
}

# The clamps are the gates that take a slice output on one input, found
# through the slice's output pins.
set clamp_bottom [expr {$slice_top + $clamp_gap_rows * $row_height}]
set clamp_top [expr {$clamp_bottom + $clamp_rows * $row_height}]
foreach inst $slices {
  set clamps {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr outputs
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] eq $clamp_master} {
        lappend clamps [$load getInst]
      }
    }
  }
  set clamps [lsort -unique $clamps]

  # A clamp must stay the first gate on every slice output, so that no
  # always-on cell's input floats while the slice is off: repair may
  # neither resize, merge nor buffer them.
  foreach clamp $clamps {
    $clamp setDoNotTouch 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }

  if {[llength $clamps] < $outputs} {
    utl::error FLW 7 "[$inst getName] has $outputs connected outputs but only [llength $clamps] clamps"
  }
  set box [$inst getBBox]
  fence clamp_[$inst getName] [um [$box xMin]] $clamp_bottom [um [$box xMax]] $clamp_top $clamps
}

set rx_stage {}
foreach inst [$block getInsts] {
  if {[string match $rx_stage_pattern [$inst getName]]} {
    lappend rx_stage $inst
  }
}
if {[llength $rx_stage] == 0} {
  utl::error FLW 8 "no instance matches the RX stage pattern $rx_stage_pattern"
}
fence rx_input $core_left $core_bottom [expr {$map_x - $row_halo}] $core_top $rx_stage

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo -halo_width_y $row_halo

# pins
# Every pin keeps the shape, layer and place of release 1.2's final layout
# (flow/top/pins.tsv), each on the edge that its interface takes.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set die [$block getDieArea]
set pin_edge [dict create]
foreach {edge patterns} $pin_edges {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      dict set pin_edge [get_name $port] $edge
      lappend names [get_name $port]
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 10 "no port on the $edge edge matches $patterns"
  }
}
set table [open $flow_dir/top/pins.tsv]
set placed_ports {}
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string match "name\t*" $line]} {
    continue
  }
  lassign [split $line \t] name layer x y width height
  if {![dict exists $pin_edge $name]} {
    utl::error FLW 12 "pin $name of the pin table is no port with an edge"
  }
  set edge [dict get $pin_edge $name]
  set at [dict get {left x right x top y bottom y} $edge]
  set bound [dict get [dict create left [um [$die xMin]] right [um [$die xMax]] top [um [$die yMax]] \
    bottom [um [$die yMin]]] $edge]
  set offset [expr {$at eq "x" ? abs($x - $bound) : abs($y - $bound)}]
  if {$offset > [expr {max($width, $height)}]} {
    utl::error FLW 13 "pin $name of the pin table is not on the $edge edge"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_ports $name
}
close $table
set unplaced {}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed_ports} {
    lappend unplaced [get_name $port]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 11 "ports not in the pin table: [lrange $unplaced 0 9]"
}

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
