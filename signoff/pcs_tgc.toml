include = "signoff/pcs_tgc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/pcs_tgc/1_synth.v"
odb = "build/flow/pcs_tgc/6_final.odb"
gds = "build/flow/pcs_tgc/6_final.gds"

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
name = ["scan_in*", "rx_data*", "hresetn", "hsel", "haddr*", "hwrite", "htrans*", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*", "tx_data*", "tx_clk_out*", "hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "pcs_lane"
lef = "build/flow/pcs_lane/pcs_lane.lef"
gds = "build/flow/pcs_lane/6_final.gds"
lib = { slow = "build/flow/pcs_lane/pcs_lane.lib", typical = "build/flow/pcs_lane/pcs_lane_TT.lib", fast = "build/flow/pcs_lane/pcs_lane_FF.lib" }
