set constraints_dir [file dirname [info script]]

set core_period 1111
source [file join $constraints_dir ack_slice_clock.sdc]

# functional mode: no scan shift
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir ack_slice_ports.sdc]
