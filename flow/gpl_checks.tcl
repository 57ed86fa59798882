source [file dirname [info script]]/setup.tcl

read_db $layout_dir/5_global_place.odb

# constraints of the func mode, whatever mode the environment names
set ::SIGNOFF_MODE func

# Object queries are wrapped while the constraints are read, so that each pattern
# that finds nothing is recorded. The flow's own queries outside read_sdc are not counted.
set empty_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set arg [lindex $args $i]
      if {$arg in {-filter -of_objects -hsc}} {
        lappend options $arg [lindex $args [incr i]]
      } elseif {[string match -* $arg]} {
        lappend options $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    set found [sdc_QUERY {*}$args]
    if {"-quiet" ni $options} {
      if {$patterns eq {} || "-of_objects" in $options} {
        if {[llength $found] == 0} {
          lappend ::empty_queries [concat QUERY $args]
        }
      } else {
        foreach pattern $patterns {
          if {[llength [sdc_QUERY -quiet {*}$options [list $pattern]]] == 0} {
            lappend ::empty_queries [concat QUERY $options [list $pattern]]
          }
        }
      }
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach query $queries {
  rename $query {}
  rename sdc_$query $query
}
source $platform_dir/setRC.tcl

# unconstrained endpoints
# sta gives a slack of 1e30 where no constraint reaches a pin. Constant pins are not
# timed. Scan inputs and scan_out stay open until the chains are stitched after
# global placement, so open ones are left out.
set unconstrained {}
set endpoints [all_registers -data_pins]
foreach port [all_outputs] {
  lappend endpoints [sta::get_port_pin $port]
}
foreach pin $endpoints {
  if {[sta::Pin_slack $pin max] < 1e29 || [sta::pin_sim_logic_value $pin] ne "X"} continue
  if {[sta::Pin_net $pin] eq "NULL" && [regexp {^(SI|scan_out\[\d+\])$} [sta::Pin_port_name $pin]]} continue
  lappend unconstrained [get_full_name $pin]
}

# macros
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid 1
if {[$tech hasManufacturingGrid]} {
  set grid [$tech getManufacturingGrid]
}

set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    lappend keepouts [$blockage getBBox]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$keepouts eq {} || $macros eq {}} {
  error "placement checks: the design has [llength $macros] macros and [llength $keepouts] keep-outs"
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# odb's FIRM is written to DEF as FIXED
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend illegal "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_height} {
    lappend illegal "$name is off the row grid"
  }
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      lappend illegal "$name overlaps the keep-out"
    }
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] < 0 && [overlaps $box [$other getBBox]]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}

# supply pins of cells and macros
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER { set supply VDD }
      GROUND { set supply VSS }
      default continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# The cells are not on rows yet, so the grid is checked with its fixed cells and
# macros alone.
set split_nets {}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning}]} {
    lappend split_nets $net_name
  }
}

# results
set results [list \
  "unconstrained endpoints" $unconstrained \
  "constraints that match nothing" $empty_queries \
  "illegal macros" $illegal \
  "open supply pins" $open_supplies \
  "supply nets in several pieces" $split_nets]
set failed 0
set summary {}
foreach {check faults} $results {
  lappend summary "placement checks: $check: [llength $faults]"
  puts [lindex $summary end]
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {$faults ne {}} {
    incr failed
  }
}
if {$failed} {
  error "placement checks: $failed of [expr {[llength $results] / 2}] checks fail"
}

set report [open $layout_dir/5_global_place_checks.rpt w]
puts $report [join $summary \n]
close $report
