source [file dirname [info script]]/setup.tcl

read_db $layout_dir/2_scan_swap.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master TAPCELL_ASAP7_75t_R
set halo 1.08

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# every row piece, the short ones beside macros and the keep-out too, needs a tap within 30 um
set reach [expr {30 * $dbu}]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set uncovered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set edges {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [lsort -integer [dict get $taps [$box yMin]]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend edges $x
      }
    }
  }
  if {[llength $edges] == 0} {
    incr uncovered
    continue
  }
  set gaps [list [expr {[lindex $edges 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $edges end] - $tap_width}]]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    lappend gaps [expr {($right - $left - $tap_width) / 2}]
  }
  if {[tcl::mathfunc::max {*}$gaps] > $reach} {
    incr uncovered
  }
}
if {$uncovered} {
  error "taps: $uncovered rows have sites more than 30 um from a tap"
}

write_db $layout_dir/3_taps.odb
write_def $layout_dir/3_taps.def
