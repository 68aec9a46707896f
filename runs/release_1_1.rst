Release 1.1 run
===============

Release 1.1 is one build of one flow, from an empty ``build/``: a fresh
clone of 8fc435b ran both levels to GDS with their ECO stages, the
partition's sign-off runs beside the top's flow, then the top's sign-off
runs beside the project's own scripts, the hand-off set and its trial
(2026-12-23, 15 cores). The top's last ECO round stopped on a tool error
at 8fc435b. After its fix (7450ea6) the same clone ran ``make flow-tgc``
again, which rebuilt only the stages whose inputs had changed: the last
ECO round, the final stage, the GDS, the pictures and the timing report.
No stage's hash was taken over, so every database of the build is up to
date against 7450ea6 by the content of its inputs.

Against release 1.0 (``runs/release_1_0.rst``) the flow changes are:

- 8fc435b: the partition's loopback ECO rounds count a crossing margin of
  65 ps between core_clk and tx_clk (55 ps in its other rounds), since
  flat loopback hold at FF read -1.8 ps on ``u_lane0/snap_data[30]`` into
  ``u_lane0/cfg_rdata[30]`` with 55 ps, against +5.6 ps for the worst func
  path. A mode can now carry its own margin
  (``eco_hold_uncertainty_MODE`` in ``flow/pcs_lane/eco.tcl``).
- 8fc435b: the ECO's forwarded-output repair names its buffers with
  underscores for a bus index. Release 1.0 renamed 44 such names in the
  final stage; here the final stage found none to rename.
- 7450ea6: the last ECO round resizes a driver over the slew target after
  the tool's repair, not before it (below).

Stage times
-----------

Wall times (s) from the run's log:

======================= =========== ======================== =============
Partition stage         Time        Top stage                Time
======================= =========== ======================== =============
Synthesis               49          Synthesis                55
Floorplan, abstract     20, 6       Floorplan                40
Placement               53          Placement                114
Detailed placement      41          Detailed placement       131
Tree, loopback check    21, 11      Tree                     487
Repair                  34          Repair                   173
Hold, hold in shift     52, 30      Hold, hold in shift      194, 46
Global route            51          Global route             130
Detailed route          1,148       Detailed route           2,010
ECO (four rounds)       972         ECO (four rounds)        2,350
Final, GDS              41, 8       Last ECO round           584 (7450ea6)
Views SS, TT, FF        22, 26, 26  Final, GDS               124, 16
Insertion, loopback     24, 17      Timing, every mode       124
Timing, every mode      62          Sign-off (``-j 10``)     1,455
Sign-off (``-j 4``)     about 2,200 Own scripts, hand-off    1,923
Release bars (``-j 3``) 2,645       Release bars (``-j 12``) 1,272
======================= =========== ======================== =============

The whole build took 3 h 29 min to the top's sign-off, including the
36 minutes that it stood after the last ECO round's error.

Partition
---------

Synthesis gave 17,448 cells, as at release 1.0, and the detailed route
left no violation. The ECO's loopback round is the one that changed:

.. code-block:: text

   ECO round in loopback at SS FF, before:
   worst slack min 11.25
   ECO round in loopback: hold uncertainty 65 ps between core_clk and tx_clk
   ECO round in loopback, with the crossing margin:
   worst slack min -34.22
   ECO round in loopback: 329 cells added, 632 nets to route again

With 55 ps the round had added 105 cells (worst -24.22 ps). Every ECO
route ended clean. The partition's hold buffers rose from 6.57% to 7.02%
of its cell area (3,274 BUFx2), and its rows from 60.4% to 60.7%.

========= ========== ========= =========
Mode      Corner     Setup ps  Hold ps
========= ========== ========= =========
func      SS         +32.4     +21.7
func      TT         +58.0     +14.1
func      FF         +71.9     +11.3
loopback  SS, TT, FF as func   as func
shift     SS         +2,322.8  +19.4
shift     TT         +2,346.5  +8.4
shift     FF         +2,359.3  +3.0
========= ========== ========= =========

(``build/flow/pcs_lane/6_timing.rpt``)

Sign-off of the partition, two runs on this build in the clone:

- ``signoff run signoff/pcs_lane.toml -j 4 --record`` (from ``make
  signoff-lane-status``): SIGNOFF PASS, 27 checks passed, lock included.
  It wrote the partition's figures to ``runs/signoff.csv``.
