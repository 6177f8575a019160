set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/physical.tcl
source $root/flow/common/checks.tcl
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

proc verdict {faults} {
  foreach fault $faults {
    puts "  $fault"
  }
  return [expr {[llength $faults] == 0}]
}

set failed 0
if {[verdict [check_sram_clock_gates $macro_masters]]} {
  puts "pass: the layout as built is accepted"
} else {
  puts "FAIL: the layout as built is rejected"
  incr failed
}

# one read pin hung straight on the net that feeds its gate
set macro [$block findInst $::env(CASE_MACRO)]
set pin [$macro findITerm rclk]
foreach iterm [[$pin getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
set feed [[$gate findITerm CLK] getNet]
$pin disconnect
$pin connect $feed
if {[verdict [check_sram_clock_gates $macro_masters]]} {
  puts "FAIL: a read pin on the gate's feed is accepted"
  incr failed
} else {
  puts "pass: a read pin on the gate's feed is rejected"
}

# the same pin on the write gate of its own macro
$pin disconnect
$pin connect [[$macro findITerm wclk] getNet]
if {[verdict [check_sram_clock_gates $macro_masters]]} {
  puts "FAIL: a read pin on its macro's write gate is accepted"
  incr failed
} else {
  puts "pass: a read pin on its macro's write gate is rejected"
}

exit [expr {$failed > 0}]
