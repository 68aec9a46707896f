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

Open after this attempt
-----------------------

- The top's route stage of 19791f8 ran on this build (with the
  partition's route stamp taken over, since its route left no violation
  and the changed procedures run only on violations): the router's first
  pass and its reroute each ended with the same short at y = 132.800 um,
  which check_drc did not find in the stored database, and the stage
  passed with no violation and no unrouted net in 3,898 s. Its ECO stage
  was running when this record was written; the ECO, the top's sign-off
  with the release bars, the own scripts and the hand-off are not in this
  record. A release run must start again from an empty build at one
  commit.
- ``make signoff``'s own checks now read this build's final databases and
  netlists (scan flush of both levels, four-state of the final netlists)
  and run the bench's workload for the transmit latency (f9614fd); before,
  they read the placed partition and the synthesized netlists by default.
- Flat hold in shift, the loopback window and flat hold in func and
  loopback: measured last on the build of 8e98e7b; the partition's
  crossing margin and the lockup latch's delay cells of this build are
  judged only once the top is routed.
