# nets from the clock ports to the last branching buffer, through buffers, inverters and clock gates
proc clock_trunk_nets {port_names} {
  set block [ord::get_db_block]
  set pending {}
  foreach name $port_names {
    lappend pending [[$block findBTerm $name] getNet]
  }
  set trunk {}
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set only_buffers 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      incr loads
      if {[regexp {^(BUF|INV)} $master_name] || ([regexp {^ICG} $master_name] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set only_buffers 0
      }
    }
    if {$loads && $only_buffers} {
      lappend trunk $net
    }
  }
  return $trunk
}

# every cell with a pin on those nets
proc clock_trunk_cells {nets} {
  set cells [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  return [dict values $cells]
}
