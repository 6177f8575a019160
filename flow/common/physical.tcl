set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {R L SL}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39}

# physical views, read only when the stage starts from a netlist
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}
if {[ord::get_db_tech] eq "NULL"} {
  foreach lef $lef_files {
    read_lef $lef
  }
}
