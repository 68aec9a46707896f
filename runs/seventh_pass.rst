Seventh pass: the top's last timing misses repaired on its routed database
==========================================================================

The routed top of ce4479b (``runs/sixth_pass.rst``) missed sign-off by a
few classes that the ECO stage could reach. This pass took the clock step
back to that of ce4479b (cb7f98f), so that every stage up to the detailed
route stayed current, and changed only the ECO and final stages. The
build below is that of 5519a70: the tree, repair, hold and route of
ce4479b, the ECO and final stages of 5519a70, and the partition of
ec1f6ca.

The ECO's timing read like sign-off's
-------------------------------------

The ECO's sessions read the mode's SDC before the extracted parasitics.
Its port budgets (``at_mean_arrival``) are fixed when the SDC is read, so
they counted the clocks' mean arrival on the placement estimate. On the
same final database, func at SS:

============================== ========== ========
Order in the session           Hold, ps   Setup, ps
============================== ========== ========
SDC, then SPEF (as before)     +0.32      +12.17
SPEF, then SDC                 -2.38      +13.20
Sign-off                       -2.38      +13.20
============================== ========== ========

The ECO now reads the SPEF first (953e987). The partition keeps the old
order (``eco_constraints_first`` in ``flow/pcs_lane/eco.tcl``, 47d82e8):
in the new order its shift round read +0.48 ps at the forwarded clock and
left the clock's inverter and port buffer at low Vt, where the signed-off
layout has them at regular Vt. With the old order it rebuilt to the same
database, DEF, netlist and views. Its GDS differed only in the BGNLIB and
BGNSTR dates, since the stream-out writes the time, and the signed-off
bytes were put back so that the top's levels check reads the same GDS as
the partition's passing run.

Repairs in the ECO rounds
-------------------------

- **Scan input hold** (-2.4 to -5.7 ps in sign-off). The round in the flow
  SDC, where scan_en is free, now sees them: -26.2 ps at
  ``header_ok[45]`` SI with SS and FF loaded, repaired with 3 hold buffers.
- **Forwarded clock in shift** (-19.6 ps at SS at the eight tx_clk_out
  ports). The repair walks the port's buffers towards the partition and
  gives each a slower Vt, but the port buffers of the PHY column are kept
  from repair, and the walk stopped at the first one (ODB-0368 in a trial
  session). The repair now leaves a kept cell's master alone and puts
  regular-Vt BUFx2 ahead of the port buffer until the port meets the
  margin: one for tx_clk_out0 to 3 (-7 to -9 ps), two for tx_clk_out4 to
  7 (-20 ps), whose tx_clk registers the top clocks about 14 ps earlier. In
  func the forwarded clock leaves later, so tx_data's output setup rose
  from +16.4 to +39.0 ps.
- **Clock pin slew at TT** (74.3 ps, limit 60). The tree hung
  ``u_bridge_core.u_alive_sync.stage1`` on a leaf buffer 157 um away, and
  the clock step moved the leaf's other registers behind a delay cell. A
  round at TT now gives a register over 58 ps a BUFx4 of its own beside
  it. The worst clock pin then reads 45.4 ps at TT, a bank's rclk, and the
  register moved from 513.1 to 562.6 ps flat, inside the window.
- **Scan-enable slew** (342.5 ps at SS, limit 320). The flow-SDC round now
  runs ``repair_design`` with scan_en free. It put one BUFx16f
  (``wire14031``) at the driver end of the net to chains 18 and 19, which
  still spans 86 um to its far loads on the lower layers. The repair
  estimates a new net from placement, and the routed net reads 367.0 ps at
  SS: this miss is now worse and stays open.

========================= ============================== ================================
Round                     Before (extracted)             Repair and route
========================= ============================== ================================
func, TT, clock           worst clock pin 74.3 ps        1 BUFx4 at the stage1 register;
                                                         one DRT-1231 stop, retried;
                                                         0 violations, 25 minutes
func, SS                  setup -10.8 ps                 2 cells to a slower Vt, 1 slew
                                                         buffer; 0 violations, 24 minutes
flow SDC, SS and FF       hold -26.2 ps, 11 slew pins    3 hold buffers, 3 slew buffers;
                                                         0 violations, 23 minutes
shift, SS and FF          hold -20.0 ps (tx_clk_out5)    12 BUFx2 at the tx_clk_out ports;
                                                         no other hold miss; 0 violations,
                                                         14 minutes
========================= ============================== ================================

