set constraints_dir [file dirname [info script]]

set core_period 1111
set bus_period 2000
source [file join $constraints_dir ack_engine_clocks.sdc]

# Test mode is static, and timing it at speed through the clamps and the
# reset bypass would only add false paths, so layout holds it off as in the
# functional mode.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir ack_engine_ports.sdc]

# Layout leaves scan_en free and times it at speed, so that it gets a buffer
# tree and the shift paths get hold repair. Sign-off holds it by case
# analysis in each mode.
port_budget $core_timing $core_period 0.40 scan_en
