set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/read_level.tcl

# The register behind rtx_valid is a port register. Hang its clock pin
# behind six extra buffers, over 100 ps at SS, as a misplaced leaf would.
set register [lindex [get_cells -of_objects [get_fanin -to [get_ports rtx_valid] -startpoints_only -flat]] 0]
set clock_pin [get_pins [get_full_name $register]/CLK]
set net [get_nets -of_objects $clock_pin]
disconnect_pin $net $clock_pin
for {set stage 0} {$stage < 6} {incr stage} {
  make_instance detour_buffer$stage [get_lib_cells */BUFx2_ASAP7_75t_R]
  connect_pin $net detour_buffer$stage/A
  set net [make_net detour_net$stage]
  connect_pin $net detour_buffer$stage/Y
}
connect_pin $net $clock_pin

write_verilog $::env(CASE_NETLIST)
puts "[get_full_name $register] clocked through six extra buffers"
