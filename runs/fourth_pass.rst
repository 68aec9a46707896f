Fourth pass: partition clock, ECO route and the top's global route
===================================================================

The fourth pass rebuilt the partition with its core_clk tree delayed to the
shift mean, and took the third pass's top (build of 04d7335) on from hold
repair through global and detailed routing. The partition was built at
a2a23b5 in a clean worktree; its stages up to the route ran at 4565091 and
d807cb2, whose later commits changed no file that those stages read, and
the stage stamps matched.

The commits named in this record (a2a23b5, 4565091, d807cb2, 5d52bc5 and
the others of that pass) were lost with the machine that held them before
they reached main, and their builds with them. Their changes landed again
as 9dd48e0 (partition tree and global route), a2a7b8a (top tree and ports),
6458c64 (ECO) and 0408b2d (CI); the figures below are those of the lost
builds, and the fifth pass rebuilds both levels from the landed commits.

Partition core_clk against the shift mean
-----------------------------------------

In shift every tree runs from scan_clk, and the port budgets count from the
mean arrival of all the partition's registers. The receive registers are
four in five of them, so the mean sits with the receive tree, and the
core_clk registers were well ahead of it. Measured on the routed partition
of 04d7335 (midway between early and late arrival, 5% derates):

=================== ========= ========= ========= ==========
Registers           Count     SS ps     FF ps     Role
=================== ========= ========= ========= ==========
core_clk            293       121.1     70.1      launch the east outputs
tx_clk              615       221.1     130.4
rx_clk (shift)      3,315     258.8     148.6
All, shift mean     4,223     243.8     140.5     port budgets
=================== ========= ========= ========= ==========

Shift output hold asked the core_clk outputs for 70 ps at FF, which the
shift hold stage paid with up to six BUFx2 on each output (1,132 cells),
and those cost about twice as much at SS, where func gives the outputs
388 ps. That was the -168.9 ps of func output setup in the third pass.

The clock step now puts four BUFx4 on the core_clk root, as it already put
two on the tx_clk root for loopback (``flow/pcs_lane/clock.tcl``). Func and
loopback budgets of the core_clk ports count from the core_clk tree's own
mean, so they do not move; the core_clk registers now meet the tx_clk
registers, with which they are timed.

======================================= ============ ============
Figure                                  04d7335      a2a23b5
======================================= ============ ============
core_clk tree at the tree stage (SS)    110 to 135   200 to 236
Shift hold before the shift hold stage  -114.1 ps    -23.8 ps
Shift hold buffers                      1,132        367
Func output setup, global route (SS)    --           +181.1 ps
Func setup, routed (SS)                 -168.9 ps    +20.0 ps
Hold buffers after routing              7.86%        6.33%
======================================= ============ ============

The global-route figure is on placement parasitics. The routed figures are
the sign-off run after the ECO for 04d7335 and the timing stage on the
routed database without ECO for a2a23b5 (below).

ECO route
---------

The ECO's first round on the new partition (func at SS) buffered the
loopback select net, which case analysis hides from every earlier repair
(1,020 ps of slew). Its incremental detailed route then stopped in the
second optimization iteration with DRT-1231 on
``cfg_rdata[0]$_SDFF_PN0_/SE``, a pin of an untouched register beside the
new buffers. The round now reads the pin from its log, takes the wires off
every net of that cell and routes again (``flow/lib/eco.tcl``); the
database keeps the cell's name with its brackets escaped, as the message
prints it. Each such retry costs another full detailed-route pass over
the partition, about 20 minutes on 8 threads.

The partition's ECO also has a shift hold round now. At global route, shift
hold was -4.6 ps at FF on placement parasitics (``txq_data`` into the
transmit block registers), which the third pass's rounds did not look at.

Top: global route and detailed route
------------------------------------

The third pass's top stopped in global route on DPL-0036: after
``repair_design``, the legalizer found no site for ``wire11166``, a
BUFx16f at the die's north edge above ``u_lane7``, 88 um from the strip.
The cause was the routing of two kinds of port nets:

- ``rx_rst_n0`` to ``rx_rst_n7`` come in on the west edge and go only to
  the partitions' west pins, but their port buffers had been placed in the
  strip, so each net ran 130 um east over its partition on M7 and back;
- the shift hold stage had put a BUFx2 on each ``tx_clk_out`` port net, also
  in the strip. With both corners loaded in one session, the forwarded
  clock's latency mixes them; in a session at FF alone, the same output
  met shift hold by 17.6 ps before that repair.

``repair_design`` buffered those long nets where their routes ran, over
the partitions. Two changes follow:

- the legalizer after ``repair_design`` searches 140 um, a partition's
  width (``flow/lib/global_route.tcl``); this alone let the third pass's
  top through global route;
