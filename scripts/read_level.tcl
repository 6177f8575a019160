set level $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set view [dict get {SS slow TT typical FF fast} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir $::env(TIMING_SEQ_DIR)

# kit cells of one corner, every flavour
# The kit's SIMPLE libraries carry timing groups on output ports, which are
# ignored with a warning each.
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach group [list AO_${flavour}_${corner}_nldm_211120 INVBUF_${flavour}_${corner}_nldm_220122 \
                   OA_${flavour}_${corner}_nldm_211120 SIMPLE_${flavour}_${corner}_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view only, so every corner reads it.
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39} {
  read_liberty $lib_dir/$macro.lib
}

# netlists
switch $level {
  slice {
    read_verilog $::env(SLICE_NETLIST)
    link_design ack_slice
  }
  top {
    read_liberty $::env(SLICE_VIEWS)/ack_slice_$view.lib
    read_verilog $::env(TOP_NETLIST)
    link_design ack_engine
  }
  flat {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design ack_engine
  }
}
set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == ack_slice" *] { get_full_name $cell }]]
if {$level ne "slice" && $slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "expected the slices u_slice0 to u_slice3 in the top netlist, found: $slices"
}

# parasitics, each copy of the slice under its own instance
if {$level eq "slice"} {
  read_spef $::env(SLICE_SPEF)
} else {
  read_spef $::env(TOP_SPEF)
}
if {$level eq "flat"} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
