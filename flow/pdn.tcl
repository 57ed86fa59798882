source [file dirname [info script]]/setup.tcl

read_db $layout_dir/3_taps.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source [file dirname [info script]]/restrictions.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# free tracks of M6 and M7, from the obstructions on the reserved ones
proc free_track_phase {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set phases {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    dict incr phases [expr {(($centre - $origin) / $step) % 4}]
  }
  if {[dict size $phases] != 1} {
    error "pdn: the obstructions on $layer_name do not reserve every fourth track"
  }
  # the first of the three free tracks that follow a reserved one
  return [list $origin $step [expr {([lindex [dict keys $phases] 0] + 1) % 4}]]
}

# centre of the middle wire of free-track set k
proc set_centre {phase k} {
  lassign $phase origin step first_free
  return [expr {$origin + (4 * $k + $first_free + 1) * $step}]
}

# M7 strap sets: one net in every 20 sets over the cells, one in every 4 over the
# dense macros, VSS two sets from VDD
set m7_phase [free_track_phase M7]
set m7_step [lindex $m7_phase 1]
set first_set [expr {([$core xMin] - [lindex $m7_phase 0]) / (4 * $m7_step) + 1}]
set last_set [expr {([$core xMax] - [lindex $m7_phase 0]) / (4 * $m7_step) - 1}]

# The SRAMs draw 8 to 14 times the current per area of the cells, all of it at the
# centres of their M4 pins, so they get their own dense M5 and M7 straps.
set dense_masters {fakeram7_64x28 fakeregfile_128x64}
set dense_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $dense_masters} {
    lappend dense_macros $inst
  }
}

proc set_net {k x} {
  set offset [expr {$k - $::first_set}]
  set period 20
  foreach inst $::dense_macros {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      set period 4
    }
  }
  if {$offset % $period == 0} {
    return VDD
  }
  if {$offset % $period == 2} {
    return VSS
  }
  return ""
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps, each M5 strap under the middle wire of an M7 strap. VDD and
# VSS straps go in pairs, so that the clock trunk cells, which keep 0.5 um from
# every strap, still find sites for a BUFx24 between the pairs.
set m5_width 0.216
set m5_pitch [expr {20.0 * 4 * $m7_step / $dbu}]
set vdd_x [expr {double([set_centre $m7_phase $first_set]) / $dbu}]
set vss_x [expr {double([set_centre $m7_phase [expr {$first_set + 2}]]) / $dbu}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$vss_x - $vdd_x - $m5_width}] \
  -pitch $m5_pitch -offset [expr {$vdd_x - double([$core xMin]) / $dbu}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros: supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M5 straps as built, per net: centre x, y low, y high, x low, x high
proc m5_straps {net_name} {
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax] \
          [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  return $straps
}

foreach net_name {VDD VSS} x [list $vdd_x $vss_x] {
  set wanted [expr {round($x * $dbu)}]
  set found 0
  foreach strap [m5_straps $net_name] {
    if {[lindex $strap 0] == $wanted} {
      set found 1
    }
  }
  if {!$found} {
    error "pdn: no $net_name M5 strap under the M7 strap at x $x"
  }
}

# Dense M5 straps over each dense macro, on the M7 sets of its net, joined to every
# M4 pin they cross. They stop 0.6 um inside the pin edge to leave the pins their
# access, and run 1.62 um past the top and bottom so that the straps of stacked
# macros merge.
set m5_layer [$tech findLayer M5]
set v4_via ""
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] eq "M4" && [[$params getTopLayer] getName] eq "M5"
      && [$params getNumCutRows] == 2} {
    set v4_via $via
  }
}
if {$v4_via eq ""} {
  error "pdn: no two-cut M4 to M5 via from the macro grid"
}

