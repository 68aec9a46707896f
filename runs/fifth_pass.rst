Fifth pass: the partition signed off, the top's PHY port column
================================================================

The machine that held the fourth pass's builds and commits was replaced
before they landed, so both levels were rebuilt from the landed commits
into an empty build folder. The partition went from synthesis to GDS at
ec1f6ca and reached SIGNOFF PASS. The top was rebuilt with a column of
rows for its PHY port buffers and a new clock step; its first build stopped
in global route, and its second reached global route with no overflow but
was not routed in this pass (below).

Partition: build of ec1f6ca
---------------------------

Every stage ran in ``build/flow/pcs_lane`` on 8 threads, with the mutant
and gate-level runs of another job beside it.

======================== ==================================================
Stage                    Result
======================== ==================================================
Synthesis                17,448 cells, 4,226 flops, 38 clock gates
Tree (SS, func)          core_clk 199.8 to 235.7 ps, tx_clk 211.7 to
                         277.8 ps, placement estimates
Repair, hold             setup +50.4 ps at tx_clk_out, hold +14.8 ps,
                         2,540 hold buffers, 365 more in shift
Global route             no overflow, 141,776 um
Detailed route           0 violations after 7 iterations, 52 minutes
ECO                      four rounds; three found nothing to repair, the
                         shift round swapped two cells (below)
======================== ==================================================

The ECO's rounds read the extracted database at the corners that each
lists. The func round read +20.2 ps of setup and no slew or capacitance
miss: the loopback select net, which the fourth pass left at 1.02 ns of
slew, was buffered by the repair stage, which now releases the nets held by
case analysis. The rounds in the flow's SDC and in loopback read -114.9 ps
of setup with SS and FF loaded together, where every single-corner session
reads at least +20.2 ps. We took it for the forwarded clock's latency,
which mixes the corners in such a session, and did not trace the path.
Those rounds repair hold only.

ECO route of an unchanged database
----------------------------------

The shift round's ``repair_timing -hold`` reported no violation
(RSZ-0033) while the worst hold slack read -3.07 ps, and added nothing. The
round still ran the incremental route, which found 66 violations on the
untouched database after its first iteration and had not cleared them
after 23 minutes. They are the same class that stopped the fourth pass's
ECO (65 spacing violations between the non-default-rule clock nets and the
rails): the router, reading the routed database in a new session, finds
them on clock wires that the main route left clean. A round that changes no
cell's footprint now writes its database without routing
(``flow/lib/eco.tcl``).

Two detailed routes of the untouched ``6_route.odb`` in a session of their
own, stopped after the second iteration, found the class:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD net:delaynet_10_rx_clk
       bbox = (56.7940, 23.4990) - (56.8310, 23.5260) on Layer M2
   violation type: Metal Spacing
       srcs: net:VDD net:clknet_0_rx_clk_regs
       bbox = (65.8660, 23.4540) - (65.9030, 23.4810) on Layer M2

All 66 lie between the rails and the 40 nets on the tree's non-default
rule (the root delay and trunk nets), on M1 and M2. With the rule taken off
those nets first, the same route found none. The ECO now takes the rule off
every net before its incremental route (700e0d6), so that a net routed
again takes the default rule. No round that adds cells has been routed
with it yet.

Forwarded clock output hold in shift
------------------------------------

The miss is the partition's ``tx_clk_out`` at FF, which the port budget
holds 10 ps behind the shift mean of the registers:

.. code-block:: text

   ^ clkbuf_leaf_51_tx_clk_regs/Y (BUFx8_ASAP7_75t_L)     122.1
   v _29130_/Y (INVx2_ASAP7_75t_SL)                      128.9
   v output263/Y (BUFx2_ASAP7_75t_L)                     143.3
   v tx_clk_out (out)                                    143.8   arrival
     g_slot[4].u_slot.block[3]$_DFF_P_/CLK + uncertainty  144.8   required
                                                           -1.1   slack

