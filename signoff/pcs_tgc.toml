include = "signoff/pcs_tgc.limits.toml"
design = "design.json"
# The top flattens eight partitions with its own 47,000 cells: every tool's
# time-out is tripled.
patience = 3

# The flow's output folder, and the partition's timing views in it. CI
# points lane_views at a folder without views for its early run.
[vars]
flow = "build/flow"
lane_views = "build/flow/pcs_lane"

[files]
synth = "$flow/pcs_tgc/1_synth.v"
odb = "$flow/pcs_tgc/6_final.odb"
gds = "$flow/pcs_tgc/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pcs_tgc/func.sdc"]

[[mode]]
name = "loopback"
sdc = ["constraints/pcs_tgc/loopback.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcs_tgc/shift.sdc"]

# PORTS
# The locked limits give the PHY and AHB budgets. Drivers and loads mirror
# the SDC.
[[timing.port]]
name = ["rx_clk*", "rx_rst_n*", "rx_data*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tx_data*", "tx_clk_out*"]
load_ff = 4

[[timing.port]]
name = ["core_clk", "rst_n", "hclk", "hresetn", "hsel", "haddr*", "hwrite", "htrans*", "hsize*", "hwdata*", "hready",
        "scan_clk", "scan_en", "scan_mode", "scan_in*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*", "scan_out*"]
load_ff = 10

[[timing.port]]
name = ["hresetn"]
modes = ["func", "loopback"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "loopback"]
input_ns = [0.0, 0.242]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "loopback"]
output_ns = [0.0, 0.242]

[[timing.port]]
name = ["scan_in*", "hresetn", "hsel", "haddr*", "hwrite", "htrans*", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*", "tx_data*", "hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# rx_data is captured on the falling edge in the partitions and tx_clk_out
# leaves on it: the tester takes a quarter of the half period
[[timing.port]]
name = ["rx_data*"]
modes = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["tx_clk_out*"]
modes = ["shift"]
output_ns = [0.0, 1.25]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["req", "hclk_alive", "core_ack", "core_ready"]
reason = "two-flop sync_bit on the bridge's four-phase request and acknowledge and on each side's reset state"

[[crossing]]
scheme = "reset"
from = ["core_up"]
reason = "the core half's reset state, a level taken through sync_bit into the hclk half"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata", "resp_err", "resp_rdata"]
reason = "the request word and the response are held while the request and acknowledge cross"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_core_reset_sync.stage1", "u_clocks.u_core_reset_sync.stage2"]
modes = ["func", "loopback"]
reason = "rst_n asserts at once and reset_sync releases it on core_clk"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each PHY's receive reset goes straight to its partition, which synchronizes it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the core reset synchronizer; rst_n is held inactive while the chains shift"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only htrans[1] is read"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the ports stand in the RTL"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "DLLx1 lockup latches that the flow adds where chain 19 changes clock, from hclk to core_clk and from core_clk to tx_clk, clocked from the launching side"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pcs_lane"
lef = "$flow/pcs_lane/pcs_lane.lef"
gds = "$flow/pcs_lane/6_final.gds"
lib = { slow = "$lane_views/pcs_lane_SS.lib", typical = "$lane_views/pcs_lane_TT.lib", fast = "$lane_views/pcs_lane_FF.lib" }

# FAULTS
# A one-line fault in the injection spacing: lane 0 after a marker round
# takes an injection in the data block next to lane 19's
[[fault]]
patch = "tests/cases/faults/tx_schedule_recent.patch"
fails = "bench:run/test=markers"
