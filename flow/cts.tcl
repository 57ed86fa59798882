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
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG* DFFASRHQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_SL}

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
# A leaf of 40 sinks spread over 74 um left 128 clock pins at 88 ps at TT, over the kit's
# 60 ps, so leaf clusters are bounded to 30 sinks within 30 um and the sink slew to 60 ps.
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40 \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 30 \
  -max_sink_slew 60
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

# clock trunk cells
# The trunk rule counts every wire below M5 on the nets from the clock pin to the last
# branching buffer, so each cell on such a net must take its via stack straight up to
# M5. Under or beside an M5 strap, in a line store pin channel or at the keep-out, the
# router jogged on M4 instead, and two buffers side by side had their inputs joined on
# M2. These cells move to the nearest site clear of the straps, the macros, the
# keep-out and each other, and stay fixed there.
source [file dirname [info script]]/clock_trunk.tcl
set trunk_cells [clock_trunk_cells [clock_trunk_nets {gpu_clk fabric_clk}]]

set strap_clearance [expr {round(0.5 * $dbu)}]
set macro_clearance [expr {round(3.5 * $dbu)}]
set trunk_gap [expr {round(1.5 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# rows by height, and what no trunk cell may overlap in each
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {[$sbox xMin] - $strap_clearance}] [$sbox yMin] \
          [expr {[$sbox xMax] + $strap_clearance}] [$sbox yMax]]
      }
    }
  }
}
set macros {}
set blocked [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
      [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
  } elseif {[$inst isFixed]} {
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macros [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
    [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  dict lappend rows $y0 [list [$box xMin] [$box xMax] [$row getOrient]]
  foreach obstacle [concat $straps $macros] {
    lassign $obstacle left bottom right top
    if {$top > $y0 && $bottom < $y1 && $right > [$box xMin] && $left < [$box xMax]} {
      dict lappend blocked $y0 [list $left $right]
    }
  }
}

# The search reaches 200 rows up and down, because a leaf buffer of the flops in a
# pin channel between two line store macros finds its nearest free site at the
# channel's mouth. Searched over a few rows only, such buffers went 73 um sideways,
# and their leaves broke the clock slew limit.
proc nearest_site {x0 y0 width} {
  global rows blocked taken site_width row_height
  set best ""
  set best_cost 0
  for {set step 0} {$step <= 400} {incr step} {
    set dy [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $row_height}]
    if {$best ne "" && abs($dy) >= $best_cost} break
    set y [expr {$y0 + $dy}]
    if {![dict exists $rows $y]} continue
    set intervals {}
    if {[dict exists $blocked $y]} {
      set intervals [dict get $blocked $y]
    }
    foreach offset [list [expr {-$row_height}] 0 $row_height] {
      if {[dict exists $taken [expr {$y + $offset}]]} {
        set intervals [concat $intervals [dict get $taken [expr {$y + $offset}]]]
      }
    }
    foreach piece [dict get $rows $y] {
      lassign $piece row_left row_right orient
      set free [list [list $row_left [expr {$row_right - $width}]]]
      foreach interval $intervals {
        lassign $interval left right
        set cut {}
        foreach span $free {
          lassign $span a b
          set lo [expr {$left - $width}]
          if {$right <= $a || $lo >= $b} {
            lappend cut $span
            continue
          }
          if {$lo >= $a} {
            lappend cut [list $a $lo]
          }
          if {$right <= $b} {
            lappend cut [list $right $b]
          }
        }
        set free $cut
      }
      foreach span $free {
        lassign $span a b
        set a [expr {$row_left + int(ceil(double($a - $row_left) / $site_width)) * $site_width}]
        set b [expr {$row_left + int(floor(double($b - $row_left) / $site_width)) * $site_width}]
        if {$a > $b} continue
        set x [expr {min(max($row_left + round(double($x0 - $row_left) / $site_width) * $site_width, $a), $b)}]
        set cost [expr {abs($x - $x0) + abs($dy)}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

set taken [dict create]
set moved 0
set unplaced {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk_cells] {
  lassign [$inst getLocation] x0 y0
  set width [[$inst getMaster] getWidth]
  set spot [nearest_site $x0 $y0 $width]
  if {$spot eq ""} {
    lappend unplaced [$inst getName]
    continue
  }
  lassign $spot x y orient
  if {$x != $x0 || $y != $y0} {
    incr moved
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list [expr {$x - $trunk_gap}] [expr {$x + $width + $trunk_gap}]]
}
if {[llength $unplaced]} {
  error "cts: no free site near the clock trunk cells [lrange $unplaced 0 9]"
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
puts "cts: [llength $trunk_cells] clock trunk cells, $moved moved clear of straps, macros and each other"
detailed_placement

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
