set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/physical.tcl
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid, taps and names
# Cells are drawn only from about one pixel a row, so the die takes 2000
# pixels. The screenshot is a PPM, which the make rule turns into an indexed
# PNG of a tenth of the size.
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Endcap false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PPM)