The path is the clock itself, so ``repair_timing`` has no data path to
buffer. The round's new ``forwarded`` repair takes the port's own
inverters and buffers, back to the first cell that drives anything else, to
a slower threshold voltage one at a time, which keeps footprints and
routes: ``output263`` BUFx2 LVT to RVT and ``_29130_`` INVx2 SLVT to LVT to
RVT. Func output setup on ``tx_data``, which counts against the forwarded
clock, gained from it.

======== ============== ============== =============
Corner   Shift hold     Shift hold     Func setup
         before ECO     after ECO      after ECO
======== ============== ============== =============
SS       +5.0 ps        +20.1 ps       +33.1 ps
TT       +0.3 ps        +8.9 ps        +58.2 ps
FF       -1.1 ps        +3.7 ps        +71.8 ps
======== ============== ============== =============

Figures from ``make pcs_lane-timing`` (each mode and corner in a session of
its own). Loopback equals func at every corner.

Partition sign-off
------------------

``signoff run signoff/pcs_lane.toml -j 6 --record`` on this build:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 768 s
   PASS  electrical   19 of 19 items passed, 766 s
   PASS  drc          3 of 3 items passed, 1965 s
   PASS  gatesim      18 of 18 items passed, 2233 s
   PASS  mutants      2 of 2 items passed, 2906 s
   SIGNOFF PASS pcs_lane: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

=============================== ===================== ===================
Figure                          Fourth pass (lost)    ec1f6ca
=============================== ===================== ===================
Verdict                         FAIL                  PASS
Setup, worst mode and corner    +20.0 ps              +33.1 ps
Hold, worst mode and corner     -5.6 ps (shift, FF)   +3.7 ps (shift, FF)
Slew misses                     102 pins              0
IR drop VDD / VSS               0.112%                0.112% / 0.087%
Power at the workload (TT)      6.04 mW               6.04 mW
Mutants, all / control          not run               26 of 30 / 15 of 20
Line and branch coverage        not run               97.8% / 97.5%
Gate-level runs                 18 of 18              18 of 18
Cell area                       3,376 um2             3,356 um2
=============================== ===================== ===================

The own scripts on the same database (``make report-clocks`` and
``report-cells``, partition rows):

=============================== ============= =====
Figure                          ec1f6ca       Limit
=============================== ============= =====
rx_clk insertion                314.6 ps      350
tx_clk / core_clk insertion     252.5 / 230.2 715 / 595
rx_clk / tx_clk / core_clk skew 65.9 / 24.8 / 7.4 ps  80
core_clk with tx_clk            29.7 ps       100
tx_clk skew in loopback         65.1 ps       80
Hold buffers                    6.33%         8%
SLVT share of cells             6.1%          35%
Utilization                     60.3%         58-66%
=============================== ============= =====

The top's tree reads the partition's insertion from this database
(``make pcs_lane-insertion``): mean late arrival at SS 220.4 ps on
core_clk and 211.7 ps on tx_clk, 216.4 to 223.8 ps and 202.4 to 227.3 ps
from the earliest register to the latest.

Top: a column for the PHY port buffers
--------------------------------------

Sign-off requires a buffer at every port that switches, and the top's 800
PHY ports met the partitions' pins with none: the partitions stood 1.15 um
from the die's west edge with no row between. The outline now has a column
of rows between the die edge and the partitions, 0.216 um from the edge,
with one row for each of the core's rows and a tap at both ends
(``flow/pcs_tgc/floorplan.tcl``). The detail stage puts each PHY port's
buffer there at its port's height, and ``rx_clk`` gets its clock port
buffer there too. An M7 strap over the column joins its straps to the
grid. The floorplan check now allows the column against the partitions'
west edges, and keeps a 2 um keep-out on their other sides and round the
banks. The die grows from 172.098 to 172.692 um wide, 68,122 um2 of the
68,200 um2 goal.

