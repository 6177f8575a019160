create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $bus_period [get_ports hclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are characterized at the typical corner only, so their cells
# carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# clock-domain crossings
# clk_core and hclk are asynchronous. Every crossing is a two-flop synchronizer
# or data held stable until a synchronized handshake returns, so each path is
# bounded to one period of the capturing clock and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] $bus_period
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] $core_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# asynchronous inputs
# The resets and the power-good input are synchronized where they enter, so
# they get no input delay, a bound of one period of their domain and no hold
# check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n pwr_sw_good}] $core_period
set_false_path -hold -from [get_ports {rst_n pwr_sw_good}]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $bus_period
set_false_path -hold -from [get_ports hresetn]
