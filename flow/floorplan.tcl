source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design texture_cache
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# cell area, every functional flip-flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [regsub {^DFFHQN(x[123])_} [$master getName] {SDFH\1_}]
  if {$twin ne [$master getName]} {
    set twin_master [$db findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / $um2}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline: 1.5:1 die at 52% starting utilization of the core
set utilization 0.52
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [expr {4 * $row_height}]
set core_target [expr {($cell_area + $macro_area) * $um2 / $utilization}]
set die_estimate [expr {(5.0 * $margin + sqrt(double($margin) * $margin + 6.0 * $core_target)) / 3.0}]
set rows [expr {round(($die_estimate - 2 * $margin) / $row_height)}]

# the outline is fixed at RTL freeze, from the frozen netlist at 52% and 1.5:1
set frozen_rows 653
if {$rows != $frozen_rows} {
  puts "floorplan: this netlist would give $rows rows, the frozen outline keeps $frozen_rows"
}
set rows $frozen_rows
set die_height [expr {2 * $margin + $rows * $row_height}]
set die_width [expr {3 * $die_height / 2}]
set sites [expr {($die_width - 2 * $margin) / $site_width}]
set core_right [expr {$margin + $sites * $site_width}]
set core_top [expr {$margin + $rows * $row_height}]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um $core_right] [um $core_top]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %s x %s um, core %s x %s um, %d rows of %d sites" \
  $cell_area $macro_area [um $die_width] [um $die_height] [um [expr {$core_right - $margin}]] \
  [um [expr {$core_top - $margin}]] $rows $sites]
puts [format "floorplan: starting utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) * $um2 / (double($core_right - $margin) * ($core_top - $margin))}]]

# keep-out for the sensor: 6% of the outline, centred at 65% across and 35% up
set keepout_side [expr {sqrt(0.06 * $die_width * $die_height)}]
set keepout_left [expr {$margin + round((0.65 * $die_width - $keepout_side / 2 - $margin) / $site_width) * $site_width}]
set keepout_right [expr {$margin + round((0.65 * $die_width + $keepout_side / 2 - $margin) / $site_width) * $site_width}]
set keepout_bottom [expr {$margin + round((0.35 * $die_height - $keepout_side / 2 - $margin) / $row_height) * $row_height}]
set keepout_top [expr {$margin + round((0.35 * $die_height + $keepout_side / 2 - $margin) / $row_height) * $row_height}]
set keepout_box [list [um $keepout_left] [um $keepout_bottom] [um $keepout_right] [um $keepout_top]]

create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $keepout_box -layer $layer
}

