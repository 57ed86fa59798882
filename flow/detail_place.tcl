source [file dirname [info script]]/setup.tcl

read_db $layout_dir/6_scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source [file dirname [info script]]/restrictions.tcl
set_routing_layers -signal M2-M7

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
