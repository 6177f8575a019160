set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(THREADS)

# libraries, slow corner
# The first library sets the units (ps, fF), so the SRAM and block views come
# last.
read_liberty {*}$env(SYNTH_CELL_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS) {*}$env(SYNTH_BLOCK_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# barred cells
# Every flip-flop must have a scan twin with the same output, so the Q-output
# flops go. Scan flops are swapped in at layout.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* DHL* DLL*}
if {[llength $env(SYNTH_DONT_USE)]} {
  set_dont_use $env(SYNTH_DONT_USE)
}

# registers
# Registers keep their names and stored polarity, and constant or equal ones
# stay, so that equivalence and the register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# layout estimate
if {[llength $env(SYNTH_FIGURES)]} {
  set_layout_estimate -figures $env(SYNTH_FIGURES)
}

# clock gating
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $env(SYNTH_GATE_BITS)

# sources
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
set includes {}
foreach folder $env(SYNTH_INCLUDES) {
  lappend includes -include $folder
}
read_rtl -top $top -ignore_assertions {*}$boxes {*}$includes {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The estimate starts the asynchronous inputs late in the cycle under their
# delay bounds, which relaxed the whole core clock of the top by 130 ps. Their
# paths end at synchronizers, so synthesis leaves them untimed, and layout and
# sign-off keep the bounds.
if {[llength $env(SYNTH_ASYNC_INPUTS)]} {
  set_false_path -from [get_ports $env(SYNTH_ASYNC_INPUTS)]
}

# The stages and clock-gate hints guide the equivalence check.
synthesize -effort $env(SYNTH_EFFORT) -stages $out/hints
write_hints $out/hints
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

set counts [dict create all 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 slvt 0 standard 0]
set area [dict create standard 0.0 macros 0.0]
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  dict incr counts all
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $kind -> flavour]} {
    dict incr counts macros
    catch {dict set area macros [expr {[dict get $area macros] + [get_property $cell area]}]}
    continue
  }
  dict incr counts standard
  dict set area standard [expr {[dict get $area standard] + [get_property $cell area]}]
  if {$flavour eq "SL"} { dict incr counts slvt }
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[string match TIE* $kind]} { dict incr counts ties }
  if {[regexp {^(DFF|SDF)} $kind]} { dict incr counts flops }
  if {[string match ICG* $kind]} { dict incr counts clock_gates }
}
set summary [open $out/summary.txt w]
puts $summary "cells [dict get $counts all]"
puts $summary "logic_cells [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $summary "standard_cells [dict get $counts standard]"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "ties [dict get $counts ties]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "macros_and_blocks [dict get $counts macros]"
puts $summary [format "standard_cell_area_um2 %.1f" [dict get $area standard]]
puts $summary [format "macro_area_um2 %.1f" [dict get $area macros]]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts standard])}]]
close $summary
