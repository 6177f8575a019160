create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $bus_period [get_ports hclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are characterized at the typical corner only, so their cells
# carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# registers at the ends of the clock-domain crossings, by clock pin and data pin

# hclk to clk_core
set request_bit [get_pins {u_register_block.request$*/CLK}]
set request_synchronizer [get_pins {u_command.u_bus_sync.first_stage[0]*/D}]
set command_words [get_pins {
  u_register_block.request_index[*]*/CLK u_register_block.request_write$*/CLK u_register_block.request_wdata[*]*/CLK
  u_register_block.request_map_index[*]*/CLK u_register_block.request_map_wdata[*]*/CLK
  u_register_block.request_map_flip[*]*/CLK u_register_block.request_init_psn[*]*/CLK
}]
set command_captures [get_pins {
  u_command.state[*]*/D u_command.acknowledge$*/D u_command.response_error$*/D
  u_command.response_rdata[*]*/D u_command.sleep_request$*/D u_command.wake_request$*/D
  u_command.map_write_pending$*/D u_command.map_read_pending$*/D u_command.map_command_index[*]*/D
  u_command.map_command_word[*]*/D u_command.init_loaded$*/D u_command.init_slice[*]*/D
  u_command.init_data[*]*/D u_command.slice_bist_start[*]*/D u_command.top_pending$*/D
}]

# clk_core to hclk
set acknowledge_bits [get_pins {u_command.acknowledge$*/CLK u_core_reset.second_stage$*/CLK}]
set acknowledge_synchronizer [get_pins {u_register_block.u_core_sync.first_stage[*]*/D}]
set response_words [get_pins {
  u_command.response_rdata[*]*/CLK u_command.response_error$*/CLK u_command.response_map_read$*/CLK
  u_command.response_map_status[*]*/CLK
}]
set response_captures [get_pins {
  u_register_block.hrdata_q[*]*/D u_register_block.map_rdata[*]*/D u_register_block.map_rstatus[*]*/D
  u_register_block.state[*]*/D u_register_block.hreadyout_q$*/D u_register_block.hresp_q$*/D
}]

# asynchronous inputs
# the core reset and the power-good input are synchronized where they enter,
# so they get no input delay, a bound of one period of clk_core and no hold
# check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n pwr_sw_good}] $core_period
set_false_path -hold -from [get_ports {rst_n pwr_sw_good}]