set half_m5 [expr {round($m5_width * $dbu / 2)}]
set edge_margin [expr {round(0.6 * $dbu)}]
set reach [expr {round(1.62 * $dbu)}]
set m5_spacing [expr {round(0.072 * $dbu)}]
set taken {}
foreach net_name {VDD VSS} {
  lappend taken {*}[m5_straps $net_name]
}
set dense_straps 0
set v4_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]

  # spans per strap position, merged where stacked macros meet
  set spans [dict create]
  set pins {}
  foreach inst $dense_macros {
    set box [$inst getBBox]
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M4"} continue
          set rect [$shape getBox]
          $transform apply $rect
          lappend pins [list [$rect xMin] [$rect xMax] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        }
      }
    }
    set y_low [expr {max([$box yMin] - $reach, [$core yMin])}]
    set y_high [expr {min([$box yMax] + $reach, [$core yMax])}]
    for {set k $first_set} {$k <= $last_set} {incr k} {
      set x [set_centre $m7_phase $k]
      if {$x - $half_m5 < [$box xMin] + $edge_margin || $x + $half_m5 > [$box xMax] - $edge_margin} continue
      if {[set_net $k $x] ne $net_name} continue
      set merged [list $y_low $y_high]
      set kept {}
      foreach span [expr {[dict exists $spans $x] ? [dict get $spans $x] : {}}] {
        lassign $span low high
        if {$low <= [lindex $merged 1] && $high >= [lindex $merged 0]} {
          set merged [list [expr {min($low, [lindex $merged 0])}] [expr {max($high, [lindex $merged 1])}]]
        } else {
          lappend kept $span
        }
      }
      dict set spans $x [linsert $kept end $merged]
    }
  }

  dict for {x span_list} $spans {
    foreach span $span_list {
      lassign $span y_low y_high
      set clash 0
      foreach strap $taken {
        lassign $strap centre low high left right
        if {$left - $m5_spacing < $x + $half_m5 && $right + $m5_spacing > $x - $half_m5
            && $low - $m5_spacing < $y_high && $high + $m5_spacing > $y_low} {
          set clash 1
          break
        }
      }
      if {$clash} continue
      odb::dbSBox_create $swire $m5_layer [expr {$x - $half_m5}] $y_low [expr {$x + $half_m5}] $y_high STRIPE
      incr dense_straps
      foreach pin $pins {
        lassign $pin pin_left pin_right pin_y
        if {$x - $half_m5 >= $pin_left && $x + $half_m5 <= $pin_right && $pin_y > $y_low && $pin_y < $y_high} {
          odb::dbSBox_create $swire $v4_via $x $pin_y STRIPE
          incr v4_vias
        }
      }
    }
  }
}
puts "pdn: $dense_straps dense M5 straps over the SRAMs, $v4_vias vias to their pins"

# M7 straps, each three minimum-width wires on the free tracks between two reserved ones
set m7_layer [$tech findLayer M7]
set m7_half [expr {[$m7_layer getWidth] / 2}]
set m7_sets [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set k $first_set} {$k <= $last_set} {incr k} {
    set centre [set_centre $m7_phase $k]
    if {[set_net $k $centre] ne $net_name} continue
    for {set wire -1} {$wire <= 1} {incr wire} {
      set x [expr {$centre + $wire * $m7_step}]
      odb::dbSBox_create $swire $m7_layer [expr {$x - $m7_half}] [$core yMin] \
        [expr {$x + $m7_half}] [$core yMax] STRIPE
    }
    dict lappend m7_sets $net_name $centre
  }
}

# M6 sets near each row of feed points, where the top's M8 straps cross, and halfway
# between rows. The two sets nearest a row carry short pieces that stack each M7
# strap onto the M5 strap below it, for both nets. The next two carry full VDD and
# VSS straps, as do the two sets nearest each halfway line.
set m6_phase [free_track_phase M6]
set m6_step [lindex $m6_phase 1]
set m6_layer [$tech findLayer M6]
set m6_half [expr {[$m6_layer getWidth] / 2}]
set m6_first [expr {([$core yMin] - [lindex $m6_phase 0]) / (4 * $m6_step) + 1}]
set m6_last [expr {([$core yMax] - [lindex $m6_phase 0]) / (4 * $m6_step) - 1}]
set feed_pitch [expr {round(20.0 * $dbu)}]

proc nearest_sets {y count} {
  set sets {}
  for {set k $::m6_first} {$k <= $::m6_last} {incr k} {
    lappend sets [list [expr {abs([set_centre $::m6_phase $k] - $y)}] $k]
  }
  set nearest {}
  foreach entry [lrange [lsort -integer -index 0 $sets] 0 [expr {$count - 1}]] {
    lappend nearest [lindex $entry 1]
  }
  return $nearest
}

set stub_sets {}
set strap_sets [dict create VDD {} VSS {}]
for {set y [expr {$feed_pitch / 2}]} {$y < [$core yMax]} {incr y $feed_pitch} {
  lassign [nearest_sets $y 4] first second third fourth
  lappend stub_sets $first $second
  dict lappend strap_sets VDD $third
  dict lappend strap_sets VSS $fourth
  set halfway [expr {$y + $feed_pitch / 2}]
  if {$halfway < [$core yMax] - 4 * $m6_step} {
    lassign [nearest_sets $halfway 2] first second
    dict lappend strap_sets VDD $first
    dict lappend strap_sets VSS $second
  }
}

