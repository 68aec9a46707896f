include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

# tx_clk is core_clk divided by two at the top, so the two are timed
# together here, where both enter as ports.
related_clocks = [["core_clk", "tx_clk"]]

# The flow's output folder
[vars]
flow = "build/flow"

[files]
synth = "$flow/pcs_lane/1_synth.v"
odb = "$flow/pcs_lane/6_final.odb"
gds = "$flow/pcs_lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pcs_lane/func.sdc"]

[[mode]]
name = "loopback"
sdc = ["constraints/pcs_lane/loopback.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_lane/shift.sdc"]

# PORTS
# Drivers and loads mirror the SDC. East-edge budgets give the top 60% of
# the period of the pin's clock and the partition 40%; scan ports in shift
# take half of the scan period.
[[timing.port]]
name = ["rx_clk", "rx_rst_n", "rx_data*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_data*", "tx_clk_out"]
load_ff = 4

[[timing.port]]
name = ["core_clk", "tx_clk", "core_rst_n", "tx_rst_n", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*",
        "cfg_am_spacing*", "rxq_pop", "txq_data*", "txq_valid", "scan_en", "scan_mode", "scan_in*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cfg_ack", "cfg_err", "cfg_rdata*", "rxq_valid", "rxq_payload*", "rxq_header_ok", "rxq_lane*", "rxq_marker",
        "lane_locked*", "lane_overflow", "scan_out*"]
load_ff = 4

[[timing.port]]
name = ["rx_data*"]
modes = ["func", "loopback"]
input_ns = [0.08, 0.7]
against = "pin"

[[timing.port]]
name = ["tx_data*"]
modes = ["func", "loopback"]
output_ns = [-0.06, 0.8]
against = "pin"

[[timing.port]]
name = ["core_rst_n", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_am_spacing*", "rxq_pop", "txq_data*",
        "txq_valid", "scan_in*"]
modes = ["func", "loopback"]
input_ns = [0.0, 0.582]

[[timing.port]]
name = ["tx_rst_n"]
modes = ["func", "loopback"]
input_ns = [0.0, 1.164]

[[timing.port]]
name = ["cfg_ack", "cfg_err", "cfg_rdata*", "rxq_valid", "rxq_payload*", "rxq_header_ok", "rxq_lane*", "rxq_marker",
        "lane_locked*", "lane_overflow", "scan_out*"]
modes = ["func", "loopback"]
output_ns = [0.0, 0.582]

[[timing.port]]
name = ["scan_in*", "core_rst_n", "tx_rst_n", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*",
        "cfg_am_spacing*", "rxq_pop", "txq_data*", "txq_valid"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*", "tx_data*", "cfg_ack", "cfg_err", "cfg_rdata*", "rxq_valid", "rxq_payload*",
        "rxq_header_ok", "rxq_lane*", "rxq_marker", "lane_locked*", "lane_overflow"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# rx_data is captured on the falling edge and tx_clk_out leaves on it, so
# these take half of the half period between the edges
[[timing.port]]
name = ["rx_data*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["tx_clk_out"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["am_spacing", "heartbeat", "prbs9", "prbs_locked", "g_slot[*].u_slot.locked", "rx_prbs", "rx_select", "tx_select", "snap_request",
        "snap_acknowledge", "u_fifo.request", "u_fifo.acknowledge", "u_fifo.g_code_sync[*].u_read_code_sync.data_in",
        "u_fifo.g_code_sync[*].u_write_code_sync.data_in", "u_fifo.g_overflow_sync[*].u_overflow_sync.data_in",
        "u_rx_registers.g_clear_sync[*].u_clear_sync.data_in", "u_rx_reset_sync.stage2"]
reason = "two-flop sync_bit on FIFO Gray pointers, request and acknowledge toggles, status levels and static settings"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry"]
to = ["rxq_payload", "rxq_header_ok", "rxq_lane", "rxq_marker"]
reason = "FIFO entries are read only after their write pointer has crossed"

[[crossing]]
scheme = "qualified"
from = ["snap_address", "snap_data"]
reason = "the snapshot address and word are held while the request and acknowledge toggles cross"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "rx_force_off"]
to = ["u_clock_mux.*"]
reason = "the rx side of the glitch-free mux is cleared at once, so that it can be switched off while rx_clk is stopped; the sequencer forces it only after the rx side has let go, and at release every cleared flop's input is low or its own synchronizer's"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "datapath_hold", "u_rx_datapath_reset_sync.stage2"]
modes = ["func", "loopback"]
reason = "rx_rst_n, the loopback hold and the receive datapath reset assert at once; a reset_sync releases each on its own clock"

[[crossing]]
scheme = "other"
from = ["rx_data"]
to = ["u_rx_input.capture"]
modes = ["loopback"]
reason = "in loopback the input register takes the PHY word on tx_clk, but the loopback data mux passes the own tx_data register instead"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the receive reset synchronizers; rx_rst_n is held inactive while the chains shift"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]",
         "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]",
         "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
         "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
         "cfg_wdata[31]"]
reason = "no lane window register has a field in these write data bits"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the ports stand in the RTL"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "DLLx1 lockup latches that the flow adds where each chain leaves the receive domain for core_clk, clocked from the launching side"

# BENCHES
# The partition's own bench checks the receive queue at its ports, which
# the top's bench sees only through the deskew. It counts for coverage and
# mutants here, and not at a release.
[[extra_bench]]
top = "pcs_lane_tb"
files = ["tb/pcs_tb_pkg.sv", "tb/far_end_port.sv", "tb/pcs_lane_tb.sv"]
plusargs = ["+test=queue"]
timescale = "1ns/1ps"

# FAULTS
# A one-line fault in the marker lock that only the partition's ports show:
# a block written to the receive queue before the marker that declares lock
[[fault]]
patch = "tests/cases/faults/marker_lock_write_valid.patch"
command = "make bench-lane"
says = "data entry before the marker that declares marker lock"
