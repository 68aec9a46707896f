{
  "top": "pcs_tgc",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux_scan.sv",
    "rtl/clock_invert.sv",
    "rtl/lane_bip8.sv",
    "rtl/lane_block_lock.sv",
    "rtl/lane_clock_mux.sv",
    "rtl/lane_config.sv",
    "rtl/lane_core_status.sv",
    "rtl/lane_counter.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_fifo_decode.sv",
    "rtl/lane_fifo_pointer.sv",
    "rtl/lane_loopback_control.sv",
    "rtl/lane_marker_lock.sv",
    "rtl/lane_prbs_checker.sv",
    "rtl/lane_prbs_generator.sv",
    "rtl/lane_prbs_step.sv",
    "rtl/lane_queue_head.sv",
    "rtl/lane_rx_arbiter.sv",
    "rtl/lane_rx_gearbox.sv",
    "rtl/lane_rx_input.sv",
    "rtl/lane_rx_registers.sv",
    "rtl/lane_rx_slot.sv",
    "rtl/lane_transmit.sv",
    "rtl/lane_tx_gearbox.sv",
    "rtl/pcs_lane.sv",
    "rtl/deskew_ram.sv",
    "rtl/port_checker.sv",
    "rtl/port_counter.sv",
    "rtl/port_crossbar.sv",
    "rtl/port_descrambler.sv",
    "rtl/port_deskew.sv",
    "rtl/port_generator.sv",
    "rtl/port_header_array.sv",
    "rtl/port_registers.sv",
    "rtl/port_scrambler.sv",
    "rtl/port_tx_schedule.sv",
    "rtl/pcs_port.sv",
    "rtl/ahb_slave.sv",
    "rtl/tgc_bridge_core.sv",
    "rtl/tgc_bridge_hclk.sv",
    "rtl/tgc_clocks.sv",
    "rtl/tgc_regs.sv",
    "rtl/pcs_tgc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.969697,
      "target_ns": 0.969697
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.9392,
      "target_ns": 1.9392
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.9392,
      "target_ns": 1.9392
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.9392,
      "target_ns": 1.9392
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.9392,
      "target_ns": 1.9392
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.9392,
      "target_ns": 1.9392
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.9392,
      "target_ns": 1.9392
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.9392,
      "target_ns": 1.9392
    },
    {
      "port": "rx_clk7",
      "period_ns": 1.9392,
      "target_ns": 1.9392
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_tgc_tb",
    "files": [
      "tb/pcs_tb_pkg.sv",
      "tb/far_end_port.sv",
      "tb/tx_monitor_port.sv",
      "tb/pcs_tgc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=skew",
      "+test=resets",
      "+test=prbs",
      "+test=markers",
      "+test=murphi",
      "+test=counters",
      "+test=locks",
      "+test=spacing",
      "+test=clears",
      "+test=reset_pulse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pcs.py",
  "macros": [
    "fakeregfile_128x64",
    "pcs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/pcs_tgc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
