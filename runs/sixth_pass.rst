Sixth pass: the top routed on the signed-off partition
======================================================

The partition's build of ec1f6ca (``runs/fifth_pass.rst``) stood in the
build folder. Its ECO stage ran again, since 700e0d6 changed the ECO
script, and wrote a database identical to the last one (same checksum), so
its final views and its SIGNOFF PASS stand. The top was rebuilt from its
tree on a clock step that also holds the partitions' receive registers in
loopback, and was routed for the first time with the PHY port column.

Clock window in loopback
------------------------

At the tree of d88751a the flat loopback window read 127.1 ps (limit
100): in loopback each partition's receive registers run on tx_clk behind
its clock mux, up to 638.7 ps, while the top's earliest core_clk register
stood at 511.6 ps. The clock step had built the window from the
partition's func figures only (tx_clk registers 202.4 to 227.3 ps from the
pin).

The changes (05e683a, ce4479b):

- ``flow/lib/insertion.tcl`` also measures the partition in loopback, in a
  session of its own, and counts each register at its active edge, as the
  flat report does (the falling-edge receive capture registers at the
  falling edge, the lockup latches, the clock mux's select flops left
  out). Loopback: tx_clk registers 199.3 to 264.6 ps from the pin, 3,924
  of them, against 202.4 to 227.3 ps for the 609 in func. The flat report
  reads 265.0 ps for the same registers.
- The top's clock step takes the partitions' tx_clk registers from the
  earlier to the later of the two modes. The top's transmit reset register
  no longer counts when the partitions' core_clk tap is chosen, since it is
  delayed to the window afterwards; it had made every tap look alike. A
  tap that puts the partitions' core_clk registers past 575 ps is taken
  only if no tap keeps them under it.
- Early leaves are delayed up to 575 ps at the top's registers, from 84 ps
  before the window's end (the threshold), in up to four passes. A leaf
  whose latest register would leave the window, or that clocks a lockup
  latch, moves only its early registers behind the delay cell: one leaf
  drove eight header registers at 513 ps and a synchronizer at 567 ps.
- A bank clock pin more than 74 ps ahead of the register that writes the
  bank gets a delay cell ahead of its buffer (about 49 ps at SS), so that
  the banks stay about 50 ps ahead of their registers as planned.

Flat at the tree (``5_cts.odb`` with placement estimates, the routed
partition of ec1f6ca, SS):

=============================== =========== =========== =====
Item                            d88751a     ce4479b     Limit
=============================== =========== =========== =====
core_clk insertion              568.8 ps    573.3 ps    595
core_clk skew                   57.2 ps     53.2 ps     100
tx_clk skew, func               76.0 ps     49.6 ps     100
core_clk with tx_clk, func      90.2 ps     82.0 ps     100
tx_clk skew, loopback           112.9 ps    86.5 ps     100
core_clk with tx_clk, loopback  127.1 ps    118.9 ps    100
=============================== =========== =========== =====

The one miss at ce4479b is a single scan lockup latch,
``scan_chain19_lockup2``, at 520.1 ps at its falling edge; every core_clk
register of the top but it lies at 544.9 ps or later, which would give a
loopback window of 94.1 ps. A latch counts at its falling edge, which
arrives 41 ps after its rising edge there (479.1 ps), and the leaf step
reads rising edges. The build below keeps that miss; the latch step that
delays such a latch on its own was written after the build and has not
been built (see the end of this record).

The step added 1,583 leaf delay cells, 12 at bank pins, 13 ahead of the
transmit reset register and 15 at the hclk root.

Top: build of ce4479b
---------------------

Every stage from the tree ran in ``build/flow/pcs_tgc`` on 8 threads, the
detailed route on 12 (``TOP_ROUTE_THREADS``), with only short checks
beside it.

======================== ==================================================
Stage                    Result
======================== ==================================================
Tree                     18 minutes; the window above
Repair                   6 minutes; setup +69.1 ps core_clk, +160.1 ps
                         tx_clk, +25.0 ps tx_clk_out; the flow's scan_en
                         bound into the partitions' receive clock gates
                         left at -386.1 ps (below)
Hold (SS and FF)         7,144 hold buffers, +6.4 ps
Hold in shift            269 more; -25.9 ps at the tx_clk_out ports with
                         SS and FF loaded together (below)
