set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/physical.tcl
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and the clock nets, without the supply grid, taps,
# fill and names. Signal wires are left out too, since on a routed layout
# they would cover everything else.
save_image -width 420 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Instances/Physical/Endcap false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
