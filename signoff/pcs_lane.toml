include = "signoff/pcs_lane.limits.toml"
design = "designs/pcs_lane.json"

# tx_clk is core_clk divided by two at the top, so the two are timed
# together here, where both enter as ports.
related_clocks = [["core_clk", "tx_clk"]]

[files]
synth = "build/flow/pcs_lane/1_synth.v"
odb = "build/flow/pcs_lane/6_final.odb"
gds = "build/flow/pcs_lane/6_final.gds"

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
name = ["scan_in*", "rx_data*", "core_rst_n", "tx_rst_n", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*",
        "cfg_am_spacing*", "rxq_pop", "txq_data*", "txq_valid"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*", "tx_data*", "tx_clk_out", "cfg_ack", "cfg_err", "cfg_rdata*", "rxq_valid", "rxq_payload*",
        "rxq_header_ok", "rxq_lane*", "rxq_marker", "lane_locked*", "lane_overflow"]
modes = ["shift"]
output_ns = [0.0, 5.0]
