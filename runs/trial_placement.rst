Trial placement at both levels
==============================

``make flow-lane flow-tgc`` at commit 0cd3b24, 8 threads, 10.6 minutes from
synthesis to the top's placement. The partition ran through detailed
placement, a trial clock tree and its three timing views; the top through
global placement with those views. Timing is at SS with 5% OCV and the
specification's uncertainty, from ``constraints/*/flow.sdc`` (func mode with
``scan_en`` free), with ideal clocks at placement.

Floorplan
---------

============ ==================== =============== ============ ==========
Level        Die                  Cells, placed   Cell area    Rows used
============ ==================== =============== ============ ==========
pcs_lane     123.660 x 42.660 um  17,648          2,661 um2    60.6%
pcs_tgc      161.784 x 372.870 um 38,044          5,206 um2    60.9%
============ ==================== =============== ============ ==========

The top's cells exclude the eight partitions and eight banks. SLVT is 7.6% of
the partition's cells and 8.0% of the top's, against the 35% limit.
``make check-floorplan`` passed at both levels (utilization, 346 and 957
pins on their edge, layer and order, layers up to M6 and M7, scan-ready
flops, partitions in lane order, banks R0 at the east edge, keep-outs
clear).

.. image:: images/pcs_lane_placed.png
   :width: 100%

.. image:: images/pcs_tgc_placed.png
   :width: 40%

Placed timing
-------------

========== ========================= ============ ===========
Clock      pcs_lane, detailed place  pcs_tgc      Target
========== ========================= ============ ===========
core_clk   +177.2                    +158.6       about -48
tx_clk     +179.7                    +409.9       about -97
tx_clk_out +28.8                     +267.2       about -97
rx_clk     +181.7                    +186.7       about -97
hclk       --                        +922.5       about -125
========== ========================= ============ ===========

The target at placement is a worst slack within about 5% of each period.

No endpoint fails, so no RTL fix was needed at this stage. Four long paths
had been fixed in the RTL before it, from unit-level timing estimates with
ideal wires (ASAP7 SS, Yosys and OpenSTA), not from this run:

- 48-bit core cycle counter: -207 ps as one counter. Three 16-bit sections
  with early carries (0189a20) left 573 ps of logic, +396 ps.
- Lane counters and the rxq_pop fanout: 8-bit counter sections with
  registered carries, and the FIFO read pointer steps a cycle after a take
  (a97f932). No figure was taken before the change.
- Crossbar grant to bank data: +4 ps. The data is now selected a cycle after
  the registered grant (e0d5df3), over +200 ps.
- Deskew state and injection decode: marginal. The deskew state follows the
  bank writes a cycle later and the lane compares are registered (e0d5df3).

The worst paths of this run:

::

  pcs_lane core_clk  352.9 ps  9 levels  u_config.address[2] -> u_config.wait_count[0]
  pcs_lane tx_clk_out 28.8 ps            tx_data port budget against the forwarded clock
  pcs_tgc  core_clk  158.6 ps 10 levels  core_rst_n -> u_port1.u_deskew.fill[1][8]

The top's worst path is the piped reset's fanout across the strip, with four
of its ten levels in buffers. The tx_data budget is the tightest port: the
forwarded clock leaves half a period after the data, so 800 ps of PHY setup
leaves about 120 ps for clock-to-output and the route.

First look at the partition's clock tree
----------------------------------------

The trial tree (``5_cts``) built the partition's trees without balancing
them to the plan's budgets. Setup still met (core_clk +84.7 ps), but the
clock targets did not:

============ ======== ============== ============= ===========
Clock, mode  Sinks    Insertion ps   Skew ps       Limit
============ ======== ============== ============= ===========
core_clk     func     124.0 to 155.3 31.3          120 share, 80
tx_clk       func     150.3 to 201.4 51.1          200 share, 80
rx_clk       func     249.6 to 373.6 124.0         350, 80
tx_clk       loopback 150.3 to 367.5 217.2         80
============ ======== ============== ============= ===========

The receive tree is too deep behind the mux and its clock gates, and in
loopback the receive flops land 217 ps after the transmit flops. Building the
receive tree to the transmit tree's insertion (review DR4) is the clock-tree
stage's work and has not been done.

Not run
-------

Hold repair, routing, the top's clock tree, IR drop and sign-off timing.
The partition's views come from the trial tree, so the top's port timing to
the partitions is an estimate.