- ``signoff run signoff/pcs_lane.toml -j 3 --release``: SIGNOFF PASS, 28
  checks passed, lock passed and record 18 of 18.

======================= ==========================================
Figure                  Value
======================= ==========================================
Setup, hold (worst)     +32.4 ps (func, SS), +3.0 ps (shift, FF)
Cell area               3,380.5 um2, 21,949 placed cells
Utilization             60.7% of the core
Power at the workload   6.08 mW (TT)
IR drop                 0.115% (limit 0.8%)
Coverage                97.75% of lines, 97.47% of branches
Mutants caught          90% (all), 75% (control)
Gate-level runs         18 of 18
DRC                     0 violations in the 36 windows that it drew
======================= ==========================================

Top
---

The route ended with no violation in 2,010 s (3,898 s at release 1.0).
The ECO stage's four rounds:

======= ================ ====================================== =====================================
Round   Mode, corners    Change                                 Route
======= ================ ====================================== =====================================
1       func, TT, clock  ``u_bridge_core.u_alive_sync.stage1``  DRT-1231 on
                         (75.7 ps) moved to its neighbour's     ``u_port1.u_generator.s2_block[0][14]``
                         leaf, as at release 1.0                (SE), its cell's nets routed again,
                                                                then clean
2       func, SS, design two cells to a faster Vt (setup -12.4  no footprint changed, no route
        and setup        to +11.7 ps)
3       flow, SS and FF, 5 cells (slew and hold)                clean
        design and hold
4       shift, SS and    16 delay buffers, two ahead of each    clean
        FF, forwarded    ``tx_clk_out`` port's own buffer
        and hold
======= ================ ====================================== =====================================

Last ECO round: EST-0104
~~~~~~~~~~~~~~~~~~~~~~~~

At 8fc435b the last round (flow SDC at SS, design repair on the extracted
parasitics) stopped a few seconds in:

.. code-block:: text

   _34779_/Y                             320.00  353.11  -33.11 (VIOLATED)
   repeaters: 0
   driver _34779_/Y from INVx1_ASAP7_75t_R to INVx3_ASAP7_75t_R at 353.1 ps
   drivers resized: 1
   [ERROR EST-0104] inconsistent parasitics state

The round places repeaters for far loads, resizes a driver whose own
output is over the target, and then runs the tool's ``repair_design``.
At release 1.0 a repeater came first, and the round passed. Here no net
needed a repeater, and the tool's repair, called straight after the
resize, stopped on the parasitics state. Tried on the stored database:
without the resize, the tool counted the net as repaired and left the
INVx1 at 353.1 ps; with the resize after the tool's repair, the round
resized the driver, routed its two nets again and passed. The round now
runs in that order (7450ea6), and took 584 s:

.. code-block:: text

   ECO round in flow at SS, before:
   worst slack max -225.64
   worst slack min 31.05
   ECO round in flow: 0 cells added, 2 nets to route again

Top timing on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

(``build/flow/pcs_tgc/6_timing.rpt``, each mode and corner in a session
of its own)

