Release 1.0 run
===============

The release run is ``make signoff`` from a fresh clone with an empty
``build/``: both levels from committed files to GDS with their ECO stages,
``signoff run`` at each level, the project's own scripts, the hand-off set
and its trial (``mk/signoff.mk``), then ``signoff run --release`` at both
levels.

First attempt: a5e6fc5
----------------------

A fresh clone of a5e6fc5 with an empty ``build/`` ran ``make signoff
SIGNOFF_FLAGS=--record`` (2026-12-22, 15 cores). The partition reached GDS
and SIGNOFF PASS; the top stopped at its detailed route on one short that
the router's report kept after its reroute. The top's sign-off, the own
scripts and the hand-off did not run.

Stage wall times (s), from the run's log:

======================== ========== ======================== ==========
Partition stage          Time       Top stage                Time
======================== ========== ======================== ==========
Synthesis                64         Synthesis                65
Floorplan, abstract      19, 6      Floorplan                36
Placement                39         Placement                75
Detailed placement       28         Detailed placement       95
Tree, loopback check     21, 9      Tree                     465
Repair                   30         Repair                   169
Hold, hold in shift      40, 25     Hold, hold in shift      196, 46
Global route             44         Global route             110
Detailed route           1,002      Detailed route           stopped
ECO (four rounds)        778
Final, GDS               33, 8
Views SS, TT, FF         20, 21, 21
Pictures                 8, 4
Insertion, loopback      22, 20
Timing, every mode       62
Sign-off (``-j 4``)      2,055
======================== ========== ======================== ==========

The partition's sign-off ran beside the top's tree, hold and route.

Partition
~~~~~~~~~

Every stage gave the same result as the partition's rebuild at 0370bc4
(``runs/ninth_pass.rst``), whose inputs are the same: 17,448 cells after
synthesis, no violation after the detailed route, the ECO rounds adding
nothing in func, 13 cells on the flow constraints and 105 in loopback, and
the same final timing:

========= ========== ========= =========
Mode      Corner     Setup ps  Hold ps
========= ========== ========= =========
func      SS         +32.4     +21.5
func      TT         +58.1     +13.9
func      FF         +71.9     +11.1
loopback  SS, TT, FF as func   as func
shift     SS         +2,323.0  +19.8
shift     TT         +2,346.9  +8.3
shift     FF         +2,359.4  +3.3
========= ========== ========= =========

(``build/flow/pcs_lane/6_timing.rpt``). The GDS streams to the same bytes
as at 0370bc4 (SHA-256 ``f8647910ee6a7558...``), now that the stream's
dates are fixed, and the layout picture is the same file as
``runs/images/pcs_lane_routed.png``.

Sign-off of the partition, two runs on this build:

- ``make signoff`` ran ``signoff run signoff/pcs_lane.toml -j 4 --record``
  in the clone: SIGNOFF PASS, 26 checks passed. The lock check was not
  applicable there, since the clone's folder has no copy of the locked
  limits beside it; the record check wrote the figures to
  ``runs/signoff.csv`` (committed with this record).
- ``signoff run signoff/pcs_lane.toml --release -j 4`` from the project
  checkout at a5e6fc5, reading the same build (``-D flow=``): SIGNOFF PASS,
  28 checks passed, lock passed and the record check passed 18 of 18
  figures, in 31 minutes.

======================= ==========================================
Figure (release run)    Value
======================= ==========================================
Setup, hold (worst)     +32.4 ps (func, SS), +3.3 ps (shift, FF)
Cell area               3,364.1 um2, 21,725 placed cells
Utilization             60.4% of the core
Power at the workload   6.07 mW (TT)
IR drop                 0.114% (limit 0.8%)
Coverage                97.75% of lines, 97.47% of branches
Mutants caught          90% (all), 75% (control)
Gate-level runs         18 of 18
DRC                     0 violations in the 36 windows that it drew
======================= ==========================================