- ``rx_rst_n`` joins the PHY ports whose port buffers the detail stage
  removes (816 ports now, 808 before), and those port nets are marked
  do-not-touch, so that no later repair puts a cell on them
  (``flow/pcs_tgc/place_repair.tcl``). This comes into effect with the
  top's next build.

The third pass's top (04d7335 partition, top stages from global route on
at d807cb2 and a2a23b5, whose changes to the files that those stages read
are the two above) then routed:

================================ ===========================================
Stage                            Result
================================ ===========================================
Global route                     no overflow; M3 40.9%, M5 33.1%, M2 29.0%,
                                 M7 22.5%; 783 s on 6 threads
Detailed route                   15,845, 2,223, 1,799, 127, 23 and 0
                                 violations; 363,794 um; 8,818 s on 6
                                 threads
ECO                              not run on this build (the ECO route and
                                 its rounds were being repaired on the
                                 partition); the final stage read the
                                 routed database
================================ ===========================================

The top's timing on the routed database, without ECO (``make
pcs_tgc-timing``, every mode at each corner in a session of its own):

========== ======= ============== ===========================================
Mode       Corner  Setup ps       Hold ps
========== ======= ============== ===========================================
func       SS      +25.7          -27.1 (1 endpoint)
func       TT      +194.4         -16.6 (1)
func       FF      +187.7         -12.5 (2)
loopback   SS/TT/FF as func       as func
shift      SS      +616.7         -29.7 (1)
shift      TT      +665.3         -18.4 (1)
shift      FF      +693.0         -14.1 (2)
========== ======= ============== ===========================================

Every hold miss is the scan path from ``scan_in[16]`` into
``u_port0.u_deskew.g_header[0].u_header.header_ok[46]`` (SI), and at FF also
``mark_row[3][7]`` (SI, -0.6 ps): a few buffers that the ECO's hold rounds
give. Setup is met in every mode at every corner, where the second pass's
routed top missed by 68.0 ps. Sign-off (``--only`` the layout, timing and
electrical checks, no DRC, equivalence, bench, coverage or mutants) read
the same hold figures. It passed placement, size, grid, structure,
crossings, LVS, macros, power, parasitics, corners, routing, sdc,
constrained and exceptions, and IR drop (0.53%, which sign-off now asks to
take out of ``signoff/pending``); the gate-level runs failed (below).
Electrical failed on 20 pins over the 320 ps slew limit at SS (worst 371 ps, on a placement buffer
and the scan_chain19 enable tree; 131 pins and 972 ps in the second pass)
and on the 800 PHY ports without a buffer. Clocks failed on 18 clock pins
over the 60 ps slew limit at TT (258 ps at ``txq_data[4]``, the registers
of the far clock gate below). Power at the workload read 95.3 mW, 69.7 mW
of it in the banks. Without DRC and equivalence, the run took 78 minutes
on 4 jobs beside the other runs.

Own scripts on the same top (flat with the 04d7335 partition, func, SS):

=============================== ============= ============= =====
Figure                          Second pass   This build    Limit
=============================== ============= ============= =====
core_clk insertion              624.9         576.7         595
core_clk skew                   169.3         126.8         100
tx_clk skew                     125.4         118.0         100
core_clk with tx_clk            199.1         146.5         100
tx_clk insertion                655           596.4         715
rx_clk insertion                319           322.0         350
Loopback tx_clk skew inside     80.4 to 81.6  72.5 to 72.9  80
each partition
Hold buffers                    7.87%         7.25%         8%
SLVT share                      4.9%          5.0%          35%
Strip utilization after route   69.7%         59.8%         58-66%
=============================== ============= ============= =====

The core_clk skew runs from ``u_port1.u_generator.bip_ring[0][38]`` at
449.9 ps to ``txq_data[4]`` at 576.7 ps. The latest register sits behind a
clock gate that the split left where placement had put it: the gate kept
twelve ``txq_data`` registers and drove them through 73 ps of wire, 114 ps
after the registers of its split copies. The clock step now moves every
gate to the centre of its registers (``flow/pcs_tgc/clock.tcl``).

Partition sign-off without the ECO
----------------------------------

With the ECO's route stopped, the partition of a2a23b5 was finished from
its routed database (``6_eco.odb`` a copy of ``6_route.odb``): final
stage, views, timing and GDS. ``make pcs_lane-timing`` on it:

========== ======= ============== ===========================================
Mode       Corner  Setup ps       Hold ps
========== ======= ============== ===========================================
func       SS      +20.0          +22.0
func       TT      +50.2          +14.4
func       FF      +67.1          +11.5
loopback   SS/TT/FF as func       as func
shift      SS      +2,323.1       -3.2 (1 endpoint)
shift      TT      +2,347.9       -5.5 (1)
shift      FF      +2,360.8       -5.6 (1)
========== ======= ============== ===========================================