The first build of the column (1.296 um wide) placed and built its trees:
816 port buffers went into the column, and the tree stage read one window
for every core_clk and tx_clk register across the hierarchy of 515.4 to
583.4 ps at SS (68 ps, limit 100). Repair met setup (tx_clk_out +25.5 ps).
Global route then ran 50 rounds against overflow without clearing it. A
global route of the same database with three rounds reported the cause:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:cfg_wdata\[29\] net:cfg_wdata\[30\] net:cfg_wdata\[31\]
       bbox = (132.8100, 20.5200) - (133.3800, 21.0900)
   Total          2431246        626090     25.75%      5 /  4 / 56

Every overflowing cell lay at x = 132.24 to 133.38 um, the partitions'
east edge, where each has 250 pins. The column moved the partitions
0.384 um east, which put that edge 0.024 um into one of the global router's
0.57 um cells, so the cell that holds the pins lay almost wholly over the
partition. Before the column the edge sat 0.21 um into its cell. The
column is now 1.512 um wide, which sets the edge 0.216 um into its cell
again (``flow/pcs_tgc/setup.tcl``).

Top: second build and the clock window
--------------------------------------

The second build (199485a for the outline, 2f01c09 for the tree) went
through global route with no overflow on any layer:

================== ==========================================================
Stage              Result
================== ==========================================================
Repair             setup +43.1 ps core_clk, +55.3 ps tx_clk, +25.0 ps at the
                   forwarded clocks, placement parasitics
Hold               6,883 hold buffers, -2.95 ps left with SS and FF loaded
Hold in shift      208 buffers, +15.0 ps
Global route       0 overflow; M3 39.9%, M5 33.0%, M2 28.3%, M7 23.8%;
                   447,764 um; hold +7.17 ps after its repair (341 buffers)
================== ==========================================================

Its tree, though, was built by a clock step with two faults. The tap for
the partitions' core_clk tree was chosen with the top's transmit reset
register still undelayed (197 ps), so only the window's late end decided
it. The early top leaves were to get delay cells, but the loads of 756 of
them were named with their registers' brackets, which ``get_pins`` reads as
a pattern (RSZ-3015, no loads), so those leaves got none and each pass
picked them again. The window at the tree read 464.6 to 591.2 ps by the
step's estimate, and the build carries about 1,200 delay cells that moved
nothing. The step now takes the loads as the pins of each net (7833c2d)
and delays the transmit reset register after the leaves, to the window
(below). The second build was not rerun with it.

