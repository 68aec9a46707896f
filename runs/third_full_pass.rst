Third full pass: closure by class
=================================

The third pass rebuilt both levels from synthesis with the fixes of each
class of miss that the second pass left, and added an ECO stage on the
routed database. The build ran from a clean worktree at the commits named
below; each later commit changed only files that the earlier stages do not
read, and the stage stamps matched.

Flow timing against sign-off
----------------------------

On the same databases the second pass's flow and sign-off disagreed: shift
hold in the partition read +8.7 ps in the flow and -20.9 ps in sign-off,
and the top's shift hold -50.8 ps against -334 ps. Two causes were found and
fixed before the rebuild.

- Clock gates. The kit's SEQ libraries give the ICG's CLK to GCLK arc the
  condition ``(ENA) + (!ENA * SE)``. With SE held at 1 in shift, OpenSTA
  passes no edge through the gate, so the flow left every register behind
  a clock gate unclocked in shift, and its shift hold repair never saw
  them. Sign-off reads the libraries without that condition. The flow now
  reads a copy without it, made in the build folder (``flow/lib/kit.tcl``).
  On the partition of cd331bb with sign-off's SPEF, shift hold then reads
  -20.9 ps in both.
- Via resistance. The technology LEF gives the cuts no resistance, so the
  flow's extraction took vias as ideal. Sign-off sets the platform's
  figures (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7)
  before it extracts. The flow's extraction now does the same
  (``flow/lib/via_resistance.tcl``). On the partition of cd331bb the
  worst setup and hold slack in func and shift at SS came out the same to
  0.1 ps with either SPEF, so this was not the cause there.

The flow's final timing is now a stage of its own (``make NAME-timing``):
every mode at SS, TT and FF, each in a session of its own, on the final
SPEF read again after the constraints, as sign-off times them.

ECO stage
---------

``make NAME-eco`` runs between detailed route and the final stage, in the
rounds that ``flow/NAME/eco.tcl`` lists: a mode, its corners and its
repairs. Each round extracts its input with the via resistances, reads the
SPEF at every corner, repairs, legalizes, destroys the wires of every net
on a new, resized or moved cell, and routes them again inside an
incremental global route. A round with nothing to repair writes its input
unchanged. The placement-time setup repair that ``eco.tcl`` held before
is now ``place_repair.tcl`` of the detail stage.

Three things stopped the first rounds, each on the routed partition:

- Rebuffering and buffer removal inside the incremental global route
  stopped on routes that the global router did not have (RSZ-0074 for a
  new buffer, GRT-0703 for a removed one), with estimates from global
  routes and from placement alike. Setup is therefore repaired by sizing
  and threshold swaps alone; hold buffers are inserted as before.
- ``repair_design`` leaves alone a net held by case analysis. The
  partition's loopback data select, held in func since this pass, had
  1,017 ps of slew at SS. The round releases the nets that
  ``eco_released`` names for the electrical repair (8 buffers) and holds
  them again after.
- Without ``estimate_parasitics`` the electrical repair fell back on wire
  load models (EST-0027) and repaired nothing. Changed nets are now
  estimated from placement; every routed net keeps its extracted values.

Partition inputs
----------------

- The transmit gearbox's simulation check starts once reset has been seen
  (``lane_tx_gearbox.sv``), as the top's two checks did at a1922eb. From
  random starts it fired at time 0 and failed every gate-level run of the
  top. Synthesis now gives 17,448 cells (17,511 before), with the same
  4,226 flops.
- Func holds the loopback data select by case analysis, as the clock
  mux's select flops are held, and loopback holds it the other way. The
  path from the lane's own tx_data register into the receive slots, which
  setup repair had strung with 35 BUFx2 as a crossing in func, is timed
  only in loopback, on tx_clk.
- Shift budgets of the half-period ports come from their edges: rx_data is
  captured on the falling edge and tx_clk_out leaves on it, so the outside
  takes 2,500 ps of the 5,000 ps between the edges (the tester 1,250 ps and
  the top's route 1,250 ps, as the top's shift constraints give them).
  rx_rst_n in shift is bounded by one scan period, since the tester changes
  it only between shift sequences.
