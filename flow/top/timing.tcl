source $flow_dir/common/timing.tcl

# The slices are timed by their views, one for each corner, and the clock
# tree reads their insertion delay there.
foreach corner {slow fast} {
  set view $::env(SLICE_LIB_[string toupper $corner])
  if {$view eq "" || ![file exists $view]} {
    error "timing: no $corner view of $slice_macro (SLICE_LIB_[string toupper $corner])"
  }
  read_liberty -corner $corner $view
}
