source [file dirname [info script]]/setup.tcl

read_db $layout_dir/3_taps.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source [file dirname [info script]]/restrictions.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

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

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros: supply pins on M4, joined by the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M6 and M7 straps are drawn here, because the grid generator neither joins M5 to
# minimum-width M6 nor keeps two such wires of one net on neighbouring tracks.
# Each strap is three minimum-width wires on the free tracks between two reserved ones.
set core [$block getCoreArea]
set wires [dict create]
foreach layer_name {M6 M7} strap_pitch_sets {40 20} {
  set layer [$tech findLayer $layer_name]
  lassign [free_track_phase $layer_name] origin step first_free
  set half_width [expr {[$layer getWidth] / 2}]
  if {$layer_name eq "M6"} {
    lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] low high along_low along_high
  } else {
    lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] low high along_low along_high
  }
  set first_set [expr {($low - $origin) / (4 * $step) + 1}]
  set last_set [expr {($high - $origin) / (4 * $step) - 1}]
  foreach net_name {VDD VSS} shift [list 0 [expr {$strap_pitch_sets / 2}]] {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    for {set group [expr {$first_set + $shift}]} {$group <= $last_set} {incr group $strap_pitch_sets} {
      for {set wire 0} {$wire < 3} {incr wire} {
        set centre [expr {$origin + (4 * $group + $first_free + $wire) * $step}]
        if {$layer_name eq "M6"} {
          odb::dbSBox_create $swire $layer $along_low [expr {$centre - $half_width}] \
            $along_high [expr {$centre + $half_width}] STRIPE
        } else {
          odb::dbSBox_create $swire $layer [expr {$centre - $half_width}] $along_low \
            [expr {$centre + $half_width}] $along_high STRIPE
        }
        dict lappend wires $net_name,$layer_name [list $centre $wire]
      }
    }
  }
}

# Neighbouring crossings of minimum-width wires would put cuts 32 nm apart, under the
# V5 and V6 spacing. So each M5 strap joins the outer wires of an M6 strap with cuts
# 0.078 um either side of its centre line and the middle wire with one cut on it, and
# M6 and M7 join only at the corners and the centre of each crossing.
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set cut_offset [expr {round(0.078 * $dbu)}]
set vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] end]
  set m5_straps {}
  foreach old_wire [$net getSWires] {
    foreach sbox [$old_wire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend m5_straps [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  foreach m6 [dict get $wires $net_name,M6] {
    lassign $m6 y wire
    if {$wire == 1} {
      set offsets {0}
    } else {
      set offsets [list [expr {-$cut_offset}] $cut_offset]
    }
    foreach strap $m5_straps {
      lassign $strap x y_low y_high
      if {$y < $y_low + $dbu / 10 || $y > $y_high - $dbu / 10} continue
      foreach offset $offsets {
        odb::dbSBox_create $swire $via56 [expr {$x + $offset}] $y STRIPE
        incr vias
      }
    }
  }
  foreach m6 [dict get $wires $net_name,M6] {
    lassign $m6 y m6_wire
    foreach m7 [dict get $wires $net_name,M7] {
      lassign $m7 x m7_wire
      if {($m6_wire + $m7_wire) % 2 == 0} {
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        incr vias
      }
    }
  }
}
puts "pdn: $vias vias on the M6 and M7 straps"

# M7 straps are the supply pins, where the top's M8 lands
foreach net_name {VDD VSS} sig_type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  $bterm setSpecial
  set layer [$tech findLayer M7]
  set half_width [expr {[$layer getWidth] / 2}]
  foreach m7 [dict get $wires $net_name,M7] {
    set x [lindex $m7 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $half_width}] [$core yMin] [expr {$x + $half_width}] [$core yMax]
    $pin setPlacementStatus FIRM
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/4_pdn.odb
write_def $layout_dir/4_pdn.def
