set constraints_dir [file dirname [info script]]

set core_period 1111
source [file join $constraints_dir ack_slice_clock.sdc]

# Power-up reset: the sequencer holds the slice reset low while the clock
# runs, and scan is off.
set_case_analysis 0 [get_ports {rst_n scan_en}]

source [file join $constraints_dir ack_slice_ports.sdc]
