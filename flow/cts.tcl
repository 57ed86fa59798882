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
set_thread_count 4

read_db $layout_dir/7_detail_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source [file dirname [info script]]/restrictions.tcl

# cells kept out of repairs, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The platform estimates clock wires at 51 ohm/um. The trunk runs on M5 to M7
# and the leaves are short, so M5 (19 ohm/um) is the closer estimate.
set_wire_rc -clock -layer M5

# scan enable tree
# scan_en is held by case analysis in func, so its net is buffered only on request.
estimate_parasitics -placement
repair_design -case_ports

# SRAM clock pins off the tree
# Left on, the tree builder would balance the macros on a tree of their own and
# clock them well ahead of the registers that feed them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set lib_pins [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
    if {![llength $lib_pins] || ![get_property [lindex $lib_pins 0] is_clock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# tree
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40
report_cts

# SRAM clock pins back on the register tree
# Each macro gets a buffer of its own, fed two levels above the nearest leaf
# buffer, so that it clocks ahead of the registers. The early clock eases the
# macros' 50 ps input hold and gives the read paths more time. Hung directly on a
# leaf, the 25 fF clock pins arrived about 100 ps after the registers, and fed one
# level above the leaves the hold buffers doubled.
proc leaf_nets {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^ICG} $master_name]} continue
      if {[regexp {^BUF} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# leaves are listed before any macro buffer joins the tree
set sram_pins_by_inst [dict create]
set leaves_by_root [dict create]
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend sram_pins_by_inst [[$iterm getInst] getName] $entry
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [leaf_nets $root_name]
  }
}

dict for {inst_name entries} $sram_pins_by_inst {
  set root_name [lindex $entries 0 1]
  set box [[$block findInst $inst_name] getBBox]
  lassign [[lindex $entries 0 0] getAvgXY] found x y
  if {!$found} {
    set x [$box xMin]
    set y [$box yMin]
  }

  set best ""
  set best_distance 0
  foreach net [dict get $leaves_by_root $root_name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $root_name near $inst_name"
  }
  set feed [$best getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  set load_pins {}
  foreach entry $entries {
    set iterm [lindex $entry 0]
    $iterm connect $feed
    lappend load_pins [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
  }
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  puts "cts: $inst_name clocked from [$feed getName] through [get_full_name $buffer]"
}
detailed_placement

# tree buffers clear of the M5 straps
# A tree buffer under an M5 strap cannot take its via straight up, and the router
# then jogged 0.3 to 0.5 um on M4 beside the strap, which the trunk rule counts.
# Such buffers move beside the strap, 0.3 um clear, and stay fixed there.
set clearance [expr {round(0.3 * $dbu)}]
set bands {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend bands [list [expr {[$sbox xMin] - $clearance}] [$sbox yMin] [expr {[$sbox xMax] + $clearance}] [$sbox yMax]]
      }
    }
  }
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlapping {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
      return [list $left $right]
    }
  }
  return ""
}

proc in_row {x0 y0 x1} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return 1
    }
  }
  return 0
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [[[lindex [$block getRows] 0] getBBox] xMin]
set clock_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![regexp {^BUF} [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[[$output getNet] getSigType] eq "CLOCK"} {
    lappend clock_buffers $inst
  }
}
set moved 0
foreach inst $clock_buffers {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box dx]] x0 y0 x1 y1 width
  set band [overlapping $bands $x0 $y0 $x1 $y1]
  if {$band eq ""} continue
  lassign $band left right
  set to_left [expr {$row_origin + int(floor(double($left - $width - $row_origin) / $site_width)) * $site_width}]
  set to_right [expr {$row_origin + int(ceil(double($right - $row_origin) / $site_width)) * $site_width}]
  set candidates {}
  for {set step 0} {$step < 8} {incr step} {
    set further_left [expr {$to_left - $step * $site_width}]
    set further_right [expr {$to_right + $step * $site_width}]
    if {$x0 + $x1 < $left + $right} {
      lappend candidates $further_left $further_right
    } else {
      lappend candidates $further_right $further_left
    }
  }
  foreach x $candidates {
    if {![in_row $x $y0 [expr {$x + $width}]]} continue
    if {[overlapping $bands $x $y0 [expr {$x + $width}] $y1] ne ""} continue
    if {[overlapping $fixed_boxes $x $y0 [expr {$x + $width}] $y1] ne ""} continue
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    lappend fixed_boxes [list $x $y0 [expr {$x + $width}] $y1]
    incr moved
    break
  }
}
detailed_placement
set still_under 0
foreach inst $clock_buffers {
  set box [$inst getBBox]
  if {[overlapping $bands [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} {
    incr still_under
  }
}
puts "cts: $moved of [llength $clock_buffers] clock buffers moved off the M5 straps, $still_under still under one"

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc report_corners {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

report_corners "cts before repair"

# repair at both corners
# The 10 ps of hold margin covers the extraction that follows routing, and the
# macros' 50 ps hold at every corner comes from their Liberty.
repair_timing -setup_margin 10 -hold_margin 10
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}
report_corners "cts after repair"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $layout_dir/8_cts.odb
write_def $layout_dir/8_cts.def
