set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
if { $level eq "flat" } {
  source flow/report/load_flat.tcl
} else {
  source flow/report/load_level.tcl
}
source flow/report/arrivals.tcl

set insertion_limits [dict create core_clk [limit insertion_core 595] tx_clk [limit insertion_tx 715] \
                        rx_clk [limit insertion_rx 350]]
set partition_skew [limit skew_partition 80]
set hierarchy_skew [limit skew_hierarchy 100]

# CLOCKS EXPECTED TO HAVE SINKS
# In loopback the receive registers run on tx_clk, and rx_clk keeps only
# the glitch-free mux's own flops, which are left out.
set receive [expr { $mode eq "func" }]
switch $level {
  pcs_lane {
    set expected [list core_clk tx_clk {*}[expr { $receive ? "rx_clk" : "" }]]
    set groups [list pcs_lane "" $expected]
  }
  pcs_tgc {
    set expected {core_clk tx_clk hclk}
    set groups {}
  }
  flat {
    set expected {core_clk tx_clk hclk}
    set groups {}
    for {set lane 0} {$lane < 8} {incr lane} {
      if { $receive } {
        lappend expected rx_clk$lane
      }
      lappend groups u_lane$lane u_lane$lane/ \
        [list core_clk tx_clk {*}[expr { $receive ? "rx_clk$lane" : "" }]]
    }
  }
}

note $scope method "latency = late arrival of each register's active clock edge at its clock pin, less the source edge's time"
note $scope method "insertion = latest sink; skew = latest less earliest sink; SS with the SDC's derates"
lassign [clock_sinks $bank_master pcs_lane] sinks bank_pins partition_pins excluded
note $scope "tree registers" "$excluded clock pins left out (glitch-free mux selects, tx_clk divider)"

proc insertion_limit { clock } {
  global insertion_limits
  regsub {^(rx_clk)\d+$} $clock {\1} base
  return [expr { [dict exists $insertion_limits $base] ? [dict get $insertion_limits $base] : "" }]
}

proc skew_span { entries } {
  lassign [spread $entries] early late
  lassign $early early_pin early_time
  lassign $late late_pin late_time
  return [list [expr { $late_time - $early_time }] \
            [format "%.1f ps at %s to %.1f ps at %s" $early_time $early_pin $late_time $late_pin]]
}

proc judge_skew { scope item entries limit } {
  lassign [skew_span $entries] skew span
  if { $limit eq "" } {
    note $scope $item [format "%.1f ps (no limit): %s" $skew $span]
  } else {
    result [expr { $skew <= $limit }] $scope $item [format "%.1f ps (limit %s): %s" $skew $limit $span]
  }
}

# The banks' clock pins are core_clk sinks like any other, so every skew
# item counts them. The figure without them follows as a note.
proc judge_skew_banks { scope item entries bank_entries limit } {
  judge_skew $scope $item [concat $entries $bank_entries] $limit
  if { [llength $bank_entries] } {
    lassign [skew_span $entries] skew span
    note $scope "$item without the bank clock pins" [format "%.1f ps: %s" $skew $span]
  }
}

proc bank_entries { bank_pins clocks } {
  set entries {}
  foreach clock $clocks {
    if { [dict exists $bank_pins $clock] } {
      lappend entries {*}[dict get $bank_pins $clock]
    }
  }
  return $entries
}

# INSERTION AND SKEW OF EACH CLOCK
set clocks [lsort -unique [concat $expected [dict keys $sinks]]]
foreach clock $clocks {
  if { ![dict exists $sinks $clock] } {
    result [expr { $clock ni $expected }] $scope "$clock sinks" "no register reaches it"
    continue
  }
  set entries [dict get $sinks $clock]
  set all $entries
  if { [dict exists $bank_pins $clock] } {
    lappend all {*}[dict get $bank_pins $clock]
  }
  lassign [lindex [spread $all] end] pin latest
  set limit [insertion_limit $clock]
  if { $limit eq "" } {
    note $scope "$clock insertion" [format "%.1f ps (no limit) at %s, %d sinks" $latest $pin [llength $all]]
  } else {
    result [expr { $latest <= $limit }] $scope "$clock insertion" \
      [format "%.1f ps (limit %s) at %s, %d sinks" $latest $limit $pin [llength $all]]
  }

  if { $level ne "pcs_lane" } {
    judge_skew_banks $scope "$clock skew" $entries [bank_entries $bank_pins $clock] \
      [expr { $clock in {core_clk tx_clk} ? $hierarchy_skew : "" }]
  }
}

# CORE_CLK AGAINST TX_CLK
if { [dict exists $sinks core_clk] && [dict exists $sinks tx_clk] } {
  judge_skew_banks $scope "core_clk with tx_clk skew" \
    [concat [dict get $sinks core_clk] [dict get $sinks tx_clk]] \
    [bank_entries $bank_pins {core_clk tx_clk}] $hierarchy_skew
}

# SKEW INSIDE EACH PARTITION
foreach {name prefix partition_clocks} $groups {
  foreach clock $partition_clocks {
    set entries {}
    if { [dict exists $sinks $clock] } {
      foreach entry [dict get $sinks $clock] {
        if { [string match $prefix* [lindex $entry 0]] } {
          lappend entries $entry
        }
      }
    }
    regsub {^(rx_clk)\d+$} $clock {\1} local
    if { ![llength $entries] } {
      result 0 $scope "$name $local skew" "no register reaches it"
      continue
    }
    judge_skew $scope "$name $local skew" $entries $partition_skew
  }
}

# BANK AND PARTITION CLOCK PINS
# A partition's clock pins at the top are where its own tree starts, so
# they count for neither insertion nor skew.
foreach {kind pins} [list bank $bank_pins partition $partition_pins] {
  dict for {clock entries} $pins {
    lassign [spread $entries] early late
    note $scope "$clock $kind pins" [format "%.1f to %.1f ps, %d pins" \
      [lindex $early 1] [lindex $late 1] [llength $entries]]
  }
}

# SINK LIST
if { [info exists ::env(REPORT_SINKS)] } {
  set file [open $::env(REPORT_SINKS) w]
  dict for {clock entries} $sinks {
    foreach entry [lsort -real -index 1 $entries] {
      puts $file [format "%-12s %8.1f %s" $clock [lindex $entry 1] [lindex $entry 0]]
    }
  }
  foreach {kind pins} [list bank $bank_pins partition $partition_pins] {
    dict for {clock entries} $pins {
      foreach entry $entries {
        puts $file [format "%-12s %8.1f %s (%s)" $clock [lindex $entry 1] [lindex $entry 0] $kind]
      }
    }
  }
  close $file
}

finish $scope
