set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set sdc_file $::env(SDC_FILE)
set corner $::env(VIEW_CORNER)
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
set process [dict get {slow SS fast FF} $corner]
file mkdir $views_dir

# one corner a session
# With both corners loaded, the fast view would get the slow clock-to-output.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set_thread_count 4

read_db $layout_dir/final.odb

# constraints without driving cells
# A timing model counts the clock port's driving cell into every arc, so the
# integrating level would read hold better than it is.
set view_sdc $views_dir/texture_cache_$process.views.sdc
set input [open $sdc_file]
set output [open $view_sdc w]
puts $output "# written by flow/views.tcl from $sdc_file, without set_driving_cell"
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $input
close $output

set ::clock_tree_built 1
read_sdc $view_sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name texture_cache_$process -cell_name texture_cache \
  $views_dir/texture_cache_$process.lib

# abstract and parasitics do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef $views_dir/texture_cache.lef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/texture_cache.spef
}