``signoff run`` at the same commit, ``--only`` every check but bench,
coverage and mutants (which CI runs on the unchanged RTL and bench),
without ``--record``: lock, design, placement, size, structure, LVS,
crossings, grid, equivalence, parasitics, corners, routing, clocks,
constrained, exceptions, sdc, power (6.04 mW), IR drop (0.112%), DRC,
RTL, gate-level simulation (18 of 18) and goals pass. Two fail:

- electrical: 102 pins over the slew limit, 1.02 ns at SS, and
  ``loopback_select`` QN at 82 to 96 fF in shift. Every flow SDC holds the
  loopback select by case analysis, so only the ECO's release reached it.
  The repair stage now releases the nets that setup.tcl names
  (``case_released``) as the ECO did, and on this build's tree it put 13
  buffers on 4 nets, with no slew or capacitance miss left.
- slack: shift output hold at ``tx_clk_out``, -3.2, -5.5 and -5.6 ps at SS,
  TT and FF. The core_clk root delay moved the shift mean about 8 ps
  later; the ECO's new shift round is the repair. Sign-off also asked for
  the two output setup rows in ``signoff/pending`` to go, since nothing
  fails under them.

The partition's tree (``make report-clocks REPORT_STAGE=cts``, SS): core_clk
insertion 235.7 ps, tx_clk 277.8 ps, rx_clk 324.8 ps (limit 350); skew
5.3 ps core_clk, 32.0 ps tx_clk, 62.0 ps rx_clk, 62.2 ps tx_clk in loopback
(limit 80); core_clk with tx_clk 47.4 ps in func and 64.1 ps in loopback,
against 127.8 and 167.1 ps at 04d7335. ``make pcs_lane-insertion`` reads
the routed tree's mean late arrival as 220.8 ps (core_clk) and 211.5 ps
(tx_clk), against 105.9 and 212.6 ps at 04d7335.

Top clock plan for the new partition
------------------------------------

The top's clock step now takes the partition's insertion from
``make pcs_lane-insertion`` instead of a figure written into the script,
and moves every clock gate to the centre of its registers. Built on the
partition of a2a23b5 (top at a2a23b5 and 5d52bc5, to the tree only), the
step read:

.. code-block:: text

   clock gates: 162 moved to their registers
   core_clk root delayed by 8 BUFx4_ASAP7_75t_L cells
   partitions' core_clk tree hangs at core_clk_4_delayed04669
   partitions' core_clk tree placed: top core_clk registers 546.2 ps
     (latest 570.7), partitions' core_clk 559.2, tx_clk 579.7

The top's own core_clk registers now end 24.5 ps after their mean, against
84 ps at 04d7335. Flat at the tree (``make report-dev-inputs report-clocks
REPORT_STAGE=cts``, func, SS):

=============================== ============= ============= =====
Figure                          Third pass,   This build,   Limit
                                at the tree   at the tree
=============================== ============= ============= =====
core_clk insertion              577.2         593.4         595
core_clk skew                   116.4         79.2          100
tx_clk skew                     152.3         99.2          100
core_clk with tx_clk            170.3         117.6         100
=============================== ============= ============= =====

The one figure over its limit runs from ``txq_data[190]`` (514.2 ps) to the
partitions' latest tx_clk register (631.8 ps). Insertion and tx_clk skew
sit within 2 ps of their limits, so routing can push them over. The
partitions' tx_clk pins, behind the divider and the scan mux, set the
window's end: taking about 20 ps out of that path, or out of the
partition's transmit tree, would close it. This top was not taken further
in this pass.

CI time
-------

CI took 1,595 s on the last landing, and the top's function run was its
longest path (mutants alone 1,155 s). Measured one core at a time:

- The top's bench build is 36 s of Verilator and 307 s of C++ compile,
  about 80% of it from the testbench; sign-off sets the build options.
- Mutant runs are slower since the bench drives ``scan_mode`` for the
  scan-mode reset test, which catches the reset synchronizer's scan
  bypass mutant: with no mutant switched on, the markers run took 37 to
  54 s in a mutant build against 10 s before.
- Before the top's mutants start, sign-off builds its proof model in one
  single-core step of about 11 minutes.
- The flow steps ran one after another for about 1,540 s.

Changes:

- A bench run ends at its first ``BENCH FAIL`` (``+keep_going`` lists every
  failure). A passing run is unchanged. On the partition the mutants
  check gave the same 26 of 30 and 15 of 20 with the same survivors, and
  the runs that catch mutants simulated 63% less time.
- The flow steps go to one ``make -j 3`` (``scripts/ci_steps.sh -j``), which
  builds each shared stage once, and the floorplan self-test runs two
  cases at a time. The early sign-off runs take two jobs each.
