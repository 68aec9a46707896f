read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set units [expr { double([$block getDbUnitsPerMicron]) }]

set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
    lappend cells $inst
    set cell_area [expr { $cell_area + [$master getWidth] / $units * [$master getHeight] / $units }]
  }
}

# BAD COPIES
switch $::env(MUTATION) {
  hold {
    # Unplaced buffers named as hold repair names them, 10% of the cell area
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set area [expr { [$buffer getWidth] / $units * [$buffer getHeight] / $units }]
    set count [expr { int(ceil(0.10 * $cell_area / $area)) }]
    for {set index 0} {$index < $count} {incr index} {
      odb::dbInst_create $block $buffer hold[expr { 900000 + $index }]
    }
    puts "added $count hold buffers"
  }
  slvt {
    # 40% of the logic cells on their SLVT twins
    set swapped 0
    set wanted [expr { int(0.40 * [llength $cells]) }]
    foreach inst $cells {
      set name [[$inst getMaster] getName]
      if { $swapped >= $wanted || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base] } {
        continue
      }
      set twin [$db findMaster ${base}SL]
      if { $twin ne "NULL" && [$inst swapMaster $twin] } {
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
}
write_db $::env(MUTATED_DB)