The four rounds ran on 12 threads (``TOP_ROUTE_THREADS`` now serves the
top's ECO too). A first attempt was killed by the kernel's out-of-memory
handler in its first round, beside two stale trial sessions of 16 GB
each, and was started again.

Supply pins of kept cells
-------------------------

The first whole sign-off run of this build failed ``grid`` and stopped
``ir``: the twelve forwarded-clock buffers had open supply pins.
``global_connect`` in the final stage passes over kept cells (ODB-0383),
and the ECO keeps these as it keeps the port buffers. The final stage now
releases kept cells while it ties the supply pins (5519a70). The
partition's final stage rebuilt to the same database. The run was
stopped there and started again on the new final views.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/pcs_tgc.toml -j 10 --record`` on the build of
5519a70, with the partition's passing run of ec1f6ca, took 47 minutes:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   OPEN  electrical   10 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed, 2689 s
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.013637 hold_slack_ns=0.006095 power_mw=147.7
   SIGNOFF OPEN pcs_tgc (not signed off): 28 passed; open: electrical

Every check but ``electrical`` passes. The nine open items are the
scan-enable net above, 11 or 12 pins in each mode and corner, the worst
373.6 ps at FF. ``runs/signoff.csv`` holds the run's figures.

=================================== ============================ ============================
Item                                ce4479b, after its ECO       5519a70
=================================== ============================ ============================
Setup, every mode and corner        met, +13.2 ps at SS          met, +13.6 ps at SS
Hold, func and loopback (SS/TT/FF)  -2.4 / -0.8 / -3.0 ps        +23.8 / +16.7 / +6.8 ps
Hold, shift (SS/TT/FF)              -5.7 / -2.9 / -3.9 ps        +20.5 / +16.3 / +6.8 ps
Output hold, shift, tx_clk_out      -19.6 / -17.4 / -14.2 ps     +15.9 / +7.1 / +6.1 ps
Output setup, func, tx_data         +16.4 ps at SS               +39.0 ps at SS
Clock pin slew at TT                74.3 ps, 1 pin               45.1 ps, none over 60
Slew misses (SS)                    11 pins, worst 342.5 ps      12 pins, worst 367.0 ps
Gate-level runs of the final        not run                      18 of 18
netlist
DRC                                 not run                      pass
IR drop (VDD / VSS)                 0.489% / 0.463%              0.489% / 0.463%
Power at the workload (TT)          not read                     147.7 mW, the eight
                                                                 partitions at 6.044 mW each
=================================== ============================ ============================

The worst paths of the run. Setup at SS is the chain 19 scan input into
its first flop, bounded as a core_clk-to-hclk crossing, as in the sixth
pass. The tightest hold is a forwarded clock in shift at FF, through the
ECO's buffer:

.. code-block:: text

   Startpoint: scan_in[19] (input port clocked by core_clk)
   Endpoint: req_wdata[11]$_DFF_P_                        func, SS
                                        0.0136   slack (MET)

   Startpoint: u_lane2 (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: tx_clk_out2 (output port clocked by scan_clk)  shift, FF
        0.1408    0.2861 v u_lane2/tx_clk_out (pcs_lane)
        0.0115    0.2976 v tx_clk_out2_forward_014037/Y (BUFx2_ASAP7_75t_R)
        0.0137    0.3113 v output532/Y (BUFx2_ASAP7_75t_L)
                  0.3055   data required time (reference register + 10 ps)
                  0.0061   slack (MET)

The flow's own final report (``6_timing.rpt``) gives the same slacks in
every mode and corner. The hand-off trial on this build's set
(``make handoff HANDOFF_COMMIT=5519a70``, then ``make handoff-trial``)
reads setup +13.3 ps and hold +23.4 ps at SS in func, and +6.0 ps of
hold at FF in shift, with no link or SDC warning.

Own scripts on the same databases
---------------------------------

- ``make report-clocks``: func passes every item (core_clk insertion
  577.9 ps, core_clk with tx_clk 87.5 ps flat). Loopback reads 126.6 ps of
  core_clk with tx_clk (limit 100), from ``scan_chain19_lockup2`` at
  516.2 ps to the partitions' receive registers on tx_clk at 642.8 ps.
- ``make report-cells``: hold buffers 7.92% (limit 8%), SLVT 4.7%, strip
  60.0%.
- ``make report-flat``: setup met everywhere (+9.3 ps at SS). Hold is
  unchanged from the sixth pass: -5.8, -17.1 and -22.3 ps at SS, TT and
  FF in func and loopback, and -116.9 ps at SS in shift, on the
  inject_done synchronizers inside ``u_lane4`` to ``u_lane7``. The flat
  clock report shows the cause: those partitions' tx_clk registers sit
  about 14 ps earlier, and their core_clk registers 7 ps later, than in
  ``u_lane0`` to ``u_lane3``.
- ``make scan-shift LEVEL=pcs_tgc`` on both final databases: 20 chains,
  41,621 scan flops, PASS. ``make four-state LEVEL=pcs_tgc VIEW=netlist``
  on both final netlists: PASS.

Open after this pass
--------------------

- The scan-enable net to chains 18 and 19: it needs a repeater near its
  far loads, which a repair on the placement estimate does not see. A
  bound on wire length in the flow-SDC round, or a buffer placed at the
  loads' centre, is the next step; either means another run of the ECO
  stage (about 90 minutes).
- The loopback window (126.6 ps) and the flat hold inside the upper four
  partitions both come from the clock arrival at the partitions' pins,
  and need a new tree at the top or a shorter receive tree in the
  partition.
- The partition's GDS is not reproducible byte for byte (the stream-out
  writes the date), so a rebuilt GDS needs a new run of the partition's
  sign-off before the top's levels check can read it.