========= ========== ========= =========
Mode      Corner     Setup ps  Hold ps
========= ========== ========= =========
func      SS         +11.1     +31.1
func      TT         +81.8     +21.1
func      FF         +92.0     +6.8
loopback  SS, TT, FF as func   as func
shift     SS         +858.4    +14.5
shift     TT         +892.9    +10.8
shift     FF         +910.1    +6.8
========= ========== ========= =========

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/pcs_tgc.toml -j 10 --record`` on the final database
of 7450ea6, with the partition's passing run of this build, in 1,455 s:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 207 s
   PASS  routing      5 of 5 items passed, 448 s
   PASS  ir           2 of 2 items passed, 640 s
   PASS  clocks       27 of 27 items passed, 657 s
   PASS  gatesim      18 of 18 items passed, 674 s
   PASS  drc          3 of 3 items passed, 1328 s
           note: the deck ran on 144 of the die's 720 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6872.3 power_mw=148.14 setup_slack_ns=0.011074 hold_slack_ns=0.006762
   SIGNOFF PASS pcs_tgc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` (committed with this record)
replace those of release 1.0 at both levels. IR drop: 0.489% (VDD) and
0.463% (VSS) at TT. 50,171 placed cells, 172,596 over both levels.

Then ``signoff run signoff/pcs_tgc.toml -j 12 --release`` on the same
build, in 1,272 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcs_tgc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the partition's run with the release bars, both levels pass
sign-off with the release bars on one build. The release is not signed
off against the project's own flat checks, whose two misses stay open
below.

Own scripts on the final databases
----------------------------------

``make signoff-own`` on this build (``build/logs/own.log``), beside the
top's sign-off run:

- ``make report-cells``: the top's hold buffers 7.91% of its cell area
  (7,664 BUFx2, 558.7 of 7,063.0 um2; limit 8%), SLVT 4.6% of cells, the
  strip 60.1% of its rows; the partition 7.02%, 6.1% and 60.7%.
- ``make report-clocks``: each level alone passes in func and loopback
  (the top's core_clk insertion 583.7 ps, its bank pins at 493.3 to
  539.3 ps, the partitions' core_clk pins at 322.1 to 338.4 ps and tx_clk
  pins at 350.4 to 359.2 ps). Flat at SS, func passes every item:
  core_clk insertion 583.7 ps (limit 595), tx_clk 599.8 ps, rx_clk
  319.5 ps (limit 350), core_clk skew 60.0 ps, tx_clk skew 51.2 ps,
  core_clk with tx_clk 76.1 ps. Loopback fails one item:

  .. code-block:: text

     FAIL flat loopback SS       core_clk with tx_clk skew      115.4 ps (limit 100): 523.7 ps at
          u_port0.u_deskew.g_header[0].u_header.header_ok[64]$_DFFE_PP_/CLK to 639.1 ps at
          u_lane1/scan_chain1_lockup1/CLK

- ``make report-flat``, flat across the hierarchy, one session a mode and
  corner:

  ========= ================== ======================================================
  Mode      Setup SS/TT/FF ps  Hold SS/TT/FF ps
  ========= ================== ======================================================
  func      +11.0/+90.5/+99.3  +21.7/+14.1/+6.8
  loopback  +11.0/+90.5/+99.3  +21.7/+14.1/+6.8
  shift     +858.4/+892.9/     -4.5/-8.3/-17.4 (SS: ``scan_in[19]`` into
            +910.1             ``req_wdata[11]``; TT and FF: the FIFO's entries into
                               ``rxq_lane`` and ``rxq_payload``, TNS -3,707.7 ps at FF)
  ========= ================== ======================================================

- ``make report-latency``: 5 core cycles on both ports (limit 16), from
  the bench's workload run, which passed.
- ``make scan-shift-final``: the partition's 2 chains and the top's 20
  chains flush on the final databases.
- ``make four-state-final``: the synthesized and final netlists of both
  levels pass, with the tx_clk divider starting at 0 and at 1.
- ``make handoff`` and ``make handoff-trial``: 22 files in
  ``build/handoff/manifest.tsv``. The trial reads every mode's SDC and
  SPEF at SS, TT and FF from the hand-off set alone with no Verilog, SPEF
  or SDC warning. Its slacks are the flow's within 1.2 ps (func setup
  +10.9 ps at SS, hold +6.8 ps at FF in every mode).

Before and after
----------------

================================ ================== ==================
Item                             Release 1.0        Release 1.1
================================ ================== ==================
Flat loopback hold, SS/TT/FF     +21.5/+13.9/-1.8   +21.7/+14.1/+6.8
Flat func hold, SS/TT/FF         +21.5/+13.9/+5.6   +21.7/+14.1/+6.8
Flat shift hold, SS/TT/FF        -42.4/-45.6/-47.9  -4.5/-8.3/-17.4
Loopback window (limit 100 ps)   109.3 ps           115.4 ps
Top setup, hold (sign-off)       +11.4, +5.2 ps     +11.1, +6.8 ps
Top hold buffers (limit 8%)      7.96%              7.91%
Partition hold buffers           6.57%              7.02%
Top power, cell area             148.06 mW, 6,877.8 148.14 mW, 6,872.3
                                 um2                um2
Build                            carried on, three  one clone, no hash
                                 hashes taken over  taken over
================================ ================== ==================

The loopback margin closed flat loopback hold, and flat shift hold came
most of the way with it. In shift the partitions' tx_clk and core_clk
registers both run on scan_clk, but the top brings scan_clk to their
tx_clk pins ahead of their core_clk pins, so the misses lie on the
crossings from tx_clk to core_clk registers. Those are the paths that the
loopback round buffers, which we take as the cause of the gain. It was
not traced path by path.

The worst shift path at SS is at the top, ``scan_in[19]`` into
``req_wdata[11]``. The shift SDC counts the scan inputs' budget from
scan_clk's mean arrival. The top alone takes
``u_port1.u_generator.staging[49]`` as that reference, where its shift
hold at SS is +14.5 ps; flat, the mean over every scan_clk register falls
on ``u_lane0/g_slot[1].u_slot.am_invalid`` at 453.6 ps, and the port's
data arrives that much earlier against ``req_wdata``'s clock at 568.3 ps.

The loopback window grew by 6 ps. The tree step's estimate was the same
as at release 1.0 (546.9 to 630.9 ps after four leaf delay passes), but
routed, the earliest top register came 2 ps earlier and
``u_lane1``'s receive lockup latch 4 ps later than their counterparts
there.

Flat hold in shift: what a fourth attempt can take
--------------------------------------------------

Two readings on this build, after its sign-off, to choose the next
attempt. Neither is in the flow.

The partition-side offset of release 1.0 (``runs/trials/shift_offset.patch``)
was tried again on this build's partition (``6_eco.odb``), with the same
offsets, since the flat clock paths of this build give about the same
lead of the tx_clk pin over the core_clk pin (at FF, 125.9 ps against
216.9 ps at ``u_lane6``'s pins on the worst path):

======== ===================== ============ ========= ============================
Round    Worst hold with the   Endpoints    Buffers   Result
         offset                repaired     added
======== ===================== ============ ========= ============================
SS       +4.04 ps              none         0         nothing to repair (release
                                                      1.0: -16.66 ps, 152 buffers)
FF       -25.19 ps             121          442       routed clean (release 1.0:
                                                      -26.96 ps, 506 buffers, 53
                                                      violations left)
======== ===================== ============ ========= ============================

The loopback margin has taken the SS round's misses, but FF still needs
442 buffers a partition (3,536 at the top's eight copies), which would
put the partition's hold buffers at about 7.9% of its area.

The other side of the same trade is the top's tree. In shift the paths
from the top's core_clk registers into the partitions' tx_clk registers
(the ``txq_data`` hop) gain hold from the same lead. A flat run in shift
through the partitions' pins (``sta`` with the project's flat loader, on
this build's netlists and SPEF) gives:

================ ====================== =======================
Pins             Worst hold at FF       Worst hold at SS
================ ====================== =======================
``txq_*``        +54.1 ps               +163.1 ps
``cfg_*``        +37.3 ps               +105.0 ps
================ ====================== =======================

Five buffers at the tx_clk mux's scan input (release 1.0's second
attempt) took more than that from the ``txq_data`` hop, whose hold repair
in shift would then have taken the top's hold buffers over 8%. We
estimate that a delay of about 25 ps at FF (about 40 ps at SS, two BUFx4)
would take the partitions' crossings in shift from -17.4 ps to positive
and leave the ``txq_data`` hop about 29 ps at FF. That is the fourth
attempt to build, in the top's tree step. It leaves the
SS miss on ``scan_in[19]``, which lies on hclk's tree and counts its
budget from a different reference in flat timing.

Open after this run
-------------------

- The loopback window of core_clk and tx_clk registers across the
  hierarchy: 115.4 ps (limit 100), after the three attempts of release
  1.0.
- Flat hold in shift: -4.5, -8.3 and -17.4 ps at SS, TT and FF, after the
  three attempts of release 1.0. The loopback margin is not counted as a
  fourth attempt, since it was aimed at loopback.
- DRT-1231 (no access point) came again in the ECO's first round, on a
  scan-enable pin in ``u_port1.u_generator``. The round's reroute of the
  cell's nets cleared it, and sign-off's routing check passed.
- The partition's sign-off runs read the checkout of 8fc435b. Its inputs
  are those of 7450ea6, whose only change is in the top's last ECO round.
- The hand-off manifest names its checkout ``7450ea6-modified``. The only
  change in the clone was ``runs/signoff.csv``, which the ``--record``
  runs had written before the hand-off ran, and which is committed with
  this record.
