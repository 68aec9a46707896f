read_db $::env(SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
write_db $::env(ROTATED_DB)
