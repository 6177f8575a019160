package require json

# sha256sum output on stdin; the run folder, then the layout files that the
# run must have read
set run [lindex $argv 0]
set layout_files [lrange $argv 1 end]
set run_files [list layout/final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef]

set sums {}
foreach line [split [read stdin] \n] {
  if {[regexp {^([0-9a-f]{64})  (.+)$} $line -> sum file]} {
    dict set sums $file $sum
  }
}

set problems {}
set report $run/report.json
if {![file exists $report]} {
  puts "no $report: the level has no sign-off run there"
  exit 1
}
set file [open $report]
set record [json::json2dict [read $file]]
close $file
set inputs [dict values [dict get $record inputs]]
puts "sign-off run: $run, [dict get $record name], verdict [dict get $record verdict]"

# The run's parasitics and netlist belong to the layouts that it judged, so
# the layouts handed off must be among its inputs, byte for byte.
foreach layout $layout_files {
  if {![dict exists $sums $layout]} {
    lappend problems "no $layout"
  } elseif {[dict get $sums $layout] ni $inputs} {
    lappend problems "$layout is not the file that the run judged"
  } else {
    puts "judged: $layout [dict get $sums $layout]"
  }
}
foreach name $run_files {
  if {![dict exists $sums $run/$name]} {
    lappend problems "no $run/$name"
  } else {
    puts "taken: $run/$name [dict get $sums $run/$name]"
  }
}

foreach problem $problems {
  puts "hand-off fault: $problem"
}
exit [expr {[llength $problems] > 0}]
