source flow/lib/common.tcl

read_views SS
read_db $out/$::env(STAGE_DB)

# One line per placed instance: group, then its box in DBU. Flops and
# partitions keep their hierarchical names, so their first name component
# gives the unit; the logic that synthesis renamed shares one group.
set block [ord::get_db_block]
set table [open $out/layout_cells.tsv w]
set die [$block getDieArea]
puts $table "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master isBlock] } {
    set group "macro:[regsub -all {u_deskew\.|\.u_macro|u_} $name {}]"
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set group taps
  } elseif { [string match {*$_*} $name] || ([string match *ICG* [$master getName]] && ![string match _* $name]) } {
    set group [lindex [split $name .] 0]
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $table "$group\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $table "pin\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
}
close $table

exec $::env(PYTHON_EXE) flow/lib/layout_image.py $out/layout_cells.tsv $out/layout.png