# macro grid: sites across, and rows and M4 tracks (2.16 um) up, so macro pins land on tracks
set halo [expr {4 * $row_height}]
set macro_step [expr {8 * $row_height}]

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc snap_down {value origin step} {
  return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

# region B: line store in a row west of the keep-out, two pairs whose pins face a 6 um channel
set line_store [macros_of fakeram_256x128]
set line_width [[[lindex $line_store 0] getMaster] getWidth]
set line_height [[[lindex $line_store 0] getMaster] getHeight]
set pin_channel [expr {6 * $dbu}]
set keepout_clearance [expr {round(2.9 * $dbu)}]
set row_length [expr {4 * $line_width + 2 * $pin_channel}]
set region_b_left [snap_down [expr {$keepout_left - $keepout_clearance - $row_length}] $margin $site_width]
set region_b_bottom [snap_up [expr {$margin + $halo}] 0 $macro_step]
set region_b_right [expr {$region_b_left + $row_length}]

set x $region_b_left
foreach inst $line_store orient {MY R0 MY R0} gap [list $pin_channel 0 $pin_channel 0] {
  fix_macro $inst $x $region_b_bottom $orient
  set x [expr {$x + $line_width + $gap}]
}

# region A: payload macros stacked at the east side, pins facing the sorting arrays to the west
set payload [macros_of fakeregfile_128x64]
set payload_width [[[lindex $payload 0] getMaster] getWidth]
set payload_height [[[lindex $payload 0] getMaster] getHeight]
set payload_left [snap_down [expr {$region_b_left - 2 * $halo - $payload_width}] $margin $site_width]
set payload_pitch [snap_up [expr {$payload_height + 2 * $halo}] 0 $macro_step]
set payload_bottom [snap_down [expr {($die_height - $payload_pitch - $payload_height) / 2}] 0 $macro_step]
if {$payload_left - $halo < $margin + 20 * $site_width} {
  error "floorplan: region A is too narrow for the payload macros and the sorting arrays"
}
set y $payload_bottom
foreach inst $payload {
  fix_macro $inst $payload_left $y R0
  set y [expr {$y + $payload_pitch}]
}

# region C: tag macros in a column above B, at the middle of the region, pins facing west
set tags [macros_of fakeram7_64x28]
set tag_width [[[lindex $tags 0] getMaster] getWidth]
set tag_height [[[lindex $tags 0] getMaster] getHeight]
set tag_pitch [snap_up [expr {$tag_height + 2 * $halo}] 0 $macro_step]
set tag_left [snap_down [expr {($region_b_left + $region_b_right - $tag_width) / 2}] $margin $site_width]
set y [snap_up [expr {$region_b_bottom + $line_height + 2 * $halo}] 0 $macro_step]
if {$y + 3 * $tag_pitch + $tag_height + $halo > $core_top} {
  error "floorplan: the tag column does not fit above the line store"
}
foreach inst $tags {
  fix_macro $inst $tag_left $y R0
  set y [expr {$y + $tag_pitch}]
}

foreach inst [concat $line_store $payload $tags] {
  set box [$inst getBBox]
  puts "floorplan: [$inst getName] [[$inst getMaster] getName] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
}

# rows: cut around the macros, then at the keep-out
cut_rows -halo_width_x [um $halo] -halo_width_y [um $halo]

# rows stop a halo short of the keep-out too, so that rails and their via stacks keep
# their spacing to its obstructions
set cut_left [expr {$keepout_left - $halo}]
set cut_right [expr {$keepout_right + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom - $halo || [$box yMin] >= $keepout_top + $halo} continue
  if {[$box xMax] <= $cut_left || [$box xMin] >= $cut_right} continue
  set name [$row getName]
  set orient [$row getOrient]
  set row_site [$row getSite]
  set left_sites [expr {($cut_left - [$box xMin]) / $site_width}]
  set right_sites [expr {([$box xMax] - $cut_right) / $site_width}]
  set row_x [$box xMin]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $cut_right $row_y $orient HORIZONTAL $right_sites $site_width
  }
}

# pins by interface and edge
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
proc ports_like {pattern} {
  return [lsort -dictionary [lsearch -all -inline -glob $::ports $pattern]]
}

place_pin -pin_name gpu_clk -layer M5 -location [list [um [expr {$die_width / 2}]] 0] -force_to_die_boundary

set chain_spacing [expr {($core_right - $margin) / 16.0}]
for {set k 0} {$k < 16} {incr k} {
  set x [expr {$margin + ($k + 0.5) * $chain_spacing}]
  place_pin -pin_name scan_in\[$k\] -layer M5 -location [list [um [expr {$x - $dbu / 2}]] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$k\] -layer M5 -location [list [um [expr {$x + $dbu / 2}]] 0] -force_to_die_boundary
}
place_pin -pin_name scan_in\[16\] -layer M5 -location [list [um [expr {$margin + $dbu}]] 0] -force_to_die_boundary
place_pin -pin_name scan_out\[16\] -layer M5 -location [list [um [expr {$margin + 2 * $dbu}]] 0] -force_to_die_boundary

set quad_ports [ports_like quad_*]
set ahb_ports [ports_like ahb_*]
set texel_ports [ports_like texel_*]
set l1_request_ports [ports_like l1_req_*]
set l1_response_ports [ports_like l1_rsp_*]
set_io_pin_constraint -pin_names [concat $quad_ports $ahb_ports [ports_like fabric_*]] -region left:*
set_io_pin_constraint -pin_names $texel_ports -region right:*
set_io_pin_constraint -pin_names [concat $l1_request_ports $l1_response_ports] \
  -region top:[um $keepout_left]-[um $die_width]
set_io_pin_constraint -pin_names {gpu_rst_n scan_en test_mode} -region bottom:*

# texel pins stay level with region E and below, clear of region D's corner
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance [um $halo] \
  -exclude right:[um [expr {$keepout_top + $keepout_side / 4}]]-[um $die_height] \
  -group_pins $quad_ports -group_pins $ahb_ports -group_pins $texel_ports \
  -group_pins $l1_request_ports -group_pins $l1_response_ports

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
