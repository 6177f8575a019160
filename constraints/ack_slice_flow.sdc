set constraints_dir [file dirname [info script]]

set core_period 1111
source [file join $constraints_dir ack_slice_clock.sdc]
source [file join $constraints_dir ack_slice_ports.sdc]

# Layout leaves scan_en free and times it at speed, so that it gets a buffer
# tree and the shift paths get hold repair. Sign-off holds it by case
# analysis in each mode.
set_input_delay {*}$core_timing -max $outside_delay [get_ports scan_en]
set_input_delay {*}$core_timing -min 0 [get_ports scan_en]