Top: the route's last short
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's stages to global route gave the figures of the ninth pass on
the same inputs: 38,112 cells, the tree's window from 546.5 to 630.4 ps
after four leaf delay passes, 7,153 hold cells in func and 270 in shift,
global route without overflow (hold +14.96 ps). The detailed route left
one short on M6 (the router's report: ``inst:u_lane2 net:net3998`` at
(133.429, 134.592) - (133.596, 134.624) um, on the partition pin
``rxq_payload[22]``), as at 0370bc4. The route stage of a5e6fc5 destroyed
the wire of ``net3998`` and routed it again twice; each time the router's
report kept one short at the same edge (the second at y = 132.800 um).

Read on the stored database of the second attempt:

- ``net3998`` is ``cfg_am_spacing[8]`` for ``u_lane0`` to ``u_lane2``,
  from a buffer at (136.0, 153.9) um. Between y = 126 and 154 um its
  guide and its stored wire are an M5 trunk at x = 135.7 to 136.2 um, about
  2 um east of the reported box; it has no guide and no shape at the box.
- No stored wire has a shape on M6 at the reported box, and no partition
  pin lies there (the nearest, ``rxq_payload[12]``, is at y = 132.864 um).
- ``drt::check_drc`` over the box grown by 5 um finds no short. Over the
  same box it does report a spacing violation on M4 at (133.859, 119.712)
  um that the router's report does not hold, so the two checks differ in
  both directions.

A second form of the reroute (a44c1cc) also destroyed the nets of the pins
within 1 um of each violation (13 nets); after it the router's report again
held one short, and the run was stopped. The reroute also had read the
escaped names of the report (``rxq_payload\[150\]``) as Tcl lists, so that
it looked the nets up without their backslashes, found none and destroyed
nothing for them; it now splits on spaces and fails on a name that the
database does not hold.

The route stage now (19791f8) reroutes once with the nets near each
violation, and counts a violation that the router's report keeps only
where ``drt::check_drc`` finds a violation of the same type on the same
layer overlapping it in the stored database, over its box grown by 5 um
(``confirmed_violations`` in ``flow/lib/reroute.tcl``). Tried on the
stored database of the second attempt: the short is not confirmed, and a
report that also holds the M4 spacing violation above is confirmed there
and would fail the stage. With a margin of 0.5 um check_drc did not find
that spacing violation, so the margin is 5 um. Sign-off's DRC judges the
streamed layout in any case, but it draws a sample of windows, so it may
not cover that edge.

Flat hold in shift: a partition-side offset tried
-------------------------------------------------

In shift the top brings scan_clk to the partitions' tx_clk pins straight
from the tx_clk mux, and to their core_clk pins through the core tree,
which in func stands behind the divider's register: flat, tx_clk leads
core_clk at the partition pins, and paths from tx_clk to core_clk inside
the partitions miss hold (-115.9, -92.1 and -79.1 ps at SS, TT and FF on
the build of 8e98e7b, ``runs/eighth_pass.rst``). The two earlier attempts
were the crossing margin in the partition's ECO (which does not reach
shift, where both pins carry one clock) and five buffers at the tx_clk
mux's scan input, whose top-level hold repair in shift would take the
top's hold buffers over 8%.

The third attempt, on a copy of this build's partition after its ECO
stage: two more ECO rounds in shift, one corner each, with the partition's
tx_clk port timed 150 ps (SS) and 95 ps (FF) before its clock's source
(``set_clock_latency -source`` on the port), repairing paths between
registers only. The figures are estimates of the flat offset and the
top's derates, not measured on a flat build. The change is kept as
``runs/trials/shift_offset.patch``.

======== ===================== ============ ========= ============================
Round    Worst hold with the   Endpoints    Buffers   Result
         offset                repaired     added
======== ===================== ============ ========= ============================
SS       -16.66 ps             83           152       routed
FF       -26.96 ps             121          506       incremental route left 53
                                                      violations
======== ===================== ============ ========= ============================

