# ASAP7 views used by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Liberty by corner and threshold voltage
proc cell_libs {corner vt} {
  global lib_dir
  set files {}
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
  return $files
}

set macro_masters {fakeram_256x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# LVT first, so flops and clock buffers come out LVT
set vt_order {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_order {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
