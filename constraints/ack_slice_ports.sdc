set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which the
# helper finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk_core]

# Past each pin lie up to 150 um of wire, a clamp gate on outputs and a top
# register, about 270 ps at the slow corner with tree skew, so the top keeps 40%.
set outside_delay [expr {0.40 * $core_period}]
set signals {rst_n desc_* post_* cpl_* rtx_* cfg_* bist_* scan_in* scan_out*}
set inputs [get_ports -filter "direction == input" $signals]
set outputs [get_ports -filter "direction == output" $signals]
set_input_delay {*}$core_timing -max $outside_delay $inputs
set_input_delay {*}$core_timing -min 0 $inputs
set_output_delay {*}$core_timing -max $outside_delay $outputs
set_output_delay {*}$core_timing -min 0 $outputs
