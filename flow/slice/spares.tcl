set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set out_dir $::env(SLICE_BUILD)
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $out_dir/3_1_global.odb
source $flow_dir/common/physical.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl
set block [ord::get_db_block]

# The legalizer moved some cells of the global placement by up to 22 um,
# which took them out of reach of the groups chosen for where they stood, so
# the cells are legalized first and the groups chosen for their legal places.
detailed_placement

# spare groups and clusters, fixed from here on
insert_spares $block [[$block findBTerm clk_core] getNet] $out_dir
global_connect

write_db $out_dir/3_2_spares.odb
write_def $out_dir/3_2_spares.def
