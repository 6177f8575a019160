upf_version 2.1

# supply ports and nets
# VDD is connected to the switched rail VDD_SW at the top.
create_supply_port VDD -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

create_supply_set SS_SLICE -function {power VDD} -function {ground VSS}

# power domain
create_power_domain PD_SLICE -elements {.} -supply {primary SS_SLICE}

# supply states
# The block has no isolation or retention of its own. Its outputs are
# clamped in the parent, and its state is lost while it is off.
add_power_state SS_SLICE \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
