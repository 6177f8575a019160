set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/physical.tcl
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set block [ord::get_db_block]
set out $::env(EXTRACT_OUT)
file mkdir $out

# physical cells stay out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/final.v

# The technology LEF gives the cuts no resistance. Take the platform's via
# values (kilohms there, ohms in the database) before extraction.
set rc_file [open $platform_dir/setRC.tcl]
foreach {line layer kilohms} [regexp -all -inline -line -- {-via\s+(\S+)\s+-resistance\s+(\S+)} [read $rc_file]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
}
close $rc_file

# ASAP7 has one set of extraction rules, so every corner reads this file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/parasitics.spef
