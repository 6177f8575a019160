set constraints_dir [file dirname [info script]]

set core_period 1111
set bus_period 2000
source [file join $constraints_dir ack_engine_clocks.sdc]
source [file join $constraints_dir ack_engine_crossings.sdc]

# sleep mode: no scan shift, no test mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Slices off: the sequencer holds the clamps shut and the slice clocks
# stopped, both registers at 0. Its flops drive QN alone, so each pin is held
# at 1.
set_case_analysis 1 [get_pins {u_sequencer.isolation_open$*/QN u_sequencer.slice_clock_enable$*/QN}]

source [file join $constraints_dir ack_engine_ports.sdc]