658 hold buffers a partition (5,264 at the top's eight copies) and a route
that no longer closes: the trial was not taken into the flow. The FF
offset was an estimate, so a smaller one measured on a flat build may cost
less; the attempt is recorded as the third, and the miss stays open in
``signoff/pending``.

Second attempt: the same build, finished
----------------------------------------

The build of the first attempt was carried on in its clone rather than
started again, since a fresh build of the same inputs repeats it stage by
stage (the partition's stages of a5e6fc5 gave the databases and GDS of
0370bc4). Each stage is up to date against the commit named below by the
hash of its inputs; where a commit changed an input without changing what
a stage does, the stage's hash was written again over its output (marked
"taken over"), with the reason.

======================== ============ ============================================================
Stage                    Commit       How it stands
======================== ============ ============================================================
Partition, synthesis to  a5e6fc5      built from an empty ``build/`` (first attempt)
detailed route
Partition route          19791f8,     taken over: the changed procedures run only on a route that
                         4f87d94      leaves violations, and this one left none; 4f87d94 changed a
                                      comment
Partition ECO            220aaa1,     taken over: its rounds have no clock-slew repair and each
                         c959ce6      route ended with no violation, so none of the changed code ran
Partition final, views   76d36f1      run again: the database, netlist, DEF and the three Liberty
                                      views are the same bytes as before (MD5 compared)
Top, synthesis to global a5e6fc5      built from an empty ``build/`` (first attempt)
route
Top route                19791f8      run (3,898 s); 4f87d94's comment change taken over
Top ECO                  c959ce6      run (5,977 s), below
Top last ECO round       c959ce6      run (829 s)
Top final, GDS, timing   76d36f1      run (about 2, 0.3 and 2 minutes)
======================== ============ ============================================================

The top's ECO stage: a clock pin 157 um from its leaf
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's first round (func at TT, clock-pin slew) found one register over
its 58 ps target: ``u_bridge_core.u_alive_sync.stage1`` at 84.0 ps. The
tree had left it on ``clknet_leaf_365_core_clk_root_regs``, whose buffer
stands at (160.5, 41.9) um, 157 um south of the register at
(162.5, 198.7) um; the leaf delay passes of the tree step had moved the
leaf's other registers behind a delay cell and kept this one, the leaf's
latest. The round's repair, a clock buffer beside the register, routed the
whole leaf again along the column west of the banks, and the ECO route
stopped after 64 iterations at 62 violations (shorts on M5 and cut spacing
on V4 between the leaf and the banks' ``read_data`` nets, and 12 on the
scan-enable net ``scan_chain18_enable11_output``, whose cell had no access
point, DRT-1231, and whose wires the round had destroyed).

The clock-slew repair now moves such a register to the clock net of the
nearest register on its own tree, within 20 um, counting the tree step's
leaf delay cells as part of the tree (220aaa1, c959ce6): only the
register's clock pin changes net. The register moved to
``core_leaf_delayed_2_14036091``, the net of its neighbour
``u_bridge_core.u_req_sync.stage1`` 1.8 um away. The ECO route also takes
the route stage's reroute of the nets near each violation and its check
of the stored database.

======= ================ ====================================== =====================================
Round   Mode, corners    Change                                 Route
======= ================ ====================================== =====================================
1       func, TT, clock  one clock pin moved to another leaf    10 violations in the router's report
                                                                after the reroute, none in the
                                                                database (DRT-1231 twice on
                                                                scan-enable pins, their nets rerouted)
2       func, SS, design one buffer, two cells to a faster Vt   26 in the report, none in the
        and setup                                               database
3       flow, SS and FF, 4 buffers (slew), 3 hold buffers       clean
        design and hold
4       shift, SS and    42 cells: slower Vt and delay buffers  clean
        FF, forwarded    ahead of the tx_clk_out and 26
        and hold         tx_data ports' own buffers
======= ================ ====================================== =====================================

Every violation that the router's reports kept lay on M2 to M4 around the
scan-enable pins of chain 18 at about (139.5, 243 to 253) um, and
``drt::check_drc`` over each box grown by 5 um found none. Sign-off's
routing check runs the router's checker afresh over the whole final
database, which judges them: it passed (below).

