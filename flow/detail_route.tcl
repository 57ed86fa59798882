set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set sdc_file $::env(SDC_FILE)
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}

# kit at the slow and fast corners
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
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
set_thread_count 8

read_db $layout_dir/9_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source [file dirname [info script]]/restrictions.tcl
set_routing_layers -signal M2-M7 -clock $clock_trunk_min_layer-$clock_trunk_max_layer

# trunk layers in detailed routing
source [file dirname [info script]]/clock_trunk.tcl
if {[info exists ::env(CLOCK_TRUNK_ROUTING)]} {
  foreach net [clock_trunk_nets {gpu_clk fabric_clk}] {
    {*}$::env(CLOCK_TRUNK_ROUTING) $clock_trunk_min_layer-$clock_trunk_max_layer [$net getName]
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# payload macro pin side
# The fakeregfile LEF leaves M4 open between its pins and its obstruction, where
# its supply rails begin 48 nm in. Reached by a via from M5, its pins got M4
# patches that ran into that gap and shorted to the rails. M5 over the pins and
# the open M4 gap are obstructed, so the pins are reached on M4 from outside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round(0.1 * $dbu)}]
set rail [expr {round(0.048 * $dbu)}]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set edge [$box xMin]
    set inside 1
  } else {
    set edge [$box xMax]
    set inside -1
  }
  set gap [lsort -integer [list [expr {$edge + $inside * $rail}] [expr {$edge + $inside * $depth}]]]
  set column [lsort -integer [list $edge [expr {$edge + $inside * $depth}]]]
  create_obstruction -layer M4 -region [list [um [lindex $gap 0]] [um [$box yMin]] [um [lindex $gap 1]] [um [$box yMax]]]
  create_obstruction -layer M5 -region [list [um [lindex $column 0]] [um [$box yMin]] [um [lindex $column 1]] [um [$box yMax]]]
}

# fill every row
# Decaps and fillers go in before routing, because decaps added after it can
# break spacing to the wires. Each flavour needs its own fill beside its cells.
set fill_masters {}
foreach vt {R L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${fill}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

detailed_route -output_drc $layout_dir/10_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "detail route: [detailed_route_num_drvs] violations"
check_antennas

# the database first, since extraction drops the router's patches
write_db $layout_dir/10_detail_route.odb
write_def $layout_dir/10_detail_route.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
  puts [format "detail route: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
foreach corner {slow fast} {
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
