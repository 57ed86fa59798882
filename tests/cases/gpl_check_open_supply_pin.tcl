# the VDD pin of the first tap cell
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
