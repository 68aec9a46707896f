read_db $::env(SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set enable [$inst findITerm SE]
    set clock [[$inst findITerm CLK] getNet]
    $enable disconnect
    $enable connect $clock
    break
  }
}
write_db $::env(MOVED_DB)
