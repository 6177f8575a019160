lassign $argv netlist limit

set counts [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(\S+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(} $line -> cell flavour]} {
    dict incr counts $flavour
  }
}
close $file

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$total == 0} {
  puts "$netlist: no standard cells found"
  exit 1
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
dict for {flavour count} $counts {
  puts [format "%-5s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "SLVT share %.1f%% of %d cells, limit %s%%" $share $total $limit]
if {$share > $limit} {
  puts "FAIL: SLVT share above the limit"
  exit 1
}
