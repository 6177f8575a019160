upf_version 2.1

# supply ports and nets
# The switched rail VDD_SW reaches the die as one island per slice
# (VDD_SW0 to VDD_SW3), each fed only from the bumps over its slice. The
# board joins them to one regulator output, which it switches on
# pwr_sw_req, so the design holds no power switch.
create_supply_port VDD -direction in
create_supply_port VDD_SW0 -direction in
create_supply_port VDD_SW1 -direction in
create_supply_port VDD_SW2 -direction in
create_supply_port VDD_SW3 -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW0
create_supply_net VDD_SW1
create_supply_net VDD_SW2
create_supply_net VDD_SW3
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW0 -ports VDD_SW0
connect_supply_net VDD_SW1 -ports VDD_SW1
connect_supply_net VDD_SW2 -ports VDD_SW2
connect_supply_net VDD_SW3 -ports VDD_SW3
connect_supply_net VSS -ports VSS

# supply sets
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_SLICE0 -function {power VDD_SW0} -function {ground VSS}
create_supply_set SS_SLICE1 -function {power VDD_SW1} -function {ground VSS}
create_supply_set SS_SLICE2 -function {power VDD_SW2} -function {ground VSS}
create_supply_set SS_SLICE3 -function {power VDD_SW3} -function {ground VSS}

# power domains
# Each slice has a domain of its own because each has its own supply net.
# The four still switch together, as the system states below require.
create_power_domain PD_TOP -elements {.} -supply {primary SS_TOP}
create_power_domain PD_SLICE0 -elements {u_slice0} -supply {primary SS_SLICE0}
create_power_domain PD_SLICE1 -elements {u_slice1} -supply {primary SS_SLICE1}
create_power_domain PD_SLICE2 -elements {u_slice2} -supply {primary SS_SLICE2}
create_power_domain PD_SLICE3 -elements {u_slice3} -supply {primary SS_SLICE3}

# slice supply pins
# Each slice is a hard macro built with its own power intent, in which its
# VDD and VSS pins are the domain's supply ports.
connect_supply_net VDD_SW0 -ports {u_slice0/VDD}
connect_supply_net VDD_SW1 -ports {u_slice1/VDD}
connect_supply_net VDD_SW2 -ports {u_slice2/VDD}
connect_supply_net VDD_SW3 -ports {u_slice3/VDD}
connect_supply_net VSS -ports {u_slice0/VSS u_slice1/VSS u_slice2/VSS u_slice3/VSS}

# supply states
add_power_state SS_TOP \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_SLICE0 \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state SS_SLICE1 \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state SS_SLICE2 \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state SS_SLICE3 \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# system states
# SLEEP covers the sequencer states from RESET to POWER_UP. The clamps
# close in ISOLATE, before pwr_sw_req falls, and open in RELEASE, after
# pwr_sw_good has risen and the slices have been reset. No other mix of
# slice states occurs.
add_power_state PD_TOP \
  -state ON {-logic_expr {SS_TOP == ON && SS_SLICE0 == ON && SS_SLICE1 == ON && SS_SLICE2 == ON && SS_SLICE3 == ON}} \
  -state SLEEP {-logic_expr {SS_TOP == ON && SS_SLICE0 == OFF && SS_SLICE1 == OFF && SS_SLICE2 == OFF && SS_SLICE3 == OFF}}

# isolation
# The clamps are already in the top's RTL, one AND2x2_ASAP7_75t_R per
# slice output (u_clamp0 to u_clamp3), so each strategy lists them with
# -instance and no tool may insert more. clamp_pass is high while the
# clamps pass, so isolation is active low and clamps to 0. Both rails run
# at 0.7 V, so no level shifter is needed.
set slice_outputs {
  desc_ready 1 post_ready 1 cpl_valid 1 cpl_data 126 rtx_valid 1 rtx_data 62
  cfg_init_ready 1 cfg_idle 1 cfg_drop 1 cfg_blocked 1 cfg_post_held 2
  bist_done 1 bist_fail 1 scan_out 4
}

foreach slice {0 1 2 3} {
  set clamps {}
  set bit 0
  foreach {port width} $slice_outputs {
    for {set index 0} {$index < $width} {incr index} {
      set pin [expr {$width == 1 ? $port : "$port\[$index\]"}]
      lappend clamps [list u_clamp$slice/gen_bit\[$bit\]/u_and u_slice$slice/$pin]
      incr bit
    }
  }

  set_isolation iso_slice$slice -domain PD_SLICE$slice \
    -applies_to outputs -clamp_value 0 \
    -isolation_signal clamp_pass -isolation_sense low \
    -isolation_supply SS_TOP -location parent \
    -instance $clamps
  map_isolation_cell iso_slice$slice -domain PD_SLICE$slice -lib_cells AND2x2_ASAP7_75t_R
  set_level_shifter no_shift_slice$slice -domain PD_SLICE$slice -applies_to both -no_shift
}