Global route             no overflow, 450,843 um, hold +11.9 ps
Detailed route           0 violations after 7 iterations, 78 minutes on
                         12 threads
======================== ==================================================

Two figures in the table are the flow's and not sign-off's:

- ``flow.sdc`` bounds scan_en into each partition's receive clock gates
  by one core period with clock latency ignored, and the partition's view
  gives that arc a setup of 614.6 ps at SS, more than the route leaves.
  Sign-off holds scan_en by case analysis in every mode, so the bound
  serves only to build scan_en's buffer tree. The repair stage does not
  stop on it.
- The shift hold miss at the tx_clk_out ports reads -25.9 ps only with SS
  and FF in one session, where the forwarded clock's latency mixes the
  corners. Read one corner at a time on the same database, the worst
  tx_clk_out hold is +478.3 ps at SS and +286.9 ps at FF.

ECO on the routed top
---------------------

The top's three rounds (``flow/pcs_tgc/eco.tcl``) were the first rounds
that add cells since the ECO takes the non-default rule off every net
before its route (700e0d6). Both routed clean:

========================= ============================== ===============================
Round                     Before (extracted)             Repair and route
========================= ============================== ===============================
func, SS                  setup -12.2 ps, hold -23.4 ps  2 cells to a slower Vt on one
                                                         setup endpoint, 1 buffer on 2
                                                         slew misses; rule off 47 nets;
                                                         one DRT-1231 stop, retried;
                                                         0 violations, 50 minutes
                                                         for the round
flow SDC, SS and FF       hold -9.3 ps                   1 hold buffer; 0 violations,
                                                         33 minutes for the round
shift, SS and FF          hold -30.4 ps                  nothing to repair (the
                                                         tx_clk_out ports, read with
                                                         both corners loaded); no route
========================= ============================== ===============================

Each round's incremental route is a full pass of the router over the top
(15 to 16 GB), however small the change: the route of one hold buffer took
24 minutes on 8 threads. The final stage's report, func at SS on the final SPEF: core_clk
+51.0 ps, tx_clk +143.5 ps, tx_clk_out +16.4 ps. It lists 11 slew misses,
the worst 342.5 ps (limit 320) at the chain 19 scan-enable buffers
behind ``_34779_``: scan_en is held low by case analysis in the ECO's func
round, whose ``repair_design`` therefore leaves its net alone, and the top's
``case_released`` names scan_mode only.

Top sign-off checks on the build of ce4479b
-------------------------------------------

No whole run was made on this build; a whole run of the top takes about
80 minutes without DRC, and a DRC run of its GDS had not ended when this
record was written. Two partial runs (``--only``, so no verdict) read the final
database, GDS and SPEF, with the partition's views of ec1f6ca:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   10 of 20 items passed
         (pending/port_buffers: nothing fails under the pending row)
   FAIL  slack        51 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  sdc          39 of 39 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   OPEN  clocks       24 of 27 items passed
         (slew at TT: 74.3 ps at u_bridge_core.u_alive_sync.stage1 CLK,
          limit 60, 1 of 7,970 clock pins)
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
         (VDD 0.489%, VSS 0.463%, limit 1.2%)
   FAIL  levels       1 of 2 items passed
         (pcs_lane: the partition's whole run of ec1f6ca says PASS;
          pending/pcs_lane: nothing fails under the pending row)
   N/A   antenna      the kit has no antenna rules

================================= ============================ ===========================
Item                              Fourth pass (lost, no ECO)   ce4479b, after its ECO
================================= ============================ ===========================
Setup, every mode and corner      met, +25.7 ps at SS          met, +13.2 ps at SS
Hold, func and loopback           -27.1 / -16.6 / -12.5 ps     -2.4 / -0.8 / -3.0 ps
(SS / TT / FF)                    (scan_in[16])                (scan_in[18], scan_in[16])
Hold, shift (SS / TT / FF)        -29.7 / -18.4 / -14.1 ps     -5.7 / -2.9 / -3.9 ps
Output hold, shift, tx_clk_out    met                          -19.6 / -17.4 / -14.2 ps
Slew misses (SS)                  20 pins, worst 371 ps        11 pins, worst 342.5 ps
Ports without a buffer            800 PHY ports                none
================================= ============================ ===========================

The port column did what it was built for: every PHY port now has its
buffer, and the electrical check's port item passes. The remaining misses,
each with its cause:

- Setup is met with +13.2 ps at SS on ``scan_in[19]`` into
  ``req_wdata[11]`` SI, the first flop of chain 19, which is on hclk: the
  path is bounded as a core_clk-to-hclk crossing, one core period with
  clock latency ignored, while the port's input delay holds core_clk's
  mean arrival, so the route has about 150 ps. The ECO's func round met
  it (-12.2 ps before) by two threshold-voltage swaps.
- Hold on three scan inputs into their first flops' SI (2 to 6 ps). The
  top's ECO repairs hold in the flow's SDC and in shift with SS and FF
  loaded together, and setup only in func; neither hold round reached
  these paths, which sign-off reads one corner at a time.
- Shift output hold at the eight tx_clk_out ports, -19.6 ps at SS. The
  port budget holds the forwarded clock 0 ps behind the shift mean of the
  scan_clk registers; the leaf delays moved that mean about 30 ps later,
  and the path from scan_clk through each partition to its tx_clk_out did
  not move. The partition's ECO has the forwarded repair that slowed such a
  path by a few ps (``runs/fifth_pass.rst``); the top's ECO has none, and
  20 ps is more than a threshold-voltage swap gives.
- Clock slew at TT on one register, ``u_bridge_core.u_alive_sync.stage1``
  (74.3 ps, limit 60): the tree builder put it on a leaf with eight header
  registers far from it, and the clock step moved those eight behind a
  delay cell, which left it alone at the end of the leaf's long wire. It
  is also the earliest core_clk register flat (513.1 ps).
- Slew at the chain 19 scan-enable buffers, 342.5 ps (limit 320): their
  driver is on scan_en, which the ECO's func round holds low by case
  analysis, so its ``repair_design`` skips the net, and the top releases
  only scan_mode for repair (``case_released`` in
  ``flow/pcs_tgc/setup.tcl``).

The flow's own final timing (``make pcs_tgc-timing``, each mode and
corner in a session of its own) agrees with sign-off on every figure above
but shift hold, where it reports the tx_clk_out ports (-19.6 ps) that
sign-off lists under output hold:

.. code-block:: text

   mode      corner  setup_ps     tns_ps   fail   hold_ps     tns_ps   fail
   func      SS       13.2        0.0      0      -2.4       -3.3      2
   func      TT       53.2        0.0      0      -0.8       -0.8      1
   func      FF       70.6        0.0      0      -3.0       -3.0      1
   loopback  SS       13.2        0.0      0      -2.4       -3.3      2
   shift     SS      858.6        0.0      0     -19.6     -118.2     10
   shift     FF      910.1        0.0      0     -14.2      -74.7      9

Own scripts on the routed top
-----------------------------

``make report-clocks`` (the levels alone and flat at SS, the routed
partition of ec1f6ca) and ``make report-cells``:

=============================== ============== ============== =====
Item                            Tree (est.)    Routed         Limit
=============================== ============== ============== =====
core_clk insertion              573.3 ps       578.0 ps       595
core_clk skew                   53.2 ps        65.0 ps        100
tx_clk insertion, func          602.1 ps       603.7 ps       715
tx_clk skew, func               49.6 ps        53.8 ps        100
core_clk with tx_clk, func      82.0 ps        90.6 ps        100
tx_clk insertion, loopback      639.0 ps       642.8 ps       715
tx_clk skew, loopback           86.5 ps        92.9 ps        100
core_clk with tx_clk, loopback  118.9 ps       129.8 ps       100
rx_clk insertion                319.5 ps       319.5 ps       350
Hold buffers                                   7.92%          8%
SLVT share of cells                            4.7%           35%
Utilization (strip rows)                       60.0%          58-66%
=============================== ============== ============== =====

Func meets every window item routed. Loopback misses by 29.8 ps, and not
only at the one lockup latch: routed, the top's core_clk registers came
about 10 ps earlier than the tree's placement estimate and the partitions'
loopback registers 4 ps later. Two sinks lead: ``u_bridge_core.u_alive_sync.stage1``
at 513.1 ps and ``scan_chain19_lockup2`` at 516.3 ps; the next are at
529.7 ps, 113.1 ps before the partitions' latest (642.8 ps), and 5% of the
top's 7,823 core_clk registers lie before 535.9 ps. The band that the
step leaves the top's registers, from 84 ps before the window's end up to
the 575 ps that it keeps under the insertion limit, is about 30 ps wide,
and the placement estimate is not within it. Closing loopback needs the
partitions' receive registers nearer their transmit ones in loopback
(today 37 ps later, behind the clock mux), or the top's registers in a
narrower band than one delay cell's step allows.