- Every switching port gets a buffer of its own at placement; inputs under
  case analysis get theirs from insert_buffer.

Shift output hold against func output setup
-------------------------------------------

With the clock gates timed in shift, the flow's shift hold stage saw the
core_clk outputs (``rxq_payload``, ``rxq_lane``, ``lane_locked``,
``lane_overflow``, ``rxq_marker``). Their shift hold budget counts from the
mean arrival of all three trees, about 110 ps after the core_clk tree that
launches them, so the stage strung up to five BUFx2 on each. Those took
func output setup to -129.4 ps at SS (66 endpoints) after routing:

.. code-block:: text

   rxq_payload[59]$_DFF_P_/CLK      130.7
   rxq_payload[59]$_DFF_P_/QN       224.4
   hold6163/Y  hold5585/Y  hold6164/Y  _24741_/Y  hold6165/Y  hold5586/Y
   output252/Y  hold5587/Y
   rxq_payload[59] (out)            617.5   required 487.7   slack -129.9

At FF the same buffers are about half as slow as at SS, so the 110 ps that
shift hold wants at FF costs about 200 ps at SS, where func leaves the
partition 388 ps. The ECO's func round took the setup back by sizing and
threshold swaps (161 cells, -129.4 to +5.7 ps); the partition's ECO has no
shift round, so shift output hold stays open. A min output delay of
-150 ps was tried as a budget in a second build and withdrawn: it raises
the hold requirement (shift hold started at -214.7 ps and ran out of
buffers), and sign-off's port budget holds ``-min`` at 0 or below. The next
attempt counts the core_clk outputs from their own tree in shift.

Partition sign-off
------------------

