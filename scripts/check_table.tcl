lassign $argv header summary
set files [lrange $argv 2 end]

set table [list [split $header \t]]
set failed 0
foreach file $files {
  if {![file exists $file] || [file size $file] == 0} {
    lappend table [list "no result" FAIL $file]
    incr failed
    continue
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    if {[lindex $fields end-1] eq "FAIL"} {
      incr failed
    }
    lappend table $fields
  }
  close $channel
}

# align every column but the detail at the end
set widths {}
foreach fields $table {
  set index 0
  foreach field [lrange $fields 0 end-1] {
    set width [string length $field]
    if {$index >= [llength $widths]} {
      lappend widths $width
    } elseif {$width > [lindex $widths $index]} {
      lset widths $index $width
    }
    incr index
  }
}
set text {}
foreach fields $table {
  set line {}
  foreach field [lrange $fields 0 end-1] width $widths {
    append line [format "%-*s  " $width $field]
  }
  append line [lindex $fields end]
  lappend text [string trimright $line]
}
lappend text [expr {$failed ? "$failed failed" : "all passed"}]

set channel [open $summary a]
puts $channel [join $text \n]
close $channel
puts [join $text \n]
exit [expr {$failed > 0}]
