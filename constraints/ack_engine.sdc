set constraints_dir [file dirname [info script]]

set core_period 1111
set bus_period 2000
source [file join $constraints_dir ack_engine_clocks.sdc]
source [file join $constraints_dir ack_engine_crossings.sdc]

# functional mode: no scan shift, no test mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $constraints_dir ack_engine_ports.sdc]
