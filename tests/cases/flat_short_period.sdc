set constraints_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints]

# The top's functional constraints with clk_core cut from 1,111 to 900 ps,
# well below what the slices' connection-state loop can meet.
set core_period 900
set bus_period 2000
source [file join $constraints_dir ack_engine_clocks.sdc]

set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $constraints_dir ack_engine_ports.sdc]
