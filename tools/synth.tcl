set root [file normalize [file join [file dirname [info script]] ..]]
set top texture_cache

# rtl files from the command line, else the outer "files" list of design.json
if {[llength $argv]} {
  set sources $argv
} else {
  set handle [open [file join $root design.json]]
  set text [read $handle]
  close $handle
  # drop nested objects, since the bench has a "files" list of its own
  set braces 0
  set quoted 0
  set outer ""
  foreach char [split $text ""] {
    if {$quoted} {
      if {$char eq "\""} { set quoted 0 }
    } elseif {$char eq "\""} {
      set quoted 1
    } elseif {$char eq "\{"} {
      incr braces
    } elseif {$char eq "\}"} {
      incr braces -1
      if {$braces == 1} { continue }
    }
    if {$braces <= 1} {
      append outer $char
    }
  }
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $outer -> listed]} {
    error "design.json has no top-level \"files\" list"
  }
  set sources {}
  foreach {-> name} [regexp -all -inline {"([^"]+)"} $listed] {
    lappend sources [file join $root $name]
  }
}
if {![llength $sources]} {
  error "no rtl files to read"
}

set output [file join $root build/synth]
if {[info exists ::env(SYNTH_OUT)]} {
  set output [file normalize $::env(SYNTH_OUT)]
}
file mkdir $output
set sort_entries 64
if {[info exists ::env(SORT_ENTRIES)]} {
  set sort_entries $::env(SORT_ENTRIES)
}

# slow corner libraries
# logic may use LVT, RVT or SLVT cells, and flip-flops come from LVT alone
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# sram macros, after the cells because the first library sets the units
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x28.lef
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, and the scan cells are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# keep every register under its rtl name and polarity, so the rtl check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count 4

# a side run for the cell count of each unit keeps the module boundaries
set keep_units [expr {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)}]
if {$keep_units} {
  set_keep_hierarchy -all
}

read_rtl -top $top -parameter SORT_ENTRIES=$sort_entries $sources
read_sdc -read_dir /opt/signoff [file join $root constraints/texture_cache.sdc]

# clock gates that the rtl instantiates stay, even one whose enable synthesis finds constant
set_dont_touch [get_cells *.u_cell]
synthesize -stages $output/stages

if {$keep_units} {
  report_cell_usage > $output/$top.units.rpt
  report_results > $output/$top.results.rpt
  exit
}

# results
write_netlist $output/$top.synth.v
report_results > $output/$top.results.rpt
report_estimate -path_count 4 > $output/$top.estimate.rpt
report_cell_usage -flat > $output/$top.cells.rpt

set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  switch -glob -- [get_property $cell ref_name] {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set handle [open $output/$top.vt.rpt w]
dict for {flavor count} $counts {
  puts $handle [format "%-6s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts $handle [format "%-6s %7d" total $total]
close $handle

report_wns > $output/$top.timing.rpt
report_tns >> $output/$top.timing.rpt
foreach clock {gpu_clk fabric_clk} {
  report_checks -from [get_clocks $clock] -to [get_clocks $clock] >> $output/$top.timing.rpt
}
report_checks -from [get_clocks gpu_clk] -to [get_clocks fabric_clk] >> $output/$top.timing.rpt
report_checks -from [get_clocks fabric_clk] -to [get_clocks gpu_clk] >> $output/$top.timing.rpt
report_checks -path_count 20 -format end >> $output/$top.timing.rpt