Flat timing and scan on the routed top
--------------------------------------

``make report-flat``, both netlists flat with their SPEF, at SS, TT and
FF:

======== ============================== ==============================================
Mode     Setup                          Hold
======== ============================== ==============================================
func     +9.5 ps (scan_in[19] into      -5.8 ps, inject_done into its core_clk
         req_wdata[11] SI)              synchronizer in u_lane4 to u_lane7 (-4.3 to
                                        -5.8 ps; +13 to +15 ps in u_lane0 to u_lane3)
loopback +9.5 ps, the same path         -5.8 ps, the same paths
shift    +858.6 ps                      -116.9 ps, the same synchronizers' D pins
======== ============================== ==============================================

At TT and FF, func and loopback: setup +61.4 and +77.4 ps, hold -17.1 and
-22.3 ps on the same synchronizers; shift: hold -93.5 ps at TT and
-79.9 ps at FF on the same D pins, setup +893.0 and +910.1 ps.

The func miss is a path inside each partition, from a tx_clk register to
a core_clk synchronizer, which the partition meets alone; flat, the
partitions' core_clk and tx_clk pins are reached by the top's two trunks,
and the upper four partitions' pins see a few ps more between them. The
shift miss is on D pins, which scan_en deselects in shift: with both trees
on scan_clk and no divider in the tx_clk path, ``u_lane6``'s inject_done
register is clocked at 398.8 ps and its synchronizer at 589.4 ps. Every
scan (SI) path meets hold flat in shift. Sign-off times the top through
the partition's views and sees neither.

``make scan-shift LEVEL=pcs_tgc`` on the final databases of both levels:
all 20 chains (41,621 scan flops, 1,991 to 2,104 a chain) shift 2,167
bits out as they were shifted in: SCAN PASS. ``make four-state
LEVEL=pcs_tgc VIEW=netlist`` on the final netlists of both levels: no
control output is unknown after reset, scan_out[19:16] known from 2.9 ns:
PASS.

After the build
---------------

ac8e5cc adds a step to the top's clock step that delays a core_clk lockup
latch on its own, counted at its falling edge, until it reaches the
window. On the tree of ce4479b it takes ``scan_chain19_lockup2`` from
520.1 to 551.2 ps with one delay cell. It has not been built, and the
routed figures above show that it alone does not close the loopback
window.

Open, in the order that the next build should take them:

- The loopback window (129.8 ps routed). The top's registers would have
  to lie within about 30 ps under the insertion limit, and routing moved
  them 10 ps from the tree's estimate. The lasting fix is in the
  partition: its receive registers reach tx_clk in loopback 37 ps after
  its transmit registers, behind the clock mux.
- Shift output hold at tx_clk_out (-19.6 ps): a delay on each forwarded
  clock's own path at the top, in the port column, or an ECO repair that
  adds one; func output setup on tx_data counts against the same clock
  and has +16.4 ps at SS.
- Scan input hold (up to 5.7 ps): a hold repair in the ECO at each corner
  in its own session, in func as well as in shift.
- Scan-enable slew (342.5 ps): scan_en released for the repair, as
  scan_mode is.
- Setup on ``scan_in[19]`` (+13.2 ps): its budget counted against hclk,
  the clock of the register that it reaches, instead of as a crossing
  from core_clk. That constraint change is not made: it changes every
  stage's inputs and needs its own CI run.
- A whole sign-off run with DRC, gate-level runs of the final netlist,
  flat timing in every mode and corner, the hand-off trial and the
  release run.

Noticed and left alone:

- Each ECO round's incremental route is a full pass of the router over
  the top: 24 minutes for one hold buffer on 8 threads.
- The flow's bound on scan_en into the partitions' receive clock gates
  reads -386 ps after repair (above); sign-off does not time it.
- The clock step adds 1,583 leaf delay cells, and the top's hold buffers
  are at 7.92% of its cells, near the 8% limit.
- The hclk root delay adds its 15 cells one at a time, with a
  legalization and a new arrival estimate each.