# Neighbouring cuts on minimum-width wires would stand 32 nm apart, under the V5 and
# V6 spacing. V6 cuts therefore take the four crossings of a 3 x 3 group that touch
# its middle wires, so the fed middle M7 wire lands on both outer M6 wires. V5 cuts
# sit on the outer M6 wires at the M5 centre and 0.078 um either side of it, and
# the middle wire of a full strap takes one cut on the centre line. The grid generator
# also draws narrow M5 wires beside the keep-out, which take only the centre cut.
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set cut_offset [expr {round(0.078 * $dbu)}]
set cut_half [expr {round(0.012 * $dbu)}]
set stub_half [expr {round(0.2 * $dbu)}]
set m6_wires 0
set v5_cuts 0
set v6_cuts 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set m5_list [m5_straps $net_name]

  # full straps
  foreach k [dict get $strap_sets $net_name] {
    set centre [set_centre $m6_phase $k]
    for {set wire -1} {$wire <= 1} {incr wire} {
      set y [expr {$centre + $wire * $m6_step}]
      odb::dbSBox_create $swire $m6_layer [$core xMin] [expr {$y - $m6_half}] \
        [$core xMax] [expr {$y + $m6_half}] STRIPE
      incr m6_wires
      if {$wire == 0} {
        set offsets {0}
      } else {
        set offsets [list [expr {-$cut_offset}] $cut_offset]
      }
      foreach strap $m5_list {
        lassign $strap x y_low y_high left right
        if {$y < $y_low + $dbu / 10 || $y > $y_high - $dbu / 10} continue
        foreach offset $offsets {
          if {abs($offset) + $cut_half > ($right - $left) / 2} continue
          odb::dbSBox_create $swire $via56 [expr {$x + $offset}] $y STRIPE
          incr v5_cuts
        }
      }
      foreach m7 [dict get $m7_sets $net_name] {
        for {set m7_wire -1} {$m7_wire <= 1} {incr m7_wire} {
          if {($wire + $m7_wire) % 2 != 0} {
            odb::dbSBox_create $swire $via67 [expr {$m7 + $m7_wire * $m7_step}] $y STRIPE
            incr v6_cuts
          }
        }
      }
    }
  }

  # short pieces from each M7 strap to the M5 strap below it
  foreach k $stub_sets {
    set centre [set_centre $m6_phase $k]
    foreach m7 [dict get $m7_sets $net_name] {
      set below ""
      foreach strap $m5_list {
        lassign $strap x y_low y_high left right
        if {abs($x - $m7) <= $cut_offset && $right - $left >= $m5_width * $dbu - 1
            && $centre - $m6_step > $y_low + $dbu / 10
            && $centre + $m6_step < $y_high - $dbu / 10} {
          set below $x
        }
      }
      if {$below eq ""} continue
      for {set wire -1} {$wire <= 1} {incr wire} {
        set y [expr {$centre + $wire * $m6_step}]
        odb::dbSBox_create $swire $m6_layer [expr {$below - $stub_half}] [expr {$y - $m6_half}] \
          [expr {$below + $stub_half}] [expr {$y + $m6_half}] STRIPE
        if {$wire != 0} {
          foreach offset [list [expr {-$cut_offset}] 0 $cut_offset] {
            odb::dbSBox_create $swire $via56 [expr {$below + $offset}] $y STRIPE
            incr v5_cuts
          }
        }
        for {set m7_wire -1} {$m7_wire <= 1} {incr m7_wire} {
          if {($wire + $m7_wire) % 2 != 0} {
            odb::dbSBox_create $swire $via67 [expr {$m7 + $m7_wire * $m7_step}] $y STRIPE
            incr v6_cuts
          }
        }
      }
    }
  }
}
puts "pdn: [dict size $m7_sets] nets, [llength [dict get $m7_sets VDD]] and [llength [dict get $m7_sets VSS]] M7 straps,\
  $m6_wires full M6 wires, $v5_cuts V5 and $v6_cuts V6 cuts"

# M7 straps are the supply pins, where the top's M8 lands
foreach net_name {VDD VSS} sig_type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach centre [dict get $m7_sets $net_name] {
    for {set wire -1} {$wire <= 1} {incr wire} {
      set x [expr {$centre + $wire * $m7_step}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m7_layer [expr {$x - $m7_half}] [$core yMin] [expr {$x + $m7_half}] [$core yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/4_pdn.odb
write_def $layout_dir/4_pdn.def
