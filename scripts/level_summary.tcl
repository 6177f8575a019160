set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/physical.tcl
foreach lef $::env(SUMMARY_LEFS) {
  read_lef $lef
}
read_def $::env(SUMMARY_DEF)
set level $::env(SUMMARY_LEVEL)
set limit $::env(SLVT_LIMIT_PCT)
set out $::env(SUMMARY_OUT)
file mkdir $out

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]

# count by kind and threshold flavour
set counts [dict create macro 0 fill 0 decap 0 tap 0 logic 0 spare 0 spare_tie 0]
set flavours [dict create]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    dict incr counts macro
    set used_area [expr {$used_area + $area}]
    continue
  }
  switch -glob $name {
    FILLER* { set kind fill }
    DECAP* { set kind decap }
    TAPCELL* { set kind tap }
    default { set kind logic }
  }
  # spares and their ties stand apart from the level's own cells
  if {[string match spare_* [$inst getName]]} {
    set kind [expr {[string match TIE* $name] ? "spare_tie" : "spare"}]
  }
  dict incr counts $kind
  if {$kind in {logic tap spare spare_tie}} {
    set used_area [expr {$used_area + $area}]
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    error "$name is no standard cell of the kit"
  }
  dict incr flavours $kind,$flavour
}

proc flavour_count {kinds flavour} {
  set total 0
  foreach kind $kinds {
    if {[dict exists $::flavours $kind,$flavour]} {
      incr total [dict get $::flavours $kind,$flavour]
    }
  }
  return $total
}

set rows [open $out/rows.tsv.new w]
proc row {item value limit verdict detail} {
  puts $::rows [join [list $::level $item $value $limit $verdict $detail] \t]
}

set all_kinds {logic tap fill decap}
set all_cells [tcl::mathop::+ {*}[lmap kind $all_kinds { dict get $counts $kind }]]
set logic_cells [dict get $counts logic]
row utilization [format %.1f%% [expr {100 * $used_area / $core_area}]] - info \
  [format "cells, spares, taps and macros %.1f of %.1f um2 of core" $used_area $core_area]
row cells $all_cells - info [format "fill %d, decap %d, tap %d" \
  [dict get $counts fill] [dict get $counts decap] [dict get $counts tap]]
row cells_without_physical $logic_cells - info [format "macros %d, RVT %d, LVT %d, SLVT %d" \
  [dict get $counts macro] [flavour_count logic R] [flavour_count logic L] [flavour_count logic SL]]
row spares [expr {[dict get $counts spare] + [dict get $counts spare_tie]}] - info \
  [format "spare cells %d and their tie cells %d, outside the counts above" \
  [dict get $counts spare] [dict get $counts spare_tie]]

# The share is judged on the logic cells, as synthesis counts it, and on
# every placed cell, because SLVT fill and decap would otherwise go uncounted.
foreach {item kinds total} [list slvt_share logic $logic_cells slvt_share_all $all_kinds $all_cells] {
  if {$total == 0} {
    row $item - $limit% FAIL "no standard cells"
    continue
  }
  set share [expr {100.0 * [flavour_count $kinds SL] / $total}]
  row $item [format %.1f%% $share] $limit% [expr {$share <= $limit ? "pass" : "FAIL"}] \
    "[flavour_count $kinds SL] SLVT of $total cells"
}

close $rows
file rename -force $out/rows.tsv.new $out/rows.tsv
