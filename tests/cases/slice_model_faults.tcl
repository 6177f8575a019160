set out_dir $::env(CASE_OUT)
set arc_pin $::env(CASE_ARC_PIN)
set missing_pin $::env(CASE_MISSING_PIN)
file mkdir $out_dir
set file [open $::env(CASE_MODEL)]
set text [read $file]
close $file

# end of the group that opens at or after the index, braces counted
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  error "group at $start never closes"
}

proc pin_group {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "no pin $name in the model"
  }
  return [list $start [group_end $text $start]]
}

proc scale_numbers {values factor} {
  set result ""
  set position 0
  foreach {match} [regexp -all -inline -indices -- {-?[0-9]+\.?[0-9]*} $values] {
    lassign $match first last
    append result [string range $values $position [expr {$first - 1}]]
    append result [format %.2f [expr {[string range $values $first $last] * $factor}]]
    set position [expr {$last + 1}]
  }
  return $result[string range $values $position end]
}

# the late clock-to-output arc of one output made 20% faster
# The model writes its early times in the groups with an sdf_cond, so the
# late arc is the rising_edge group without one.
lassign [pin_group $text $arc_pin] pin_start pin_end
set pin [string range $text $pin_start $pin_end]
set scaled 0
set start 0
while {[set start [string first "timing() \{" $pin $start]] >= 0} {
  set end [group_end $pin $start]
  set group [string range $pin $start $end]
  if {[string match "*timing_type : rising_edge;*" $group] && ![string match *sdf_cond* $group]} {
    set changed $group
    foreach table {cell_rise cell_fall} {
      if {[regexp -indices [format {%s\([^)]*\) \{\s*values\(([^)]*)\)} $table] $changed -> values]} {
        lassign $values first last
        set changed [string replace $changed $first $last [scale_numbers [string range $changed $first $last] 0.8]]
      }
    }
    set pin [string replace $pin $start $end $changed]
    set end [expr {$start + [string length $changed] - 1}]
    incr scaled
  }
  set start [expr {$end + 1}]
}
if {$scaled != 1} {
  error "expected one late rising_edge arc on $arc_pin, found $scaled"
}
set file [open $out_dir/scaled_arc.lib w]
puts -nonewline $file [string replace $text $pin_start $pin_end $pin]
close $file

# one pin left out
lassign [pin_group $text $missing_pin] pin_start pin_end
set file [open $out_dir/missing_port.lib w]
puts -nonewline $file [string replace $text $pin_start $pin_end ""]
close $file

# the model cut off halfway
set file [open $out_dir/unreadable.lib w]
puts -nonewline $file [string range $text 0 [expr {[string length $text] / 2}]]
close $file
