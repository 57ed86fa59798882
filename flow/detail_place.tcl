source [file dirname [info script]]/setup.tcl

read_db $layout_dir/6_scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source [file dirname [info script]]/restrictions.tcl
set_routing_layers -signal M2-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# They go in after scan stitching, which gives scan_in and scan_out their loads and
# drivers. Each buffer starts on its pin and is legalized next to it.
buffer_ports -inputs -outputs

# The port buffers skip scan_en and test_mode, which are held by case analysis. Their
# buffers are kept from repairs, which otherwise remove the one on test_mode.
foreach port {scan_en test_mode} {
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports $port]] \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
  set_dont_touch $buffer
}

set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {gpu_clk fabric_clk}} continue
  set cells [$net getITerms]
  if {[llength $cells] == 0} continue
  set master_name [[[[lindex $cells 0] getInst] getMaster] getName]
  if {[llength $cells] == 1 && [string match TIE* $master_name]} continue
  if {[llength $cells] > 1 || ![string match BUF* $master_name]} {
    lappend unbuffered [$bterm getName]
  }
}
puts "detail place: [llength $unbuffered] switching ports without a buffer of their own"
if {[llength $unbuffered]} {
  error "detail place: ports without a buffer: [lrange $unbuffered 0 9]"
}

# slew, capacitance and fanout, scan_en and the new scan nets included
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

write_db $layout_dir/7_detail_place.odb
write_def $layout_dir/7_detail_place.def
write_verilog $layout_dir/7_detail_place.v

# placed figures
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}

set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "placed: %d cells without taps, %.1f%% of them SLVT" $cells [expr {100.0 * $slvt / $cells}]]

# region use, from the macros and the keep-out
set core [$block getCoreArea]
set line_store {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend line_store [$inst getBBox]
  }
}
set line_left [tcl::mathfunc::min {*}[lmap box $line_store {$box xMin}]]
set line_top [tcl::mathfunc::max {*}[lmap box $line_store {$box yMax}]]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set regions [dict create \
  A [list [$core xMin] [$core yMin] $line_left [$core yMax]] \
  B [list $line_left [$core yMin] [$keepout xMin] $line_top] \
  C [list $line_left $line_top [$keepout xMin] [$core yMax]] \
  D [list [$keepout xMin] [$keepout yMax] [$core xMax] [$core yMax]] \
  E [list [$keepout xMax] [$core yMin] [$core xMax] [$keepout yMax]] \
  south [list [$keepout xMin] [$core yMin] [$keepout xMax] [$keepout yMin]]]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {min([$row_box xMax], $x1) - max([$row_box xMin], $x0)}]
    set dy [expr {min([$row_box yMax], $y1) - max([$row_box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + double($dx) * $dy}]
    }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$inst_box dx]) * [$inst_box dy]}]
    }
  }
  puts [format "placed: region %-5s cells fill %.1f%% of its rows" $name \
    [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
}

# congestion by a global route that may overflow
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/congestion.rpt
