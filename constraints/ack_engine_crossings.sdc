# clock-domain crossings
# only the register block crosses between clk_core and hclk, which are
# asynchronous. each path below ends at a synchronizer's first stage or at a
# register that takes data held stable until a synchronized handshake returns,
# so it is bounded to one period of the capturing clock with no hold check. any
# other path between the clocks stays timed and fails.

# request bit into its synchronizer
set_max_delay -ignore_clock_latency -from $request_bit -to $request_synchronizer $core_period
set_false_path -hold -from $request_bit -to $request_synchronizer

# command words held until the acknowledge returns
set_max_delay -ignore_clock_latency -from $command_words -to $command_captures $core_period
set_false_path -hold -from $command_words -to $command_captures

# acknowledge and core reset into their synchronizer
set_max_delay -ignore_clock_latency -from $acknowledge_bits -to $acknowledge_synchronizer $bus_period
set_false_path -hold -from $acknowledge_bits -to $acknowledge_synchronizer

# response words held while the acknowledge is high
set_max_delay -ignore_clock_latency -from $response_words -to $response_captures $bus_period
set_false_path -hold -from $response_words -to $response_captures

# bus reset into its synchronizer
# hresetn is an hclk input, and clk_core takes it through two flip-flops.
set bus_reset_synchronizer [get_pins {u_command.u_bus_sync.first_stage[1]*/D}]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to $bus_reset_synchronizer $bus_period
set_false_path -hold -from [get_ports hresetn] -to $bus_reset_synchronizer
