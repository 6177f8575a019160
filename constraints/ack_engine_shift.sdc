set constraints_dir [file dirname [info script]]

set core_period 10000
set bus_period 10000
source [file join $constraints_dir ack_engine_clocks.sdc]
source [file join $constraints_dir ack_engine_crossings.sdc]

# shift mode: scan enable and test mode held high by the tester
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $constraints_dir ack_engine_ports.sdc]