Trees of the same detailed placement built by the corrected step, in a
scratch folder, measured by the flat script at the tree (placement
estimates for the top, the routed partition's netlist and SPEF):

=================================== ============= ============= =====
Figure (flat, SS)                   7833c2d       d88751a       Limit
=================================== ============= ============= =====
core_clk insertion, func            568.8 ps      568.8 ps      595
core_clk skew, func                 57.6 ps       57.2 ps       100
tx_clk skew, func                   102.1 ps      76.0 ps       100
core_clk with tx_clk, func          102.1 ps      90.2 ps       100
rx_clk insertion, func              319.5 ps      319.5 ps      350
tx_clk insertion, func              601.9 ps      601.9 ps      715
tx_clk insertion, loopback          --            638.7 ps      715
tx_clk skew, loopback               --            112.9 ps      100
core_clk with tx_clk, loopback      --            127.1 ps      100
Loopback tx_clk skew inside each    --            68.0 ps       80
partition
=================================== ============= ============= =====

At 7833c2d the window ran from the top's transmit reset register at
499.8 ps, held by its own delay loop at the top's core_clk mean less 15 ps,
to the partitions' latest tx_clk register at 601.9 ps. The step now delays
that register after the leaves, to the window (d88751a, 774 leaf delay
cells). Func passes every item for the first time, at the tree. In
loopback the partitions' receive registers join tx_clk and reach
638.7 ps, 37 ps after their transmit registers, so the window from the
top's earliest core_clk register (``preg_rdata[19]``, 511.6 ps) is
127.1 ps. Meeting it there needs the top's registers about 30 ps later or
the partition's loopback tree nearer its transmit tree; neither was tried.

Flat constraints
----------------

The fourth pass's flat timing left two misses that come from the flat
script's constraints, not from the layout:

- shift setup -422.6 ps from ``rx_rst_n6``, which the top bounded at one
  core period at the partition pin, where the partition allows one scan
  period. The top's shift SDC and the flat script now bound ``rx_rst_n``
  by one scan period, since the tester changes it only between shift
  sequences;
- loopback hold -138.1 ps from ``u_lane2/datapath_hold`` into its receive
  reset synchronizer. The flat script now sets the partition's own loopback
  exceptions on every partition's synchronizers (no hold or removal
  check, as the partition's loopback SDC gives with its reason).

Neither has been run on a routed top yet.

Bench power-on
--------------

The top's gate-level runs failed because the bench held ``rx_rst_n`` low
from time 0, so the partitions' receive reset synchronizers, which clear
on its falling edge, kept a random start's state. The bench now drives
``rx_rst_n`` high at first and asserts it 32 core cycles into the core
reset. An assertion at 0.1 ns still failed 2 of 10 gate-level items from
random starts: each partition's loopback sequencer gates the clears of the
clock mux and of the receive datapath reset, which can already be low at
time 0, so the edge must come after the core reset has set the sequencer.

The fourth pass's trial of such a sequence lost a mutant. On the unchanged
bench the partition's mutants are 26 of 30, with survivors 4, 5, 25 and 28,
so the receive clock inverted at the scan mux (25) was never caught, and
the trial lost mutant 7 instead (``lane_fifo_pointer.sv``, which lets the
write side see the reader one entry ahead at even positions). Its catch had
depended on where the receive FIFO check's stops fell in the 33-cycle block
pattern, which followed the wall-clock time of the power-on. Two checks now
test those faults on purpose:

- the receive FIFO depth check stops the reader at a fixed phase, counted
  in rx_clk edges, freezes the write side while the reader empties the
  FIFO, and spaces the stops so that each port's read pointer stops at an
  odd and at an even entry. Mutant 7 fails it at each of the 33 phases, and
  the unchanged design passes at each;
- the PHY model drives each receive word as the capture flops see it,
  valid from 580 ps after its rising edge to 100 ps before the next, with
  the changing bits random between, so a receive domain clocked on the
  wrong edge takes bad data. Mutant 25 fails every run.

The PHY model's window rests on the plan's figures for the receive tree
(180 to 220 ps) and the data route (40 to 60 ps), not on the routed
partition, and it adds one word of receive latency. The PRBS run's word
with one wrong bit in every 65 now flips one of the nine newest bits,
which every seed takes, since the added latency let a seed taken from the
wrong word lock.

========================================== ============ ============
Check (function)                           Before       00c7f82
========================================== ============ ============
Top bench on the RTL                       22 of 22     22 of 22
Top gate-level runs, synthesized netlist   failed       36 of 36
Partition mutants, all / control           26 / 15      27 / 15
Top mutants, all / control                 27 / 15      27 / 15
========================================== ============ ============

The final-netlist runs need a routed top and were not run. Each bench run
takes about 13% longer (43 s against 38 s on a loaded machine). The
partition's sign-off above ran on the bench before this change.

CI
--

``.ci/run`` on a clean clone of 8ba4a3b with an empty HOME, with the
top's flow held stopped for the run, took 1,110 s and passed every step:

.. code-block:: text

   PASS ci-early-lane (251 s)
   PASS ci-early-tgc (312 s)
   PASS check-floorplan (37 s)
   PASS check-floorplan-selftest (141 s)
   PASS ci-function (1110 s)

The function runs gave 27 of 30 mutants and 15 of 20 control mutants at
both levels, and 22 of 22 and 14 of 14 bench runs at the top and the
partition.

Not run in this pass
--------------------

- The top's sign-off, flat timing and the top's own scripts: the second
  top build had not reached detailed route.
- The top's gate-level runs on a final netlist, and the partition's
  sign-off function checks with the bench of 00c7f82 outside CI.
