add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Sized for 45 mW at 0.7 V, about 8 uA/um2, against 4.9 mV from the M7 pins
# to the rails on each net. Each net has an M5 strap every 2.7 um and M6 and
# M7 straps every 5.4 um. Estimated drops: rails and their via stacks 0.3 mV,
# M5 0.3 mV, M5-M6 vias 0.7 mV, M6 0.2 mV, M6-M7 vias 0.3 mV. Signals stop
# at M6, so M7 is free for power.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.7 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 1.35 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 get a wider cut pitch, because the default arrays
# break the via spacing rule of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories
# Their supply pins are M4 rails across the whole macro, joined from the M5
# straps that pass over them.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_.*} -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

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
