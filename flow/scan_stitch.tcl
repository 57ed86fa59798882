source [file dirname [info script]]/setup.tcl

read_db $layout_dir/5_global_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# port behind an input pin, traced back through clock gates, buffers and inverters
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc first_stage {inst} {
  return [regexp {(^|[./])first_stage($|[$])} [$inst getName]]
}

# one chain in a U: north along the west half of its flops, south along the east half
proc order_chain {members} {
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set chain {}
  foreach member [concat $north $south] {
    lappend chain [lindex $member 0]
  }
  # a synchronizer's first stage must not drive the scan output
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0 && [first_stage [lindex $chain $index]]} {incr index -1} {}
  if {$index < 0} {
    error "scan stitch: a chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $last]
  lset chain $last [lindex $chain $index]
  lset chain $index $tail
  return $chain
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [source_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
foreach port [dict keys $domains] {
  if {$port ni {gpu_clk fabric_clk}} {
    error "scan stitch: [llength [dict get $domains $port]] scan flip-flops are clocked from '$port'"
  }
}

# An odd count in a domain gets one more scan flip-flop at the end of its last chain,
# because the QN-only scan cells invert at every stage and each chain must hold an even
# number. It copies the last flip-flop's cell and clock, and its D takes the scan data too.
proc balance_flop {chain port} {
  set last [lindex $chain end]
  set flop [odb::dbInst_create $::block [$last getMaster] scan_balance_$port]
  [$flop findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$last findITerm SE] getNet]
  lassign [$last getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  puts "scan stitch: [$flop getName] added to even out its chain"
  return [concat $chain [list $flop]]
}

# 16 gpu_clk chains in stripes from west to east, and one fabric_clk chain
set chains {}
set gpu_flops [lsort -integer -index 1 [dict get $domains gpu_clk]]
set gpu_count [llength $gpu_flops]
set pairs [expr {($gpu_count + 1) / 2}]
set start 0
for {set k 0} {$k < 16} {incr k} {
  set length [expr {2 * ($pairs / 16 + ($k < $pairs % 16))}]
  if {$k == 15 && $gpu_count % 2} {
    set chain [balance_flop [order_chain [lrange $gpu_flops $start end]] gpu_clk]
  } else {
    set chain [order_chain [lrange $gpu_flops $start [expr {$start + $length - 1}]]]
  }
  lappend chains gpu_clk $chain
  incr start $length
}
set chain [order_chain [dict get $domains fabric_clk]]
if {[llength $chain] % 2} {
  set chain [balance_flop $chain fabric_clk]
}
lappend chains fabric_clk $chain

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# stitch: scan_in[k] to the first SI, each QN to the next SI, the last QN to scan_out[k]
set ties {}
set report {}
set k 0
foreach {port chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    if {[string match scan_balance_* [$inst getName]]} {
      [$inst findITerm D] connect $net
    }
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      error "scan stitch: [$inst getName] has no scan enable"
    }
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$block makeNewNetName]]
      $qn connect $net
    }
  }

  # scan_out is tied low in the netlist, directly or through a port buffer
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set out_net [$scan_out getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [driver_of $out_net]}]
  if {$driver eq "NULL" || [is_tie [$driver getInst]]} {
    if {$driver ne "NULL"} {
      lappend ties [$driver getInst]
    }
    $scan_out disconnect
    $scan_out connect $net
  } else {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_driver [driver_of [$buffer_input getNet]]
    if {$buffer_input eq "NULL" || ($tie_driver ne "NULL" && ![is_tie [$tie_driver getInst]])} {
      error "scan stitch: scan_out\[$k\] is driven by [[$driver getInst] getName], not by a tie"
    }
    if {$tie_driver ne "NULL"} {
      lappend ties [$tie_driver getInst]
    }
    $buffer_input disconnect
    $buffer_input connect $net
  }

  set names {}
  foreach inst $chain {
    lappend names [$inst getName]
  }
  lappend report [list $k $port $names]
  puts "scan stitch: chain $k, $port, [llength $chain] flip-flops, from [lindex $names 0] to [lindex $names end]"
  incr k
}

# ties left without a load
foreach inst [lsort -unique $ties] {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "scan stitch: [$inst getName] drives nothing now and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# chain report
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set entries {}
foreach entry $report {
  lassign $entry index port names
  set quoted {}
  foreach name $names {
    lappend quoted [json_string $name]
  }
  lappend entries [format "    {\"chain\": %d, \"clock\": %s, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d,\n     \"flops\": \[%s\]}" \
    $index [json_string $port] [json_string "scan_in\[$index\]"] [json_string "scan_out\[$index\]"] \
    [llength $names] [join $quoted ", "]]
}
set file [open $layout_dir/scan_chains.json w]
puts $file "{\n  \"chains\": \[\n[join $entries ",\n"]\n  \]\n}"
close $file

write_db $layout_dir/6_scan_stitch.odb
write_def $layout_dir/6_scan_stitch.def
