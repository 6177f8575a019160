set constraints_dir [file dirname [info script]]

set core_period 1111
set bus_period 2000
source [file join $constraints_dir ack_engine_clocks.sdc]

# clock-domain crossings
# the crossings of the sign-off modes, named here by the nets at the launching
# registers' outputs and by the capturing clock: layout swaps each flop for its
# scan twin after reading these constraints, which drops exceptions that name
# the old cells and pins.
proc output_nets {clock_pins} {
  get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $clock_pins] -filter "direction == output"]
}
set request_nets [output_nets $request_bit]
set command_word_nets [output_nets $command_words]
set acknowledge_nets [output_nets $acknowledge_bits]
set response_word_nets [output_nets $response_words]

# request bit into its synchronizer
set_max_delay -ignore_clock_latency -through $request_nets -to [get_clocks clk_core] $core_period
set_false_path -hold -through $request_nets -to [get_clocks clk_core]

# command words held until the acknowledge returns
set_max_delay -ignore_clock_latency -through $command_word_nets -to [get_clocks clk_core] $core_period
set_false_path -hold -through $command_word_nets -to [get_clocks clk_core]

# acknowledge and core reset into their synchronizer
set_max_delay -ignore_clock_latency -through $acknowledge_nets -to [get_clocks hclk] $bus_period
set_false_path -hold -through $acknowledge_nets -to [get_clocks hclk]

# response words held while the acknowledge is high
set_max_delay -ignore_clock_latency -through $response_word_nets -to [get_clocks hclk] $bus_period
set_false_path -hold -through $response_word_nets -to [get_clocks hclk]

# bus reset into its synchronizer
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core] $bus_period
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]

# test mode is static, and timing it at speed through the clamps and the
# reset bypass would only add false paths, so layout holds it off as in the
# functional mode.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir ack_engine_ports.sdc]

# layout leaves scan_en free and times it at speed, so that it gets a buffer
# tree and the shift paths get hold repair. sign-off holds it by case
# analysis in each mode.
port_budget $core_timing $core_period 0.40 scan_en

# scan enable of the hclk chain: its budget counts from clk_core, so its
# paths to the hclk flops are bounded like an asynchronous input
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk] $bus_period
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
