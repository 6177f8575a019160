set constraints_dir [file dirname [info script]]

set core_period 1111
set bus_period 2000
source [file join $constraints_dir ack_engine_clocks.sdc]
source [file join $constraints_dir ack_engine_crossings.sdc]

# functional mode: no scan shift, no test mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The engine's timing model leaves the drivers to the chip. A driving cell
# here would be counted into every arc of the model, clock ports included.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk_core]
set bus_timing [at_mean_arrival hclk]

proc port_budget {timing period share ports} {
  set outside_delay [expr {$share * $period}]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay {*}$timing -max $outside_delay $inputs
    set_input_delay {*}$timing -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$timing -max $outside_delay $outputs
    set_output_delay {*}$timing -min 0 $outputs
  }
}

# interfaces
port_budget $core_timing $core_period 0.65 rx_desc_*
port_budget $core_timing $core_period 0.40 wqe_post_*
port_budget $core_timing $core_period 0.40 rtx_req_*
port_budget $core_timing $core_period 0.50 cqe_*
port_budget $bus_timing $bus_period 0.50 ahb_*
port_budget $bus_timing $bus_period 0.50 hresetn

# hresetn reaches hreadyout and hresp through one gate each, so that the
# slave reads as ready and OKAY from the assertion on. The assertion is
# asynchronous to hclk, and the release changes neither port, because the
# registers behind them hold their reset values from the first hclk edge of
# the reset, so these paths have no setup check. The bench checks both ports
# at every release. Their hold check stays.
set_false_path -setup -from [get_ports hresetn] -to [get_ports {ahb_hreadyout ahb_hresp}]
port_budget $core_timing $core_period 0.40 pwr_sw_req

# scan chains, chain 20 on hclk
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core_timing $core_period 0.40 $core_chains
port_budget $bus_timing $bus_period 0.40 {scan_in[20] scan_out[20]}
