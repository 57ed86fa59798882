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

read_db $layout_dir/10_detail_route.odb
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

# cells kept out of repairs, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG* DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set block [ord::get_db_block]

# parasitics: sign-off's own where a run left them, else extracted here
set slow_spef {}
set fast_spef {}
if {[info exists ::env(ECO_PARASITICS)] && [file isdirectory $::env(ECO_PARASITICS)]} {
  set parasitics_dir $::env(ECO_PARASITICS)
  set slow_spef [glob -nocomplain $parasitics_dir/*SS*.spef $parasitics_dir/*WC*.spef $parasitics_dir/*slow*.spef]
  set fast_spef [glob -nocomplain $parasitics_dir/*FF*.spef $parasitics_dir/*BC*.spef $parasitics_dir/*fast*.spef]
}
# A sign-off run older than the routed database read another layout, and its
# parasitics would annotate the wrong wires.
set routed_time [file mtime $layout_dir/10_detail_route.odb]
foreach spef [concat $slow_spef $fast_spef] {
  if {[file mtime $spef] < $routed_time} {
    puts "eco: $spef is older than the routed database, not used"
    set slow_spef {}
    set fast_spef {}
  }
}
if {[llength $slow_spef] == 1 && [llength $fast_spef] == 1} {
  read_spef -corner slow [lindex $slow_spef 0]
  read_spef -corner fast [lindex $fast_spef 0]
  puts "eco: parasitics from $slow_spef and $fast_spef"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  puts "eco: parasitics extracted"
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_corners "eco before"

# Sign-off read 30 ps less setup slack on the l1_rsp_valid input paths than this session did
# on the same parasitics, so setup is repaired to a margin of 35 ps.
set setup_margin 35
set failing 0
foreach corner {slow fast} {
  if {[worst_slack -max -corner $corner] < $setup_margin || [worst_slack -min -corner $corner] < 0} {
    set failing 1
  }
}
if {!$failing} {
  puts "eco: nothing fails, the routed database is passed on unchanged"
  write_db $layout_dir/eco.odb
  write_def $layout_dir/eco.def
  exit
}

# cells before the edit, to tell new and resized ones afterwards
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin $setup_margin

# Ends that hold repair leaves get one delay buffer each, ahead of their pin.
set buffered [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100 -slack_max 0] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port] || [dict exists $buffered $name]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold
    dict set buffered $name 1
  }
}
puts "eco: [dict size $buffered] hold ends buffered by hand"

# Only new and resized cells move, so the rest of the routing stands.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells new or resized"

# wires of the touched nets are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_connect
global_route -end_incremental

set fill_masters {}
foreach vt {R L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${fill}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

detailed_route -output_drc $layout_dir/eco_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "eco: [detailed_route_num_drvs] routing violations"
check_antennas

write_db $layout_dir/eco.odb
write_def $layout_dir/eco.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners "eco after"
