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

read_db $layout_dir/8_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source [file dirname [info script]]/restrictions.tcl

# cells kept out of repairs, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG* DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# layers
# M8 and M9 belong to the chip grid. The trunk layers come from the rules.
set_routing_layers -signal M2-M7 -clock $clock_trunk_min_layer-$clock_trunk_max_layer

# trunk layers in detailed routing
# set_routing_layers -clock binds the global route only. Where the router has a layer
# range of its own for single nets, named by CLOCK_TRUNK_ROUTING, the trunk nets get it.
source [file dirname [info script]]/clock_trunk.tcl
if {[info exists ::env(CLOCK_TRUNK_ROUTING)]} {
  foreach net [clock_trunk_nets {gpu_clk fabric_clk}] {
    {*}$::env(CLOCK_TRUNK_ROUTING) $clock_trunk_min_layer-$clock_trunk_max_layer [$net getName]
  }
}

# Every fourth M6 and M7 track is obstructed, and M6 is the only horizontal layer
# over the macros, so it gets no further cut. M2 carries the rails and most pin access.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M5 0.20
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

global_route -congestion_report_file $layout_dir/9_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "global route"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}

# repair on the global routes
# Only the nets that the repair touches are routed again.
global_route -start_incremental
repair_design
repair_timing -setup_margin 5 -hold_margin 10
detailed_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_corners "global route after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ASAP7 states no antenna rules and has no diode cell, so this only confirms it.
check_antennas

check_placement
report_design_area

write_db $layout_dir/9_global_route.odb
write_def $layout_dir/9_global_route.def
