set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set sdc_file $::env(SDC_FILE)
set corner $::env(VIEW_CORNER)
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
set process [dict get {slow SS fast FF} $corner]
file mkdir $views_dir

# one corner a session
# With both corners loaded, the fast view would get the slow clock-to-output.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set_thread_count 4

read_db $layout_dir/final.odb

# constraints without driving cells
# A timing model counts the clock port's driving cell into every arc, so the
# integrating level would read hold better than it is.
set view_sdc $views_dir/texture_cache_$process.views.sdc
set input [open $sdc_file]
set output [open $view_sdc w]
puts $output "# written by flow/views.tcl from $sdc_file, without set_driving_cell"
foreach line [split [read $input] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $input
close $output

set ::clock_tree_built 1
read_sdc $view_sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name texture_cache_$process -cell_name texture_cache \
  $views_dir/texture_cache_$process.lib

# abstract and parasitics do not depend on the corner
if {$corner ne "slow"} {
  exit
}

# abstract
# The written abstract closes M6 and M7 over the whole block, which would take the
# reserved tracks from the GPU top. Those two layers are written again as obstructions
# on the three free tracks of each four, clear of the reserved tracks by the layer's
# spacing, and the sensor keep-out is added on M1 to M4.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set raw_lef $views_dir/texture_cache.raw.lef
write_abstract_lef $raw_lef

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend pins [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set obstruction_lines {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] ne "NULL" || [$box getTechLayer] ne $layer} continue
    lappend reserved [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $reserved] < 2} {
    error "views: no reserved tracks on $layer_name in the routed database"
  }
  set reserved [lsort -integer $reserved]
  if {$horizontal} {
    set edges [list [$die yMin] [$die yMax]]
  } else {
    set edges [list [$die xMin] [$die xMax]]
  }
  set bounds [list [lindex $edges 0]]
  foreach centre $reserved {
    lappend bounds [expr {$centre - $clearance}] [expr {$centre + $clearance}]
  }
  lappend bounds [lindex $edges 1]
  lappend obstruction_lines "    LAYER $layer_name ;"
  set rects 0
  foreach {low high} $bounds {
    if {$high <= $low} continue
    if {!$horizontal} {
      set on_pin 0
      foreach pin $pins {
        if {[lindex $pin 0] < $high && [lindex $pin 1] > $low} {
          set on_pin 1
        }
      }
      if {$on_pin} continue
    }
    if {$horizontal} {
      lappend obstruction_lines "     RECT  [um [$die xMin]] [um $low] [um [$die xMax]] [um $high] ;"
    } else {
      lappend obstruction_lines "     RECT  [um $low] [um [$die yMin]] [um $high] [um [$die yMax]] ;"
    }
    incr rects
  }
  puts "views: $layer_name obstructed on $rects runs of free tracks, [llength $reserved] reserved tracks open"
}

set keepout [[lindex [$block getBlockages] 0] getBBox]
foreach layer_name {M1 M2 M3 M4} {
  lappend obstruction_lines "    LAYER $layer_name ;" \
    "     RECT  [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]] ;"
}

set input [open $raw_lef]
set text [read $input]
close $input
set output [open $views_dir/texture_cache.lef w]
set in_obstructions 0
set skip 0
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set skip [expr {$layer_name in {M6 M7}}]
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    puts $output [join $obstruction_lines "\n"]
    set in_obstructions 0
    set skip 0
  }
  if {!$skip} {
    puts $output $line
  }
}
close $output
file delete $raw_lef

# parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/texture_cache.spef
