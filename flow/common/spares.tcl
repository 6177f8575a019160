# Spare cells for metal-only changes: groups within reach of every logic
# cell, and a cluster of hold cells and buffers on each SRAM's pin side.
set spare_script_dir [file dirname [file normalize [info script]]]

proc spare_contents {kind} {
  set contents {}
  set file [open [file join $::spare_script_dir spares.tsv]]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] row_kind function count master
    if {$row_kind eq $kind} {
      lappend contents $function $count $master
    }
  }
  close $file
  return $contents
}

proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {spare_[gc][0-9][0-9]_*} [$inst getName]]} {
    return 0
  }
  return [expr {![regexp {^(BUF|INV|CKINV|HB[0-9]|TIE|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# free sites
# Rows are kept by their lower edge, each as the segments that stand there,
# and each segment keeps the intervals that fixed cells, macros, blockages
# and the regions named in 'closed' take.
proc spare_rows {block closed} {
  set blocked_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      lappend blocked_boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend blocked_boxes [$blockage getBBox]
  }
  set barriers {}
  foreach region [$block getRegions] {
    if {[$region getName] in $closed} {
      lappend blocked_boxes {*}[$region getBoundaries]
    } else {
      foreach boundary [$region getBoundaries] {
        lappend barriers [list [$boundary xMin] [$boundary yMin] [$boundary yMax]]
        lappend barriers [list [$boundary xMax] [$boundary yMin] [$boundary yMax]]
      }
    }
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set intervals {}
    foreach blocked $blocked_boxes {
      if {[$blocked yMax] <= [$box yMin] || [$blocked yMin] >= [$box yMax]} {
        continue
      }
      if {[$blocked xMax] <= [$box xMin] || [$blocked xMin] >= [$box xMax]} {
        continue
      }
      lappend intervals [list [$blocked xMin] [$blocked xMax]]
    }
    # no group straddles a fence's edge
    foreach barrier $barriers {
      lassign $barrier edge low high
      if {$low < [$box yMax] && $high > [$box yMin]} {
        lappend intervals [list $edge [expr {$edge + 1}]]
      }
    }
    dict lappend rows [$box yMin] [dict create x0 [$box xMin] x1 [$box xMax] height [$box getDY] \
      site [[$row getSite] getWidth] orient [$row getOrient] blocked $intervals]
  }
  return $rows
}

proc spare_interval_free {segment x0 x1} {
  if {$x0 < [dict get $segment x0] || $x1 > [dict get $segment x1]} {
    return 0
  }
  foreach interval [dict get $segment blocked] {
    lassign $interval b0 b1
    if {$x0 < $b1 && $x1 > $b0} {
      return 0
    }
  }
  return 1
}

# index of the segment at row y that holds [x0, x1] free, or -1
proc spare_segment {rows_var y x0 x1} {
  upvar $rows_var rows
  if {![dict exists $rows $y]} {
    return -1
  }
  set index 0
  foreach segment [dict get $rows $y] {
    if {[spare_interval_free $segment $x0 $x1]} {
      return $index
    }
    incr index
  }
  return -1
}

# Packs cells into rows of about equal length, widest first.
proc spare_pack {masters row_count} {
  set widths {}
  foreach master $masters {
    lappend widths [list $master [$master getWidth]]
  }
  set lines [lrepeat $row_count {}]
  set lengths [lrepeat $row_count 0]
  foreach entry [lsort -integer -decreasing -index 1 $widths] {
    set shortest 0
    for {set line 1} {$line < $row_count} {incr line} {
      if {[lindex $lengths $line] < [lindex $lengths $shortest]} {
        set shortest $line
      }
    }
    lset lines $shortest [concat [lindex $lines $shortest] [list [lindex $entry 0]]]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + [lindex $entry 1]}]
  }
  return [list $lines $lengths]
}

# Finds the place nearest (x, y) where each line of the pack fits in rows
# stacked one on another, and returns {lowest row, x of each line} or {}.
proc spare_find_place {rows_var x y lengths search} {
  upvar $rows_var rows
  set row_count [llength $lengths]
  set nearest {}
  set nearest_cost {}
  foreach bottom [lsort -integer [dict keys $rows]] {
    set first [lindex [dict get $rows $bottom] 0]
    set height [dict get $first height]
    set site [dict get $first site]
    set dy [expr {abs($bottom + $row_count * $height / 2.0 - $y)}]
    if {$dy > $search} {
      continue
    }
    set steps [expr {int(($search - $dy) / $site)}]
    for {set step 0} {$step <= $steps} {incr step} {
      set cost [expr {$dy + $step * $site}]
      if {$nearest_cost ne "" && $cost >= $nearest_cost} {
        break
      }
      foreach sign {1 -1} {
        set starts {}
        set fits 1
        for {set line 0} {$line < $row_count} {incr line} {
          set row_y [expr {$bottom + $line * $height}]
          if {![dict exists $rows $row_y]} {
            set fits 0
            break
          }
          set origin [dict get [lindex [dict get $rows $row_y] 0] x0]
          set start [expr {$x - [lindex $lengths $line] / 2 + $sign * $step * $site}]
          set start [expr {$origin + round(double($start - $origin) / $site) * $site}]
          if {[spare_segment rows $row_y $start [expr {$start + [lindex $lengths $line]}]] < 0} {
            set fits 0
            break
          }
          lappend starts $start
        }
        if {$fits} {
          set nearest [list $bottom $starts]
          set nearest_cost $cost
          break
        }
      }
    }
  }
  return $nearest
}

proc spare_place_pack {block rows_var name lines lengths place group} {
  upvar $rows_var rows
  lassign $place bottom starts
  set placed {}
  set counters [dict create]
  for {set line 0} {$line < [llength $lines]} {incr line} {
    set segments [dict get $rows $bottom]
    set height [dict get [lindex $segments 0] height]
    set row_y [expr {$bottom + $line * $height}]
    set start [lindex $starts $line]
    set end [expr {$start + [lindex $lengths $line]}]
    set index [spare_segment rows $row_y $start $end]
    set segments [dict get $rows $row_y]
    set segment [lindex $segments $index]
    set x $start
    foreach entry [lindex $lines $line] {
      lassign $entry function master
      set count [expr {[dict exists $counters $function] ? [dict get $counters $function] : 0}]
      dict set counters $function [expr {$count + 1}]
      set inst [odb::dbInst_create $block $master ${name}_$function$count]
      $inst setOrient [dict get $segment orient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      lappend placed $inst
      set x [expr {$x + [$master getWidth]}]
    }
    dict lappend segment blocked [list $start $end]
    dict set rows $row_y [lreplace $segments $index $index $segment]
  }
  return $placed
}

# The cells of a group or cluster, with one tie cell for each run of at most
# tie_fanout inputs, packed into row_count rows near (x, y).
proc spare_build {block rows_var name kind x y row_count tie_fanout clock_net group search} {
  upvar $rows_var rows
  set db [ord::get_db]
  set entries {}
  set inputs 0
  foreach {function count master_name} [spare_contents $kind] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend entries [list $function $master]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          incr inputs
        }
      }
    }
  }
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    lappend entries [list tie $tie_master]
  }

  # pack by width, keeping each entry's function
  set masters [lmap entry $entries {lindex $entry 1}]
  lassign [spare_pack $masters $row_count] packed lengths
  set lines {}
  set pool $entries
  foreach line $packed {
    set line_entries {}
    foreach master $line {
      set index [lsearch -index 1 $pool $master]
      lappend line_entries [lindex $pool $index]
      set pool [lreplace $pool $index $index]
    }
    lappend lines $line_entries
  }
  set place [spare_find_place rows $x $y $lengths $search]
  if {$place eq {}} {
    return {}
  }
  set insts [spare_place_pack $block rows $name $lines $lengths $place $group]

  # ties, each for a run of inputs; flops keep their clock for the tree
  set tie_nets {}
  set loads {}
  foreach inst $insts {
    if {[string match *_tie* [$inst getName]]} {
      set index [llength $tie_nets]
      set net [odb::dbNet_create $block ${name}_lo$index]
      [$inst findITerm L] connect $net
      lappend tie_nets $net
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
        $iterm connect $clock_net
      } else {
        lappend loads $iterm
      }
    }
  }
  set index 0
  foreach iterm $loads {
    $iterm connect [lindex $tie_nets [expr {$index / $tie_fanout}]]
    incr index
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $insts
}

