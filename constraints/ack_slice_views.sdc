set constraints_dir [file dirname [info script]]

set core_period 1111
source [file join $constraints_dir ack_slice_clock.sdc]

# functional mode: no scan shift
set_case_analysis 0 [get_ports scan_en]

# The block's timing views leave the drivers to the parent. A driving cell
# here would be counted into every arc of the view, clock port included.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk_core]

set outside_delay [expr {0.40 * $core_period}]
set signals {rst_n desc_* post_* cpl_* rtx_* cfg_* bist_* scan_in* scan_out*}
set inputs [get_ports -filter "direction == input" $signals]
set outputs [get_ports -filter "direction == output" $signals]
set_input_delay {*}$core_timing -max $outside_delay $inputs
set_input_delay {*}$core_timing -min 0 $inputs
set_output_delay {*}$core_timing -max $outside_delay $outputs
set_output_delay {*}$core_timing -min 0 $outputs
