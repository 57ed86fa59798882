set layout_dir $::env(LAYOUT_DIR)
set abstract_lef $::env(ABSTRACT_LEF)
set rules_tcl $::env(RULES_TCL)

read_db $layout_dir/final.odb
read_lef -library $abstract_lef

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster texture_cache]
if {$master eq "NULL"} {
  error "abstract: $abstract_lef has no macro texture_cache"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  error "abstract: the macro is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# reserved track centres, from the rules that the flow obstructed them with
set reserved [dict create M6 {} M7 {}]
set input [open $rules_tcl]
foreach line [split [read $input] "\n"] {
  if {[regexp {^create_obstruction -region \{(\S+) (\S+) (\S+) (\S+)\} -layer (M6|M7)$} $line -> x0 y0 x1 y1 layer_name]} {
    if {$layer_name eq "M6"} {
      dict lappend reserved M6 [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    } else {
      dict lappend reserved M7 [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    }
  }
}
close $input

set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_columns {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        lappend pin_columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set failures 0
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set centres [lsort -integer [dict get $reserved $layer_name]]
  if {[llength $centres] < 2} {
    error "abstract: $rules_tcl reserves no tracks on $layer_name"
  }
  set pitch [expr {([lindex $centres 1] - [lindex $centres 0]) / 4}]
  if {$layer_name eq "M6"} {
    lassign [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]] along_low along_high across_low across_high
  } else {
    lassign [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]] along_low along_high across_low across_high
  }

  # no obstruction within spacing of a reserved track
  set spans {}
  set blocking 0
  foreach box [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
    lassign $box x0 y0 x1 y1
    if {$layer_name eq "M6"} {
      lassign [list $y0 $y1 $x0 $x1] low high start end
    } else {
      lassign [list $x0 $x1 $y0 $y1] low high start end
    }
    set index [lsearch -integer -sorted -bisect $centres [expr {$high + $half + $spacing - 1}]]
    if {$index >= 0 && [lindex $centres $index] + $half + $spacing > $low} {
      incr blocking
      if {$blocking <= 5} {
        puts "abstract: $layer_name obstruction [um $x0] [um $y0] [um $x1] [um $y1] covers the reserved track at [um [lindex $centres $index]]"
      }
    }
    lappend spans [list $low $high $start $end]
  }

  # every free track closed over the whole block, or a supply pin on it
  set open 0
  set free 0
  set first [expr {[lindex $centres 0] - 3 * $pitch}]
  for {set centre $first} {$centre <= $across_high} {incr centre $pitch} {
    if {$centre - $half < $across_low || $centre + $half > $across_high} continue
    if {(($centre - [lindex $centres 0]) / $pitch) % 4 == 0} continue
    incr free
    set pieces {}
    foreach span $spans {
      lassign $span low high start end
      if {$low <= $centre - $half && $high >= $centre + $half} {
        lappend pieces [list $start $end]
      }
    }
    set reach $along_low
    foreach piece [lsort -integer -index 0 $pieces] {
      if {[lindex $piece 0] > $reach} break
      set reach [expr {max($reach, [lindex $piece 1])}]
    }
    set covered [expr {$reach >= $along_high}]
    if {!$covered && $layer_name eq "M7"} {
      foreach column $pin_columns {
        if {[lindex $column 0] <= $centre - $half && [lindex $column 1] >= $centre + $half} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      incr open
    }
  }
  puts "abstract: $layer_name [llength $centres] reserved tracks, $blocking obstructions on them, $open of $free free tracks open"
  incr failures [expr {$blocking + $open}]
}

# keep-out closed on M1 to M4
set keepout [[lindex [$block getBlockages] 0] getBBox]
foreach layer_name {M1 M2 M3 M4} {
  set closed 0
  foreach box [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= [$keepout xMin] && $y0 <= [$keepout yMin] && $x1 >= [$keepout xMax] && $y1 >= [$keepout yMax]} {
      set closed 1
    }
  }
  puts "abstract: keep-out [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]] on $layer_name [expr {$closed ? "closed" : "open"}]"
  if {!$closed} {
    incr failures
  }
}

if {$failures} {
  error "abstract: FAIL, $failures faults in $abstract_lef"
}
puts "abstract: PASS"
