set constraints_dir [file dirname [info script]]

set core_period 10000
source [file join $constraints_dir ack_slice_clock.sdc]

# shift mode: scan enable held high by the tester
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir ack_slice_ports.sdc]
