source [file dirname [info script]]/setup.tcl

read_db $layout_dir/1_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the kit has no scan flip-flop with an asynchronous reset, so the reset synchronizers stay as they are
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF)} $master_name]} {
      lappend left_out "[$inst getName] $master_name"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFH${drive}_${vt}] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

set synchronizers [lsearch -all -regexp $left_out {^u_(gpu|fabric)_reset_sync[./]\S+ DFFASRHQN}]
puts "scan swap: $swapped flip-flops swapped, [llength $left_out] left as they are"
foreach entry $left_out {
  puts "scan swap: kept $entry"
}
if {[llength $left_out] != 4 || [llength $synchronizers] != 4} {
  error "scan swap: only the four reset synchronizer stages may stay off the chains"
}

write_db $layout_dir/2_scan_swap.odb
write_def $layout_dir/2_scan_swap.def
