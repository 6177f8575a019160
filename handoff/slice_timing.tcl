source [file join [file dirname [info script]] port_timing.tcl]

# parasitics
# unused inputs have no wire, so only nets with a load count
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
set file [open $out/annotation.tsv w]
puts $file [join [list [llength $missing] [join [lrange $missing 0 4] {, }]] \t]
close $file

# full adders on the worst path of each port and edge
# The model writer leaves out the full adder's arc from CON to SN, so a port
# whose worst path takes that arc reads optimistic in the model.
set adders [open $out/adders.tsv.new w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set ends [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  foreach side {setup hold} delay {max min} {
    foreach edge {rise fall} {
      set paths [find_timing_paths -${edge}_$ends $port -path_delay $delay -sort_by_slack]
      if {![llength $paths]} {
        continue
      }
      set previous ""
      foreach point [get_property [lindex $paths 0] points] {
        set pin [get_property $point pin]
        set here [get_full_name $pin]
        set cell [string range $here 0 [string last / $here]-1]
        if {$here eq "$cell/SN" && $previous eq "$cell/CON" &&
            [string match FAx1_* [get_property [$pin instance] ref_name]]} {
          puts $adders [join [list $name $side $edge $cell] \t]
        }
        set previous $here
      }
    }
  }
}
close $adders
file rename -force $out/adders.tsv.new $out/adders.tsv
