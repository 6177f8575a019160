set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/physical.tcl
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# bounding box of the cells that the ECO added, with a margin
set file [open $::env(PICTURE_CELLS)]
set names [lmap line [split [string trim [read $file]] "\n"] {lindex [split $line "\t"] 0}]
close $file
set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst ne "NULL"} {
    lappend boxes [$inst getBBox]
  }
}
if {[llength $boxes] == 0} {
  error "region: none of the added cells is in the layout"
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
puts [format "region: %d added cells within %.3f %.3f %.3f %.3f um" [llength $boxes] \
  [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
set margin [expr {2.0 * $units}]

# the added cells stand out from the start cells around them
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    gui::highlight_inst $name 0
  }
}

# cells and clock nets only, as in the block pictures
save_image -width 800 -area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
  [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
