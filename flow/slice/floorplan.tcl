set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(SLICE_BUILD)
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

source $flow_dir/common/physical.tcl
source $flow_dir/common/timing.tcl
read_verilog $::env(SLICE_NETLIST)
link_design $design
read_sdc $::env(SLICE_SDC)
set block [ord::get_db_block]

# Every endpoint must be constrained. This is judged on the netlist as
# synthesized, because the scan inputs stay open until the chains are
# stitched after global placement.
source $flow_dir/common/checks.tcl
set faults [check_unconstrained_endpoints]

# outline
# The outline was frozen at RTL freeze. The netlist must still fit it at the
# starting utilization, so the derivation runs as a check: core area = (cell
# area + macro area) / utilization, square within the width band, the rest
# into height. The core ends a little below the north edge, because the M5
# pins there cut the M5 straps short and the top rail would get no vias.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set derived_width [expr {max($min_width, min(sqrt($core_area), $max_width))}]
set derived_width [expr {ceil($derived_width / $width_step - 1e-6) * $width_step}]
set derived_height [expr {$core_area / $derived_width + $top_margin}]
set derived_height [expr {ceil($derived_height / $height_step - 1e-6) * $height_step}]
lassign $frozen_outline width height
set core_height [expr {$height - $top_margin}]
if {$derived_width > $width + 1e-6 || $derived_height > $height + 1e-6} {
  error [format "the netlist needs %.3f x %.3f um at %.0f%%, more than the frozen %.3f x %.3f um" \
    $derived_width $derived_height [expr {100 * $target_utilization}] $width $height]
}
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um (frozen), utilization %.1f%%, derived %.3f x %.3f um" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $core_height)}] \
  $derived_width $derived_height]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $core_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

source $flow_dir/slice/macros.tcl
source $flow_dir/slice/pins.tcl

# taps
# Rows run up to two sites from the macro sides so that hold buffers can
# stand at the pins. Rows that touched a macro put their M1 and M2 rails
# 10 nm from its obstructions, which the router's check counts as spacing
# faults and shorts. A vertical margin of two rows removes the slivers
# between stacked macros.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

source $flow_dir/slice/pdn.tcl

# constants
insert_tiecells TIELOx1_ASAP7_75t_R/L
insert_tiecells TIEHIx1_ASAP7_75t_R/H

# scan flops
source $flow_dir/common/scan.tcl
replace_scan_flops scan_en

# stage checks
lappend faults {*}[check_macros $macro_orients]
lappend faults {*}[check_supply_pins {VDD VSS} -floorplanning]
stop_on_faults floorplan $faults

source $flow_dir/common/reports.tcl
set report_file $out_dir/2_floorplan.rpt
file delete $report_file
report_stage "floorplan with scan flops" $report_file 0

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
write_verilog $out_dir/2_floorplan.v
