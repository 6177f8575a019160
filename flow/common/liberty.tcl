set lib_dir $platform_dir/lib/NLDM

# Cells of every threshold flavour at one process corner (SS, TT or FF).
# The macros have a typical view only, so every corner reads it.
proc read_cell_libraries {process {corner ""}} {
  global lib_dir vt_tags macro_masters
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt $vt_tags {
    foreach group [list AO_${vt}VT_${process}_nldm_211120 INVBUF_${vt}VT_${process}_nldm_220122 \
                     OA_${vt}VT_${process}_nldm_211120 SIMPLE_${vt}VT_${process}_nldm_211120] {
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_$group.lib.gz
    }
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty {*}$scope $lib_dir/$macro.lib
  }
}
