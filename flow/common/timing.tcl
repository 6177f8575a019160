set lib_dir $platform_dir/lib/NLDM

# timing views, slow corner for setup and fast corner for hold
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_tags {
    foreach group {AO_${vt}VT_${process}_nldm_211120 INVBUF_${vt}VT_${process}_nldm_220122
                   OA_${vt}VT_${process}_nldm_211120 SIMPLE_${vt}VT_${process}_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group].lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }

  # the macros have a typical view only, so both corners read it
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* DFFASRH* DHL* DLL* ICG*}

# wire estimates
source $platform_dir/setRC.tcl