Names that the SPEF did not match
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth round named its buffers after the ports: 22 buffers such as
``tx_data0[11]_forward_014152`` and their 22 input nets. OpenROAD's SPEF
wrote those names in a form that OpenSTA did not match to the netlist
(``STA-1650``, ``STA-1648``), so that the first sign-off run of the top on
this build failed its parasitics check at every corner (0 of 3 items), and
the project's clock report of the top alone failed its own parasitics item
(44 drivers partly annotated); the flat reports, which read the Verilog
netlists in OpenSTA, annotated every net. That run was stopped. The final
stage now writes such names with underscores for the brackets (76d36f1);
on this build it renamed those 44 names and no other, and the partition's
final stage wrote the same bytes as before. The cause stays in the ECO's
naming (``repair_forwarded`` in ``flow/lib/eco.tcl``), to be changed with
its next rebuild.

Top timing on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final report (``build/flow/pcs_tgc/6_timing.rpt``, each mode
and corner in a session of its own, read_spef per corner):

========= ========== ========= =========
Mode      Corner     Setup ps  Hold ps
========= ========== ========= =========
func      SS         +11.4     +32.3
func      TT         +81.9     +19.3
func      FF         +92.2     +5.6
loopback  SS, TT, FF as func   as func
shift     SS         +858.7    +13.2
shift     TT         +893.0    +6.7
shift     FF         +910.2    +5.2
========= ========== ========= =========

Own scripts on the final databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-own`` on this build after 76d36f1 (``build/own7.log``):

- ``make report-cells``: the top's hold buffers 7.96% of its cell area
  (7,721 BUFx2, 562.9 of 7,068.5 um2; limit 8%), SLVT 4.6% of cells, the
  strip 60.1% of its rows; the partition 6.57%, 6.1% and 60.4%.
- ``make report-clocks``: each level alone passes in func and loopback
  (the top's core_clk insertion 584.8 ps, its bank pins at 495.2 to
  536.0 ps, the partitions' core_clk pins at 354.2 to 358.4 ps and tx_clk
  pins at 341.2 to 355.5 ps). Flat at SS, func passes every item:
  core_clk insertion 589.8 ps (limit 595), tx_clk 596.7 ps, rx_clk
  319.3 ps (limit 350), core_clk skew 64.0 ps, tx_clk skew 46.8 ps,
  core_clk with tx_clk 70.9 ps. Loopback fails one item: core_clk with
  tx_clk 109.3 ps (limit 100), from
  ``u_port0.u_deskew.g_header[0].u_header.header_ok[64]`` at 525.8 ps to
  ``u_lane5/scan_chain1_lockup1`` at 635.1 ps; the tx_clk skew inside each
  partition is 67.6 to 68.9 ps (limit 80).
- ``make report-flat``, flat across the hierarchy, one session a mode and
  corner:

  ========= ================== ======================================================
  Mode      Setup SS/TT/FF ps  Hold SS/TT/FF ps
  ========= ================== ======================================================
  func      +3.4/+90.7/+99.7   +21.5/+13.9/+5.6
  loopback  +0.6/+90.7/+99.7   +21.5/+13.9/-1.8 (``u_lane0/snap_data[30]`` into
                               ``cfg_rdata[30]``, TNS -13.6 ps)
  shift     +858.7/+893.0/     -42.4/-45.6/-47.9 (``inject_done`` into its
            +910.2             synchronizer, the FIFO's entries into ``rxq_payload``;
                               TNS -35,153 ps at FF)
  ========= ================== ======================================================

- ``make report-latency``: 5 core cycles on both ports (limit 16), equal
  on each port's 20 lanes, from the bench's workload run, which passed.
- ``make scan-shift-final``: the partition's 2 chains and the top's 20
  chains (41,621 scan flops) flush on the final databases.
- ``make four-state-final``: the synthesized and final netlists of both
  levels pass, with the tx_clk divider starting at 0 and at 1.
