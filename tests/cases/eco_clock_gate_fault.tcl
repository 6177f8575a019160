# A register moved onto the leaf net that clocks a register behind another
# clock gate, which the clock-gate check must reject. It edits the layout
# that flow/eco/layout_netlist.tcl has read, before the netlist is written.
proc find_flop {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "case: no instance $name"
  }
  return $inst
}

set flop [find_flop $::env(CASE_FLOP)]
set neighbour [find_flop $::env(CASE_NEIGHBOUR)]
set pin [$flop findITerm CLK]
set leaf [[$neighbour findITerm CLK] getNet]
set old [$pin getNet]
if {$old eq $leaf} {
  error "case: $::env(CASE_FLOP) is already on that leaf"
}
$pin disconnect
$pin connect $leaf
puts "case: [$flop getName] moved from [$old getName] to [$leaf getName], the leaf of [$neighbour getName]"
