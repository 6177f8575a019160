add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Sized for 45 mW at 0.7 V, about 8 uA/um2, against 4.9 mV from the M7 pins
# to the rails on each net. Each net has M5 and M7 straps every 2.7 um and
# M6 straps every 5.4 um. Estimated drops: rails and their via stacks
# 0.3 mV, M5 0.3 mV, M5-M6 vias 0.7 mV, M6 0.2 mV, M6-M7 vias 0.3 mV.
# Signals stop at M6, so M7 is free for power, and its straps are as dense
# as M5's, because the SRAMs drew up to 4.9 mV below M7 straps every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35 -snap_to_grid
# M7 stays off the tracks, so that the last straps keep their width, and
# clear of the state macros' east edge (8.36 um), where the vias of the
# macro grid and of the core grid would meet on one strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 2.7 -offset 0.95
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 get a wider cut pitch, because the default arrays
# break the via spacing rule of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories
# Their supply pins are M4 rails across the whole macro. An SRAM draws 10
# to 11 mA, about ten times what cells draw from an equal area. The state
# macros get a grid of their own in place of the core straps above them,
# with M5 and M6 straps at half the core pitch. The ring banks keep the
# core straps, because M6 is the only layer on which wires cross them, and
# denser M6 there overflowed.
define_pdn_grid -name state_memories -voltage_domains CORE -macro -cells fakeregfile_64x64 -grid_over_boundary
add_pdn_stripe -grid state_memories -layer M5 -width 0.12 -pitch 1.35 -offset 0.675 -snap_to_grid
add_pdn_stripe -grid state_memories -layer M6 -width 0.288 -pitch 1.35 -offset 0.675 -snap_to_grid
add_pdn_connect -grid state_memories -layers {M4 M5}
add_pdn_connect -grid state_memories -layers {M5 M6}
add_pdn_connect -grid state_memories -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name ring_memories -voltage_domains CORE -macro -cells fakeregfile_128x64 -grid_over_boundary
add_pdn_connect -grid ring_memories -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# pdngen also makes pin shapes where lower straps and rails meet the die
# edge: keep the M7 shapes alone, which are where the parent grid connects
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus FIRM
    }
  }
}
