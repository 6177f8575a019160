# The logic cell nearest to a macro's pin-side halo, moved into the halo and
# named as added. It is taken from the layout that is read, so the case
# holds for any placement.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/physical.tcl
source $::env(CASE_SETTINGS)
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set macro [$block findInst $::env(CASE_MACRO)]
if {$macro eq "NULL"} {
  error "case: no macro $::env(CASE_MACRO)"
}

# pin side, as the floorplan check finds it
set box [$macro getBBox]
set sides {}
foreach iterm [$macro getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$iterm getBBox]
  if {[$pin xMin] == [$box xMin]} {
    lappend sides left
  } elseif {[$pin xMax] == [$box xMax]} {
    lappend sides right
  }
}
set sides [lsort -unique $sides]
if {[llength $sides] != 1} {
  error "case: $::env(CASE_MACRO) has pins on '$sides'"
}
set reach [expr {round($halo_width * $units)}]
if {$sides eq "left"} {
  set halo [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
} else {
  set halo [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
}
lassign $halo hx0 hy0 hx1 hy1

# gap between a cell and the halo, along both axes
proc distance {cell} {
  global hx0 hy0 hx1 hy1
  set b [$cell getBBox]
  set dx [expr {max(0, max($hx0 - [$b xMax], [$b xMin] - $hx1))}]
  set dy [expr {max(0, max($hy0 - [$b yMax], [$b yMin] - $hy1))}]
  return [expr {$dx + $dy}]
}

# Buffers, inverters, hold cells, ties, taps and fill may stand in a halo, so
# only registers and gates are candidates.
set best NULL
set best_distance 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  if {[string match {TAPCELL*} [$master getName]] || [regexp {^(TIE|BUF|INV|HB|CKINV|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set gap [distance $inst]
  if {$gap == 0} {
    continue
  }
  if {$best eq "NULL" || $gap < $best_distance} {
    set best $inst
    set best_distance $gap
  }
}
if {$best eq "NULL"} {
  error "case: no register or gate outside the halo of $::env(CASE_MACRO)"
}

# into the middle of the halo's width, at the row nearest to where it stood
set b [$best getBBox]
set width [expr {[$b xMax] - [$b xMin]}]
set height [expr {[$b yMax] - [$b yMin]}]
if {$width > $hx1 - $hx0} {
  error "case: [$best getName] is wider than the halo"
}
set x [expr {($hx0 + $hx1 - $width) / 2}]
set y [expr {min(max([$b yMin], $hy0), $hy1 - $height)}]
set from [format "%.3f %.3f" [expr {double([$b xMin]) / $units}] [expr {double([$b yMin]) / $units}]]
$best setLocation $x $y
$best setPlacementStatus PLACED
puts [format "case: %s (%s) moved %.3f um from %s to %.3f %.3f, into the halo of %s" [$best getName] \
  [[$best getMaster] getName] [expr {double($best_distance) / $units}] $from [expr {double($x) / $units}] \
  [expr {double($y) / $units}] $::env(CASE_MACRO)]

set file [open $::env(CASE_OUT)/added.tsv w]
puts $file "[$best getName]\t[[$best getMaster] getName]"
close $file
write_def $::env(CASE_OUT)/moved.def
