source flow/lib/kit.tcl
source flow/report/report.tcl
suppress_msg 1212

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set scope "flat $mode $corner"
set lanes {0 1 2 3 4 5 6 7}

need_file $scope "top netlist" $::env(REPORT_TOP_NETLIST)
need_file $scope "partition netlist" $::env(REPORT_LANE_NETLIST)
need_file $scope "top parasitics" $::env(REPORT_TOP_SPEF)
need_file $scope "partition parasitics" $::env(REPORT_LANE_SPEF)
need_file $scope constraints constraints/pcs_tgc/$mode.sdc

# LIBRARIES AND NETLISTS
# One corner a session, since a generated clock's latency mixes corners
# when several are loaded
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_liberty $bank_lib
read_verilog $::env(REPORT_TOP_NETLIST)
read_verilog $::env(REPORT_LANE_NETLIST)
link_design pcs_tgc

# PARASITICS
read_spef $::env(REPORT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path u_lane$lane $::env(REPORT_LANE_SPEF)
}
check_annotation $scope

# TOP CONSTRAINTS
# The port budgets in the SDC count from the registers' mean arrival,
# which needs the propagated tree. The top's exceptions that end on the
# partitions' txq and rx_rst_n pins name module pins here, which the timer
# drops as endpoints. They are set again below, on the flat paths.
set ::clock_tree_built 1
set dropped [strictly constraints/pcs_tgc/$mode.sdc {
  read_sdc constraints/pcs_tgc/$mode.sdc
} {'u_lane\d/(txq_data\[\d+\]|txq_valid|rx_rst_n)' is not a valid endpoint}]
note $scope constraints "$dropped exception ends on partition pins dropped and replaced"

# PARTITION CONSTRAINTS
# The top sees each partition through its views, which carry the
# partition's own mode and exceptions. Flat, they are set here again on
# the partition's cells, with the top's clock names.
strictly "partition constraints" {
  # Glitch-free mux: the select flops hold their value while a mode lasts,
  # and QN is low when a side is on. In shift, scan_mode forces the mux to
  # tx_clk and the rx side is held off.
  set rx_selects [get_pins {u_lane*/*rx_enabled$*/QN}]
  set tx_selects [get_pins {u_lane*/*tx_enabled$*/QN}]
  switch $mode {
    func {
      set_case_analysis 0 $rx_selects
      set_case_analysis 1 $tx_selects
    }
    loopback {
      set_case_analysis 1 $rx_selects
      set_case_analysis 0 $tx_selects
    }
    shift {
      set_case_analysis 1 $rx_selects
    }
  }

  # rx_rst_n is asynchronous and released through each partition's
  # synchronizer, so it is bounded like a crossing, with no hold check. In
  # shift the tester changes it only between shift sequences, and it is
  # bounded by one scan period.
  set_max_delay [expr { $mode eq "shift" ? 10000 : 969.697 }] -ignore_clock_latency -from [get_ports rx_rst_n*]
  set_false_path -hold -from [get_ports rx_rst_n*]

  if { $mode in {func loopback} } {
    # Crossings between each lane's rx_clk and core_clk go through
    # synchronizers, or carry FIFO and snapshot data held while a pointer
    # or acknowledge crosses. The lane's own tx_data register reaches the
    # receive registers only in loopback. Each is held to one core period,
    # with no hold check.
    foreach lane $lanes {
      set rx_clock [get_clocks rx_clk$lane]
      set_max_delay 969.697 -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
      set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
      set_max_delay 969.697 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock
      set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
      set_max_delay 969.697 -ignore_clock_latency -from [get_clocks tx_clk] -to $rx_clock
      set_false_path -hold -from [get_clocks tx_clk] -to $rx_clock
    }

    # Core-to-tx hop: the generator loads txq_data and txq_valid only on
    # the core edge midway between tx_clk edges (asserted in the
    # generator), so hold is checked against the next mid edge.
    set_multicycle_path -hold 1 -start -from [get_clocks core_clk] \
      -through [get_pins {u_lane*/txq_data[*] u_lane*/txq_valid}] -to [get_clocks tx_clk]
  }

  if { $mode eq "loopback" } {
    # The input register takes the PHY word on tx_clk, but the loopback
    # data mux passes the lane's own tx_data register instead. The word is
    # bounded like a crossing, with no hold check.
    foreach lane $lanes {
      set_max_delay 969.697 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks tx_clk]
      set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks tx_clk]
    }

    # The receive side's synchronizers then run on tx_clk, and take their
    # input, or the release of their clear, on whichever edge comes first.
    # They keep the setup check and have no hold or removal check, as in
    # the partition's own loopback constraints.
    set_false_path -hold -to [get_pins {u_lane*/u_fifo.u_request_sync.stage1*/D
      u_lane*/u_fifo.g_code_sync*.u_read_code_sync.stage1*/D u_lane*/u_rx_registers.g_clear_sync*.u_clear_sync.stage1*/D
      u_lane*/u_rx_registers.am_spacing_meta*/D u_lane*/u_rx_registers.u_*_sync.stage1*/D}]
    set_false_path -hold -from [get_cells {u_lane*/datapath_hold*}] -to [get_pins {u_lane*/u_rx_datapath_reset_sync.*/RESETN}]
  }
}
set_propagated_clock [all_clocks]