- ``make handoff`` and ``make handoff-trial``: 22 files with their
  checksums in ``build/handoff/manifest.tsv``; the trial links the top
  from the hand-off set alone and reads every mode's SDC and SPEF at SS,
  TT and FF with no Verilog, SPEF or SDC warning (30 warnings while
  reading the kit's Liberty). Its slacks are those of the flow's report
  within 1.5 ps (func setup +10.0 ps at SS; hold +5.6 ps at FF in func
  and loopback, +4.2 ps at FF in shift).

Against the build of 8e98e7b, the partition's crossing margin and the
top's new tree closed flat hold in func (from -4.9, -15.7 and -21.5 ps)
and took the loopback window from 126.8 to 109.3 ps and flat shift hold
from -115.9 to -42.4 ps at SS; the top's hold buffers rose from 7.92% to
7.96%.

Top sign-off on the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pcs_tgc.toml -j 12 --record`` on the final
database of 76d36f1, with the partition's passing run of this build (same
GDS and RTL), in 1,881 s:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1692 s
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
   PASS  clocks       27 of 27 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6877.8 power_mw=148.06 setup_slack_ns=0.01144 hold_slack_ns=0.00523
   SIGNOFF PASS pcs_tgc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its routing check, which runs the router's checker afresh over the whole
final database, found no violation, so the router's reports of the ECO
rounds held none that the database has. The figures written to
``runs/signoff.csv`` (committed with this record) replace those of
8e98e7b: cell area 6,877.8 um2 (6,867.7), power 148.06 mW (147.7), setup
+11.4 ps (+13.4), hold +5.2 ps (+6.2). IR drop: 0.489% (VDD) and 0.463%
(VSS) of 0.7 V at TT, fed as ideal sources over the top's 40 supply pin shapes
of each rail on M7.

Then ``signoff run signoff/pcs_tgc.toml -j 12 --release`` on the same
build, in 1,542 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1533 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcs_tgc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run with the release bars was repeated in the clone
(``signoff run signoff/pcs_lane.toml -j 3 --release``, checkout at
75adc55, whose partition inputs are those of this build): SIGNOFF PASS,
28 checks passed, lock passed and record 18 of 18. With it, both
levels pass sign-off with the release bars on one build. The release is
not signed off against the project's own flat checks, whose three misses
stay open below.

Open after this attempt
-----------------------

- The loopback window of core_clk and tx_clk registers across the
  hierarchy: 109.3 ps (limit 100). Attempts: the tree step's leaf delay
  passes (sixth and seventh passes), the lockup latches' delay cells and
  the trunks in columns apart (ninth pass, this build).
- Flat hold in loopback at FF: -1.8 ps on ``u_lane0/snap_data[30]`` into
  ``cfg_rdata[30]`` (TNS -13.6 ps), a tx_clk to core_clk path in loopback.
- Flat hold in shift: -42.4, -45.6 and -47.9 ps at SS, TT and FF, after
  the three attempts above.
- The ECO names its forwarded-output buffers after their bus ports; the
  final stage writes those names without brackets (76d36f1), and the
  ECO's own naming changes with its next rebuild.
- The top's ECO route left violations in the router's reports twice
  (10 and 26, around chain 18's scan-enable pins) that the stored
  database does not hold; sign-off's routing check confirms it, but the
  router's pin access failure there (DRT-1231) recurs in every round.
- A second release clone started at 75adc55 and pulled to c959ce6 stood
  at its top ECO when this record was written; it is not part of this
  record.

README against this run
-----------------------

Each row of the README's table was set from this run's outputs and read
back against them: the partition's rows from its run with the release
bars and ``build/flow/pcs_lane/6_timing.rpt``, the top's timing rows from
``build/flow/pcs_tgc/6_timing.rpt`` and its two sign-off runs
(``report.json``: setup +11.44 ps, hold +5.23 ps, 148.06 mW, IR drop
0.489%), and the own scripts' rows from ``build/report/*.log`` of
``make signoff-own`` after 76d36f1. The rows that named the builds of
ec1f6ca and 8e98e7b were replaced; the cell-area table under the RTL
freeze now gives this build's sign-off areas (3,364.1 and 6,877.8 um2).
