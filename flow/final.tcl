set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# routed picture
# The router draws no pictures, so OpenROAD renders the final DEF in a session of
# its own, started with PICTURE_FILE set.
if {[info exists ::env(PICTURE_FILE)]} {
  read_def $layout_dir/final.def
  save_image -resolution 0.15 -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_FILE)
  exit
}

set sdc_file $::env(SDC_FILE)

# slow and fast corners for the last report
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
set_thread_count 4

read_db $layout_dir/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# checks of the database as handed over
check_placement
detailed_route -check_only -output_drc $layout_dir/final_drc.rpt
puts "final: [detailed_route_num_drvs] routing violations"
check_antennas

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
  puts [format "final: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
}
puts "final: $cells placed cells without macros, taps and fill"
