set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set sdc_file $::env(SDC_FILE)
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# slow corner only: hold is repaired after the clock tree
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

set_thread_count 4

# cells the kit's flow leaves out, and flip-flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL*}

# Flip-flops stay LVT. Timing-driven global placement otherwise swaps most of them
# to RVT while it recovers area on paths that meet.
set_dont_use {SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL}