proc spare_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc spare_write_points {file points} {
  set handle [open $file w]
  foreach point $points {
    puts $handle [join $point " "]
  }
  close $handle
}

# The stage. Settings: spare_reach (um), spare_point_radius (um, the radius
# the points are chosen at, below the reach by the group's own size and the
# legalizer's moves), spare_point_pitch (um), spare_group_rows,
# spare_standing_radius (um, the reach of a group's centre once placed),
# spare_candidate_rows, spare_tie_fanout, spare_search (um), spare_closed_regions,
# spare_open_regions (region name to group name), spare_cluster_rows.
proc insert_spares {block clock_net work_dir} {
  global spare_reach spare_point_radius spare_point_pitch spare_group_rows spare_tie_fanout spare_search
  global spare_closed_regions spare_open_regions spare_cluster_rows spare_extra_points spare_script_dir
  global spare_candidate_rows spare_standing_radius
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows [spare_rows $block $spare_closed_regions]
  set plan {}

  # clusters on each SRAM's pin side, outside its halo
  set cluster 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match ack_slice* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set pin_x [expr {$pin_x + $x}]
        incr pins
      }
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set side [expr {$pins && $pin_x / $pins < $middle ? "west" : "east"}]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set name [format spare_c%02d $cluster]
    set placed {}
    foreach reach {2.0 4.0 8.0 16.0} {
      set x [expr {$edge + ($side eq "west" ? -1 : 1) * $reach * $dbu}]
      set placed [spare_build $block rows $name cluster $x $y $spare_cluster_rows $spare_tie_fanout \
        $clock_net NULL [expr {$reach * $dbu}]]
      if {[llength $placed]} {
        break
      }
    }
    if {![llength $placed]} {
      error "spares: no room for a cluster beside [$inst getName]"
    }
    lassign [spare_centre $placed] cx cy
    lappend plan [list $name cluster [expr {$cx / $dbu}] [expr {$cy / $dbu}] [$inst getName] $side]
    puts [format "spares: %s beside %s on its %s side at %.2f %.2f" $name [$inst getName] $side \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    incr cluster
  }

  # logic cells and candidate points
  set cells [open $work_dir/spare_cells.txt w]
  foreach inst [$block getInsts] {
    if {[spare_logic_cell $inst]} {
      lassign [center $inst] x y
      puts $cells [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  close $cells
  set pitch [expr {round($spare_point_pitch * $dbu)}]
  set candidates [open $work_dir/spare_candidates.txt w]
  dict for {y segments} $rows {
    if {($y / [dict get [lindex $segments 0] height]) % $spare_candidate_rows} {
      continue
    }
    foreach segment $segments {
      for {set x [expr {[dict get $segment x0] + $pitch}]} {$x < [dict get $segment x1] - $pitch} {incr x $pitch} {
        if {[spare_interval_free $segment [expr {$x - $pitch / 2}] [expr {$x + $pitch / 2}]]} {
          puts $candidates [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
      }
    }
  }
  close $candidates

  # groups, in rounds until every logic cell is in reach of a group's
  # centre at the point radius
  set group 0
  set standing {}
  for {set round 1} {$round <= 3} {incr round} {
    spare_write_points $work_dir/spare_standing.txt $standing
    exec python3 $spare_script_dir/spare_points.py --cells $work_dir/spare_cells.txt \
      --candidates $work_dir/spare_candidates.txt --standing $work_dir/spare_standing.txt \
      --radius $spare_point_radius --standing-radius $spare_standing_radius \
      --out $work_dir/spare_points.txt >@ stdout
    set points {}
    set handle [open $work_dir/spare_points.txt]
    while {[gets $handle line] >= 0} {
      lappend points $line
    }
    close $handle
    if {$round == 1} {
      lappend points {*}$spare_extra_points
    }
    if {![llength $points]} {
      break
    }
    foreach point $points {
      lassign $point px py
      set x [expr {round($px * $dbu)}]
      set y [expr {round($py * $dbu)}]
      set fence NULL
      foreach region [$block getRegions] {
        if {[dict exists $spare_open_regions [$region getName]]} {
          foreach boundary [$region getBoundaries] {
            if {[$boundary xMin] <= $x && $x <= [$boundary xMax] && [$boundary yMin] <= $y && $y <= [$boundary yMax]} {
              set fence [$block findGroup [dict get $spare_open_regions [$region getName]]]
            }
          }
        }
      }
      set name [format spare_g%02d $group]
      set placed [spare_build $block rows $name group $x $y $spare_group_rows $spare_tie_fanout \
        $clock_net $fence [expr {$spare_search * $dbu}]]
      if {![llength $placed]} {
        puts "spares: no room near $px $py for $name"
        continue
      }
      lassign [spare_centre $placed] cx cy
      lappend standing [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
      lappend plan [list $name group [expr {$cx / $dbu}] [expr {$cy / $dbu}] - -]
      puts [format "spares: %s at %.2f %.2f for the point %.2f %.2f%s" $name [expr {$cx / $dbu}] \
        [expr {$cy / $dbu}] $px $py [expr {$fence ne "NULL" ? " in [$fence getName]" : ""}]]
      incr group
    }
  }

  set handle [open $work_dir/spares_plan.tsv w]
  puts $handle "name\tkind\tx\ty\tmacro\tside"
  foreach entry $plan {
    lassign $entry name kind x y macro side
    puts $handle [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $kind $x $y $macro $side]
  }
  close $handle
  puts "spares: $group groups and $cluster clusters"
}

# reach after repair
# Repair and legalization after the spare stage move some cells and add
# others. A logic cell beyond the reach, less a margin for legalization, is
# moved along the line to the centre of the group whose farthest cell is
# nearest, just far enough, and the placement is legalized again. Cells in a
# region stay where the region keeps them and are only reported.
proc spare_group_extremes {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set group [lindex [regexp -inline {^spare_g[0-9]+} [$inst getName]] 0]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {![dict exists $groups $group]} {
      dict set groups $group [list $x $y 1 [expr {$x + $y}] [expr {$x - $y}] [expr {-$x + $y}] [expr {-$x - $y}]]
      continue
    }
    lassign [dict get $groups $group] sx sy count pp pm mp mm
    dict set groups $group [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}] \
      [expr {min($pp, $x + $y)}] [expr {min($pm, $x - $y)}] [expr {min($mp, -$x + $y)}] [expr {min($mm, -$x - $y)}]]
  }
  return $groups
}

# distance from a point to the farthest cell of a group, from the group's
# four extremes
proc spare_farthest {extremes x y} {
  lassign $extremes sx sy count pp pm mp mm
  expr {max($x + $y - $pp, $x - $y - $pm, -$x + $y - $mp, -$x - $y - $mm)}
}

proc spare_nearest_group {groups x y} {
  set best Inf
  set chosen {}
  dict for {group extremes} $groups {
    set distance [spare_farthest $extremes $x $y]
    if {$distance < $best} {
      set best $distance
      set chosen $group
    }
  }
  list $chosen $best
}

proc keep_spare_reach {block reach margin} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set limit [expr {($reach - $margin) * $dbu}]
  set groups [spare_group_extremes $block]
  if {![dict size $groups]} {
    error "spares: no group to keep the reach to"
  }
  for {set round 1} {$round <= 3} {incr round} {
    set moved 0
    set longest 0.0
    foreach inst [$block getInsts] {
      if {![spare_logic_cell $inst] || [$inst getPlacementStatus] ni {PLACED}} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lassign [spare_nearest_group $groups $x $y] group distance
      if {$distance <= $limit} {
        continue
      }
      if {[$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} {
        puts [format "spares: %s at %.2f %.2f is %.2f um from %s and stays in its region" [$inst getName] \
          [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}] $group]
        continue
      }
      lassign [dict get $groups $group] sx sy count
      set cx [expr {$sx / $count}]
      set cy [expr {$sy / $count}]
      set low 0.0
      set high 1.0
      for {set step 0} {$step < 20} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {[spare_farthest [dict get $groups $group] [expr {$x + $middle * ($cx - $x)}] \
          [expr {$y + $middle * ($cy - $y)}]] <= $limit - 0.5 * $margin * $dbu} {
          set high $middle
        } else {
          set low $middle
        }
      }
      set dx [expr {round($high * ($cx - $x))}]
      set dy [expr {round($high * ($cy - $y))}]
      $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
      puts [format "spares: %s moved %.2f um towards %s, which was %.2f um away" [$inst getName] \
        [expr {(abs($dx) + abs($dy)) / double($dbu)}] $group [expr {$distance / $dbu}]]
      set longest [expr {max($longest, (abs($dx) + abs($dy)) / double($dbu))}]
      incr moved
    }
    if {!$moved} {
      return
    }
    puts [format "spares: round %d moved %d cells back into reach, the farthest by %.2f um" $round $moved $longest]
    detailed_placement
  }
}
