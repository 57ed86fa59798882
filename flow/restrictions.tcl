set rules_tcl $::env(RULES_TCL)
if {![file exists $rules_tcl]} {
  error "restrictions: $rules_tcl is missing"
}

# Padding and the clock layers hold for one session only, so every stage that needs
# them sources the rules again. The track obstructions of an earlier stage are removed
# first to avoid doubling them.
foreach obstruction [[ord::get_db_block] getObstructions] {
  set layer [[[$obstruction getBBox] getTechLayer] getName]
  if {[$obstruction getInstance] eq "NULL" && $layer in {M6 M7}} {
    odb::dbObstruction_destroy $obstruction
  }
}
source $rules_tcl
