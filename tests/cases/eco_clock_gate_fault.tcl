# A register of the ECO moved onto the leaf net that clocks a register
# behind another clock gate, written out as a netlist for the clock-gate
# check, which must reject it.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/physical.tcl
if {[info exists ::env(CASE_LEF)]} {
  read_lef $::env(CASE_LEF)
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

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

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CASE_VERILOG)
