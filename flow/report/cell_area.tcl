source flow/report/report.tcl

set design $::env(REPORT_LEVEL)
set scope $design
need_file $scope database $::env(REPORT_DB)
source flow/$design/setup.tcl

read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]

proc area_um2 { box } {
  global units
  return [expr { ([$box xMax] - [$box xMin]) / $units * ([$box yMax] - [$box yMin]) / $units }]
}

# CELL CLASSES
# Standard cells are every instance but macros, fillers and decaps (LEF
# class CORE SPACER). Taps count for area but not among the cells whose
# threshold voltage is counted. Hold buffers are the cells that
# repair_timing -hold inserts, which it names hold1, hold2 and so on.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set logic_count 0
set slvt_count 0
set slvt_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr { [$master getWidth] / $units * [$master getHeight] / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_um2 [$inst getBBox]] }]
    continue
  }
  if { $type eq "CORE_SPACER" } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold\d+$} [$inst getName]] } {
    incr hold_count
    set hold_area [expr { $hold_area + $area }]
    dict incr hold_masters [$master getName]
  }
  if { $type ne "CORE_WELLTAP" } {
    incr logic_count
    set logic_area [expr { $logic_area + $area }]
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt_count
      set slvt_area [expr { $slvt_area + $area }]
    }
  }
}
if { $cell_area == 0.0 || $logic_count == 0 } {
  result 0 $scope cells "no standard cells in $::env(REPORT_DB)"
  exit 1
}

# HOLD BUFFERS
set hold_limit [limit hold_share 8.0]
set hold_share [expr { 100.0 * $hold_area / $cell_area }]
result [expr { $hold_share <= $hold_limit }] $scope "hold buffer area" \
  [format "%.2f%% (limit %.1f%%): %d buffers, %.1f of %.1f um2%s" $hold_share $hold_limit \
     $hold_count $hold_area $cell_area [expr { $hold_count ? " ($hold_masters)" : "" }]]
if { !$hold_count } {
  note $scope "hold buffer area" "no cell is named holdN: hold was not repaired, or the repair named its buffers otherwise"
}

# Hold buffers by the endpoint that each chain of them serves: a bank's
# input, a partition pin, an output port, or a register, named by its unit
proc hold_endpoint { inst } {
  set seen {}
  while { 1 } {
    set net [[$inst findITerm Y] getNet]
    if { [llength [$net getBTerms]] } {
      return ports
    }
    set next ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [regexp {^hold\d+$} [$load getName]] && [$load getName] ni $seen } {
        set next $load
        continue
      }
      set master [$load getMaster]
      if { [$master isBlock] } {
        return [expr { [$master getName] eq "pcs_lane" ? "partition pins" : "bank inputs" }]
      }
      set units [lrange [split [$load getName] .] 0 end-1]
      if { [lsearch -glob $units u_crossbar*] >= 0 } {
        return crossbar
      }
      return "registers in [expr { [llength $units] ? [join [lrange $units 0 1] .] : "the top level" }]"
    }
    if { $next eq "" } {
      return unloaded
    }
    lappend seen [$inst getName]
    set inst $next
  }
}
if { $hold_count && $design eq "pcs_tgc" } {
  set groups {}
  foreach inst [$block getInsts] {
    if { [regexp {^hold\d+$} [$inst getName]] } {
      dict incr groups [hold_endpoint $inst]
    }
  }
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    note $scope "hold buffers by endpoint" [format "%6d %s" $count $group]
  }
}

# THRESHOLD VOLTAGE
set slvt_limit [limit slvt_share 35.0]
set slvt_share [expr { 100.0 * $slvt_count / $logic_count }]
result [expr { $slvt_share <= $slvt_limit }] $scope "SLVT share of cells" \
  [format "%.1f%% (limit %.1f%%): %d of %d cells, %.1f%% of their area" $slvt_share $slvt_limit \
     $slvt_count $logic_count [expr { 100.0 * $slvt_area / $logic_area }]]

# UTILIZATION
# Standard-cell area over the rows, which is the core less the macros and
# the keep-outs and channels around them, held to the band that the
# floorplan check gives the level's setting. The share of the whole core
# outside the macros is shown too.
set core [$block getCoreArea]
set free_area [expr { [area_um2 $core] - $macro_area }]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr { $row_area + [area_um2 [$row getBBox]] }]
}
if { $row_area == 0.0 } {
  result 0 $scope utilization "no rows in $::env(REPORT_DB)"
  exit 1
}
set used [expr { 100.0 * $cell_area / $row_area }]
set low [expr { 100.0 * $utilization - 2.0 }]
set high [limit utilization_high [expr { 100.0 * $utilization + 6.0 }]]
result [expr { $used >= $low && $used <= $high }] $scope utilization \
  [format "%.1f%% of the rows (limits %.0f to %.0f%%): %.1f um2 of cells in %.1f um2, %.1f%% of the core outside macros" \
     $used $low $high $cell_area $row_area [expr { 100.0 * $cell_area / $free_area }]]

finish $scope
