source [file dirname [info script]]/setup.tcl

read_db $layout_dir/4_pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source [file dirname [info script]]/restrictions.tcl
set_routing_layers -signal M2-M7

set block [ord::get_db_block]

# density: the padded cells' share of the rows, with room left for buffers and the tree
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set padded_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set width [$master getWidth]
  if {[$master getName] in $padded_masters} {
    incr width [expr {2 * $site_width}]
  }
  set padded_area [expr {$padded_area + double($width) * [$master getHeight]}]
}
set density [format %.2f [expr {$padded_area / $row_area + 0.10}]]
puts [format "global place: padded cells fill %.1f%% of the rows, density %s" \
  [expr {100 * $padded_area / $row_area}] $density]

global_placement -timing_driven -density $density

write_db $layout_dir/5_global_place.odb
write_def $layout_dir/5_global_place.def
write_verilog $layout_dir/5_global_place.v
