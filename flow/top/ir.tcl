set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(TOP_BUILD)
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/6_final.odb
source $flow_dir/common/physical.tcl
source $flow_dir/common/liberty.tcl
read_cell_libraries TT
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $out_dir/6_final.spef

# The platform gives M8 and M9 no resistance, which stops the analysis.
# Sign-off takes 0.01 kohm/um on both, about 0.4 ohm a square, which is 12%
# over the extraction rules' M9.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# block and SRAM power
# A slice draws what its own sign-off run measured, or the 45 mW that the
# grid is sized for. The SRAMs take the specification's estimates.
set slice_mw 45.0
set slice_report [file join [file dirname $out_dir] signoff ack_slice_full report.json]
if {[file exists $slice_report]} {
  set file [open $slice_report]
  if {[regexp {"power_mw":\s*([0-9.eE+-]+)} [read $file] -> measured]} {
    set slice_mw $measured
  }
  close $file
}
set macro_mw [dict create fakeram7_2048x39 4.0 fakeregfile_128x64 2.5 $slice_macro $slice_mw]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# bumps as sources, each a pad on M9
set supply 0.7
set bump_map [open $::env(TOP_BUMP_MAP)]
set sources {}
foreach line [split [read $bump_map] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ","] name net_name x y pad
  dict lappend sources $net_name [list $x $y $pad]
}
close $bump_map

# metal of each net on the two top layers, um2
set units [[ord::get_db_block] getDbUnitsPerMicron]
set metal {}
foreach net_name $supply_nets {
  foreach layer {M8 M9} {
    dict set metal $net_name $layer 0.0
  }
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict set metal $net_name $layer [expr {[dict get $metal $net_name $layer] +
          double([$box getDX]) * [$box getDY] / $units / $units}]
      }
    }
  }
}

set ir_dir $out_dir/ir
file mkdir $ir_dir
set report [open $out_dir/6_final_ir.rpt w]
puts $report [format "slice %.1f mW, supply %.2f V, TT" $slice_mw $supply]
foreach net_name $supply_nets {
  set ground [expr {$net_name eq "VSS"}]
  set volts [expr {$ground ? 0.0 : $supply}]
  set vsrc $ir_dir/$net_name.vsrc
  set file [open $vsrc w]
  foreach bump [dict get $sources $net_name] {
    puts $file [format "%.3f, %.3f, %.1f, %.3f" {*}$bump $volts]
  }
  close $file
  if {!$ground} {
    set_pdnsim_net_voltage -net $net_name -voltage $supply
  }
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $ir_dir/$net_name.voltage.csv

  set worst 0.0
  set file [open $ir_dir/$net_name.voltage.csv]
  foreach line [lrange [split [read $file] "\n"] 1 end] {
    set fields [split $line ,]
    if {[llength $fields] < 2} {
      continue
    }
    set drop [expr {abs([lindex $fields end] - $volts)}]
    set worst [expr {max($worst, $drop)}]
  }
  close $file
  puts $report [format "%-8s %2d bumps, M8 %7.0f um2, M9 %7.0f um2, worst drop %5.2f mV (%.2f%%)" $net_name \
    [llength [dict get $sources $net_name]] [dict get $metal $net_name M8] [dict get $metal $net_name M9] \
    [expr {1e3 * $worst}] [expr {100 * $worst / $supply}]]
}
close $report