``signoff run signoff/pcs_lane.toml --record`` on the partition of
04d7335 (routed, ECO'd and final): 25 checks pass, slack and crossings
fail, ``SIGNOFF FAIL``. Slack failed only on func and loopback output setup
at SS, which the open items did not list yet; they list it now. Crossings
failed on the entry for the loopback data path, which is no crossing in
any mode now (held off in func, synchronous in loopback); the entry is
gone. ``signoff run signoff/pcs_lane.toml --only crossings,slack`` on
the same database then gave crossings PASS (11 of 11) and slack OPEN (61 of
63, the two listed items), so every check that failed the whole run now
passes or stands in the open items:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 126 s
   OPEN  slack        61 of 63 items passed, 184 s
           fail output_setup/func/SS: -0.1689 ns (at least 0), rxq_payload[20]$_DFF_P_/QN to rxq_payload[20]; 61 of 164 endpoints miss

=========== ===============================================================
Check       Result
=========== ===============================================================
placement   61.3% of the rows (3,432 um2 of cells in 5,603 um2)
routing     pass, 0 router violations, 112,470 um of wire
drc, lvs    pass
ir, power   pass, 0.102% drop, 6.15 mW at the workload
gatesim     pass, 18 of 18
coverage    pass, 97.7% of lines, 97.5% of branches
mutants     pass, 86.7% (bar 85%), control 75%
clocks,     pass
electrical,
sdc
slack       func and loopback output setup -168.9 ps at SS (61 of 164
            outputs); every other item met, shift included (hold
            +4.7 ps at FF)
=========== ===============================================================

The flow's timing stage on the same database against sign-off's:

========================= ================ ================
Item                      ``pcs_lane-      sign-off
                          timing``
========================= ================ ================
func setup, SS            -168.9 (61)      -168.9 (61)
func setup, TT / FF       +4.0 / +65.4     met
shift hold, SS / FF       +13.1 / +4.7     met, +4.65 worst
========================= ================ ================

Own scripts on the final database: insertion 134.3 ps core_clk, 255.0 ps
tx_clk, 321.7 ps rx_clk; skew 7.1, 26.1 and 71.3 ps, 70.6 ps tx_clk in
loopback; hold buffers 7.86% (3,699 BUFx2 and BUFx3); SLVT 6.6%; both
chains flush; the four-state run passes.

Top clock plan
--------------

The second pass left the partitions' registers late against the top's:
their core_clk pins sat level with the top's registers, and the tree
builder's macro tree reached the eight pins 57 ps (core_clk) and 62 ps
(tx_clk) apart. The clock step (``flow/pcs_tgc/clock.tcl``) now:

- takes the partitions' core_clk and tx_clk pins off the tree before it is
  built, and hangs each clock's eight pins on a binary tree of its own on
  a trunk 4 um east of the partitions (BUFx16f, the tree builder's
  double-width rule), whose levels stand at the middle of their halves, so
  that each pin sees the same three levels and the same wire;
- upsizes the cells from the three clock roots back to the ports and the
  tx_clk divider (136 ps from the divider's clock pin to the tx_clk root at
  SS before), and gives the clock ports and the scan_mode and scan_clk
  port buffers BUFx12f;
- delays the core_clk root until the top's core_clk registers meet the
  partitions' tx_clk registers on average, with the latest top register at
  575 ps at most, then moves the partitions' core_clk tree up the root
  delay to the tap where their registers meet the top's;
- delays the top's one tx_clk register (the transmit reset) at its leaf to
  the core_clk registers;
- delays the hclk root until its registers meet the core_clk registers on
  average. In shift both trees run from scan_clk, and the bridge's paths
  between them (``req_wdata`` into ``cmd_wdata``) missed hold by 334 ps at
  SS, because only core_clk carried a root delay.

The step's report, at SS on placement parasitics, with each partition's
registers counted at its pin plus its own insertion (137 ps core_clk,
254 ps tx_clk):

============================== ========== ============= ============ =====
Step                           Top        Partitions'   Partitions'  Top
                               core_clk   core_clk      tx_clk       hclk
============================== ========== ============= ============ =====
Trees built                    336.2      380.3         664.4        137.8
Core root delayed by 6 BUFx4   483.2      525.0         621.5        137.8
Partitions' core tree at tap   493.1      485.5         621.5        137.8
hclk root delayed by 14 BUFx4  493.1      485.5         622.4        501.9
============================== ========== ============= ============ =====

Means in ps. The tap is the net after five of the six delay cells. The
latest top core_clk register is at 577.2 ps (``txq_data[4]``). The core_clk registers of top and partitions now meet
within 8 ps on average, and hclk meets them. The partitions' tx_clk
registers stay 129 ps later: the tx_clk pins are reached at about 368 ps,
behind the divider, the scan mux and three trunk levels, and the
partition adds 254 ps. The root delay could not go further without the
latest top register passing 575 ps. One window of 100 ps for every
core_clk and tx_clk register therefore needs a shorter transmit insertion
inside the partition, whose tx_clk root carries two delay cells for
loopback; that is the next pass's change.

Flat across the hierarchy on the trees' netlists and placement parasitics
(``make report-dev-inputs report-clocks REPORT_STAGE=cts``, the partition's
tree of this build, func, SS), against the second pass's routed figures:

=============================== =============== ============ =====
Figure                          Second pass     This pass,   Limit
                                (routed)        at the tree
=============================== =============== ============ =====
core_clk insertion              624.9           577.2        595
core_clk skew                   169.3           116.4        100
tx_clk skew                     125.4           152.3        100
core_clk with tx_clk            199.1           170.3        100
Partition core_clk pins         452 to 509      348.3-348.9  --
Partition tx_clk pins           333 to 395      368.1-368.7  --
Bank clock pins                 447.0 to 485.2  461.8-502.2  --
rx_clk insertion                319             325.9        350
=============================== =============== ============ =====

The partition pins now sit within 0.6 ps of each other on each clock.
The remaining skew is the partitions' tx_clk registers (598 to 631 ps)
against the top's core_clk registers (463 to 577 ps) and the top's own
tx_clk register (478.7 ps, delayed to the core_clk mean).

Top floorplan, ports and grid
-----------------------------

- The strip is sized from the second pass's routed cells (6,709 um2) at
  60%: 35.98 um wide, die 172.098 x 394.47 um (67,888 um2, goal at most
  68,200 um2). The synthesized cells take 52.7% of the rows at the
  floorplan (the floorplan check's band 50 to 58%).
- M7 straps at 4.32 um instead of 8.64 um, for the banks' drop (VSS 1.21%
  against 1.2% at u_port0.u_deskew.u_bank2). Not judged yet: the top was
  not routed in this pass.
- Every switching port gets a buffer at placement. The PHY ports
  (``rx_data``, ``tx_data``, ``tx_clk_out``, ``rx_clk``) cannot keep one:
  each partition's PHY pins face the die's west edge 1.15 um away with no
  row between, so placement put their 808 buffers in the strip east of the
  partitions, 130 um from both ends. At placement that took tx_data to
  -164.6 ps against tx_clk_out (-11.5 ps before). The detail stage takes
  those 808 buffers out again (tx_clk_out +3.0 ps there), and the ports
  stay wired to the partition pins, whose own buffers serve them. A column
  of rows west of the partitions would put the die over its area goal
  unless the strip runs at 64%; sign-off's port-buffer item stays open for
  these ports.
- The top's four chains end on flops whose D the core reset register
  reaches (``txq_data[140]``, ``mark_row[3][7]``, ``errored_count[25]``,
  ``tx_rst_n``), so that scan_out is known after reset. The four-state run
  judges it once the top is routed again.

Top repair
----------

========================= ================================ ==================
Stage                     Second pass (d7e04f8)            This pass
========================= ================================ ==================
Setup after the tree      core_clk +97.2, tx_clk_out +20.9 core_clk +99.8,
(SS, flow constraints)                                     tx_clk_out +31.1
Slew after repair         131 pins, scan_mode 972 ps       none
Hold repair, func         6,268 BUFx2, -26.2 ps left       6,160 BUFx2,
                                                           -17.8 ps left
Hold in shift before      -328 ps, 211 endpoints           -51.1 ps, 118
repair                                                     endpoints
Hold repair, shift        556 BUFx2, -50.8 ps left         270 BUFx2, +15.0 ps
Hold buffers              7.87% (global route)             7.05% (after shift
                                                           repair)
========================= ================================ ==================

Hold buffers by the endpoint that each chain serves
(``make report-cells``, top after the shift repair): 2,208 into top-level
registers (the ``txq_data`` registers, at 463 to 577 ps, the widest spread
of the top's tree), 975 and 740 into the two deskew units, 517 and 489 into
the generators, 263 into bank inputs, 12 at partition pins (66 in the
second pass) and 9 at ports.

Global route stopped: ``repair_design`` put a long-wire buffer
(``wire11166``) where the legalizer found no site within its window
(DPL-0036). The top was not routed in this pass, so its sign-off figures
remain those of the second pass.

Open and noticed
----------------

- Partition func output setup at SS (-168.9 ps, 61 outputs): the hold
  repair in func and in shift strings BUFx2 on the core_clk output paths,
  whose window at SS (388 ps of budget) is narrower than the 110 ps that
  shift hold asks at FF. Two attempts did not close it: the ECO's sizing
  (which read +5.7 ps on placement estimates and -168.9 ps once routed)
  and a shift budget change (withdrawn, above). The next pass keeps the
  functional outputs out of the flow's shift hold repair or counts them
  from their own tree.
- The ECO's incremental route works for hold buffers and sizing. Buffer
  insertion for setup and buffer removal stop it (RSZ-0074, GRT-0703), so
  a setup miss that needs either is left to the placement-time stages.
- The flow's final report (``6_final_slack.rpt``) times ``flow.sdc``,
  which leaves scan_en free, so it lists the shift hold buffers' SI paths
  at the core period; the timing stage, which times the sign-off modes,
  is the one to compare.
- The top's global route stopped on one buffer that the legalizer could
  not place (DPL-0036). Neither the top's route, ECO and sign-off nor the
  flat timing, four-state and IR runs on the new grid were reached.
- The partitions' tx_clk registers are 129 ps later than the core_clk
  registers at the top's tree; the window needs the partition's transmit
  insertion shortened.
- Left alone: a core reset clears the lane's CLEAR toggles
  (``lane_config.sv``) while the receive side keeps its copy, so after an
  odd number of CLEAR writes since the last ``rx_rst_n``, ``rst_n`` alone
  clears that counter, which the specification says it leaves alone. A
  temporary bench variant showed it (0 instead of 65); the bench has no
  test of it yet, and the RTL is frozen.
- Left alone: the partition's timing views are written in func only, so
  ``u_lane*/rx_data`` is untimed at the top in shift (400 pins); flat
  timing covers it.
