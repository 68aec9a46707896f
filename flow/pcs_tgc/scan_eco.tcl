# SCAN CLOCK ECO (flow/lib/scan_eco.tcl)
# In shift each partition's core_clk pin takes scan_clk behind the top's
# core root delay cells, and its tx_clk pin behind the tx_clk mux, whose
# scan input has its own delay cells (flow/pcs_tgc/clock.tcl). Inside a
# partition the paths from tx_clk registers into core_clk synchronizers
# need the tx_clk pin late enough, and the paths from core_clk registers
# into tx_clk registers (the top's txq_data hop, and the receive side's
# synchronizers, which run on tx_clk in shift) need it early enough. Each
# partition times shift with scan_clk on both pins at once, and the top
# times the partitions by their views, so only flat timing sees either
# side. On the routed top of abf1cde (release 1.5), flat at FF, the first
# side missed by 7.6 ps (u_lane5's inject_done into its synchronizer)
# while the second kept 15.7 to 16.5 ps once the cells below were RVT.
#
# Flat trials on that top's final netlist and SPEF, with the partition's
# final netlist and SPEF, at FF (tx_clk into core_clk / core_clk into
# tx_clk worst hold, ps):
#   as routed (delay cells LVT, scan gate SLVT)      -7.6 / not read
#   delay cells RVT                                   -3.4 / not read
#   delay cells RVT, scan gate LVT                    -1.8 / not read
#   delay cells RVT, scan gate RVT                    +0.9 / +15.7
#   the same and one BUFx2 LVT ahead of the gate     +10.0 / +5.4
#   the same and one BUFx2 RVT ahead of the gate     +11.8 / +3.3
#   the same and one BUFx4 RVT ahead of the gate     about +17 / -1.0
# The new cell's wire was not in the trials. With the gate LVT rather than
# RVT (2.7 ps less at FF), a BUFx2 LVT puts both sides near +7.5 ps. At SS
# and TT the same trials keep more than +13 ps on both sides, and the
# top's scan_in[16] path into its deskew register, which missed flat by
# 6.7 ps at SS, is counted from a partition register on tx_clk and gains
# with it (with the gate RVT and a BUFx2 LVT, the worst shift hold flat was
# +26.6 ps at SS and +15.7 at TT, both at tx_clk_out pins). func and loopback hold scan_mode at 0, which holds the
# gate off, and see none of these cells.
set scan_eco_delay_flavor R             ;# the delay cells ahead of the gate
set scan_eco_gate_flavor L              ;# the mux's scan gate
set scan_eco_insert BUFx2_ASAP7_75t_L   ;# one more cell ahead of the gate, or ""
