set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set mode $env(SYNTH_MODE)

foreach library [concat $env(SYNTH_CELL_LIBS) $env(SYNTH_MACRO_LIBS) $env(SYNTH_BLOCK_LIBS)] {
  read_liberty $library
}
read_verilog $out/synth.v
link_design $top
read_sdc $env(SYNTH_MODE_SDC)

# Clocks are ideal and wires carry no load before placement, so these slacks
# only rank paths.
set report [open $out/timing_$mode.txt w]
foreach {title command} {
  "constraints" {check_setup -verbose}
  "worst setup paths per group" {report_checks -path_delay max -group_path_count 5 -digits 1}
  "worst hold paths per group" {report_checks -path_delay min -group_path_count 3 -digits 1}
} {
  puts $report "== $mode: $title"
  with_output_to_variable text $command
  puts $report $text
}
close $report

set summary [open $out/timing_$mode.summary w]
puts $summary [format "%s_setup_wns_ps %.1f" $mode [worst_slack -max]]
puts $summary [format "%s_setup_tns_ps %.1f" $mode [total_negative_slack -max]]
puts $summary [format "%s_hold_wns_ps %.1f" $mode [worst_slack -min]]
close $summary