- The top's function run takes 9 jobs and the partition's 7; the flow
  steps and the partition's run are niced, so that the top's proof model
  keeps its core.

Hand-off trial
--------------

``make handoff`` with ``HANDOFF_COMMIT`` built the whole set from the build
of this record's top (22 files, 11 minutes on 2 threads; the manifest's
commit column is the label given, since nothing checks it against the
build). Read as an integrator would, in ``sta`` at SS, one mode a session:

- the six SDC files read with no warning and no unmatched object, in ps
  and fF; the SPEF matched every net, and the drivers left unannotated are
  the tree's dummy loads (447 at the top, 222 in the partition), the top's
  ``htrans[0]`` and 25 unread ``cfg_wdata`` bits of the partition;
- every manifest checksum matched, the partition's 346 LEF signal pins match
  its pin map, and the partition inside the top's GDS is the partition's
  own GDS;
- ``check_setup`` lists the ports left without delays on purpose (the
  resets, ``scan_clk`` in func, ``tx_clk_out``) and, in shift, 409
  unconstrained endpoints (2,418 without the SEQ libraries' edit that the
  notes ask for);
- the slack equals the flow's timing stage: top func setup +25.7 ps and
  hold -27.0 ps at SS (flow -27.1), shift hold -29.7 ps.

No generator needed a change. Two findings are open. The kit's
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to a later
library, and every session with the three corners loaded prints 28
STA-1111 warnings for XOR2x2 and XNOR2x2 arcs that it lacks; those cells
are used (480 and 434 in the partition). Whether OpenSTA then times them
at another corner's arc in a multi-corner session was not tested. And the
notes' section on timing with the hand-off views still gives the second
pass's figures (445 unannotated drivers, shift hold -334.1 ps).

Open and noticed
----------------

- The ECO's incremental route. Each round's ``detailed_route`` is a full
  pass over the partition (9 minutes for the first iteration on 8
  threads, about 20 for a round), and the first round stopped twice:
  DRT-1231, which the retry now handles, then 65 metal-spacing violations
  between non-default-rule clock nets (``clknet_0_rx_clk_regs``,
  ``tx_clk_regs``, ``delaynet_*``) and the rails that did not clear in 64
  iterations. No cell on three of those nets had moved. Cells the
  repair leaves alone are now locked while the new ones are legalized
  (92a6ebc); that change has not run yet. The repair stage's release of
  the loopback select (cb74a68) takes the one repair that the first round
  had to make out of the ECO.
- The partition of a2a23b5 has no whole sign-off run. Its figures above are
  from the run without ECO; bench, coverage and mutants ran in CI only.
- The top was judged with the 04d7335 partition and without ECO. DRC, bench,
  coverage and mutants were not run on it, nor scan shift.
- The top's gate-level runs now fail on sync-header counts (partition 2
  slot 3 reads 115 where 0 is expected) from most starts. At the top,
  sign-off simulates the partitions as RTL, and the bench holds
  ``rx_rst_n`` low from time 0 without a falling edge. From a random or
  all-ones start the receive datapath reset synchronizer (cleared on the
  falling edge of its clear in RTL, and its receive clock off while
  ``rx_rst_n`` is low) then never clears, and the slots keep the block lock
  they started with until 65 bad headers drop it. The RTL bench with the
  same starts fails the same way (all-ones: 40 slots read 65); the port
  checkers count no errored block. A power-on sequence that drops
  ``rx_rst_n`` 16 core cycles into the core reset was tried (4095eef):
  sign-off's bench (22 of 22) and the gate-level runs of the same top
  (synth and final netlists, 18 of 18) passed with it, but the
  partition's mutants fell to 25 of 30 (bar 26). The change was withdrawn
  (0d4df9e). This record first named the receive clock inverted at the
  scan mux output as the mutant that escaped; the fifth pass found that
  mutant surviving on the unchanged bench too, and the one lost was the
  FIFO read-pointer mutant, whose catch had depended on where the
  reader's stops fell (``runs/fifth_pass.rst``).
- Flat constraints: the flat loopback run reports -138.1 ps of removal into
  ``u_lane2/u_rx_datapath_reset_sync`` and the flat shift run -422.6 ps of
  setup from ``rx_rst_n6``, paths that the partition's own runs pass. The
  top's shift constraints bound ``rx_rst_n`` to the partition pins at one
  core period, and the partition allows one scan period.
- One extraction of the partition took 26 minutes while three other runs
  wrote to the same disk; alone it takes 40 s. Not explained.
- Left alone: a core reset clears the lane's CLEAR toggles
  (``lane_config.sv``), as the third pass noted; the RTL is frozen and no
  test covers it yet.
- Left alone: the partition's timing views are written in func only, so
  ``u_lane*/rx_data`` is untimed at the top in shift; flat timing covers it.
