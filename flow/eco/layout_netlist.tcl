# Netlist of a final layout for the ECO's clock-gate check. Spare cells that
# drive nothing are left out, because the synthesized netlist has no such
# cells, and so are cells without signal pins (taps, fill, decaps).
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/common/physical.tcl
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

# A tie cell drives nothing once its spares are gone, hence the second pass.
set unused 0
foreach pass {cells ties} {
  foreach inst [$block getInsts] {
    set is_tie [string match TIE* [[$inst getMaster] getName]]
    if {![regexp {^spare_[gc][0-9]+_} [$inst getName]] || $is_tie != ($pass eq "ties")} {
      continue
    }
    if {[drives_nothing $inst]} {
      odb::dbInst_destroy $inst
      incr unused
    }
  }
}
puts "netlist: $unused unused spare cells left out"

# a faulty copy, when a case asks for one
if {[info exists ::env(NETLIST_EDIT)]} {
  source $::env(NETLIST_EDIT)
}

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
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
