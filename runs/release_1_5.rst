Release 1.5 run
===============

Release 1.5 is one build of one flow, from an empty ``build/``, after an
RTL repair in the partition's block lock. A fresh clone of bc45730 started
both levels (2026-12-25, 15 cores). It was pulled to 44c7c40 (the
testbench run and the reset documents) while the partition was being
routed, before any sign-off run, and to abf1cde (the clock window ECO's
setup margin, below) after the top's first final stage. No flow stage
before the clock window ECO reads a file that the pulls changed, and no
stage's hash was taken over: the clock window ECO and the stages after it
ran again, and the top's sign-off and the own scripts ran on that second
final database. The partition's sign-off runs ran at 44c7c40.

The cause
---------

A block locked slot restarted its window of 1,024 headers whenever the
first 64 headers of a window were valid. The lock condition in
``rtl/lane_block_lock.sv`` (64 valid headers with no invalid one) was taken
whatever the lock state was, and it cleared both counts. In the lock state
diagram of IEEE 802.3 Clause 82 (Figure 82-10) that state is reached only
while unlocked, and once locked the windows run back to back from the
header that set the lock. With the restart, 65 invalid headers spread over
up to 961 headers always fell in one window and dropped the lock, and two
bursts in one true window could keep it.

The fix
-------

- bc45730: the lock condition is taken only while unlocked, so the count
  runs on to 1,024 once locked.
- 44c7c40: the ``locks`` run ends with the lock windows of one slot.
  Partition 0 relocks from a receive reset while the far end sends one
  invalid header on that slot every 96 data blocks. Each of them slips a
  slot that has reached the aligned position, so the 64 valid headers of
  the lock end in a known gap, and SH_ERRORS, read once the slot is
  locked, tells which gap. 65 invalid headers centred on a window boundary
  must then keep the lock with SH_ERRORS 65 and no lane loss, and one
  invalid header followed by 65 inside the next window but one must lose
  it once. The bench stays at twelve runs, the most that the sign-off
  command takes. The run took 6.9 s.

On the RTL before bc45730 the run fails at the first burst:

.. code-block:: text

   68947870 block lock after fault 2 of 7, at a header from 5003 to 5035
   69305370 65 invalid headers at headers 7035 to 7100, window boundary after header 7051 to 7083
   91787870 port 0: status 00000400 checked 110988 errored 2608 bit errors 0 slots 112862 alignments 8 losses 8
   BENCH FAIL 91787870 65 invalid headers across a window boundary: slot 2 of partition 0 read unlocked
   BENCH FAIL 91787870 65 invalid headers across a window boundary: port 0 not aligned

With bc45730 it passes, with the lock lost once by the second burst:

.. code-block:: text

   91787870 port 0: status 00000403 checked 111778 errored 2610 bit errors 0 slots 113820 alignments 8 losses 7
   92790370 1 invalid header at header 8191, 65 at headers 9161 to 9226
   122710370 port 0: status 00000403 checked 153183 errored 2674 bit errors 0 slots 155912 alignments 9 losses 8
   BENCH PASS

The lock's place rests on no lock at a wrong bit offset, which needs 64
headers in a row that look valid there. The check that the bursts fall
where they must is made in the run itself, from the gap found.

Synthesis gives 17,378 cells for the partition (17,656 at release 1.4),
since the window count no longer restarts on the lock condition, and
37,916 for the top, as before.

Stage times
-----------

Wall times (s) from the clone's logs. The top's synthesis, floorplan and
placement ran beside the partition's stages, and the top's route and ECO
beside the partition's two sign-off runs.

======================= =========== ======================== =============
Partition stage         Time        Top stage                Time
======================= =========== ======================== =============
Synthesis               96          Synthesis                115
Floorplan, abstract     28, 14      Floorplan                68
Placement               72          Placement                173
Detailed placement      51          Detailed placement       178
Tree, loopback check    45, 23      Tree                     647
Repair                  60          Repair                   319
Hold, hold in shift     90, 57      Hold, hold in shift      300, 92
Global route            81          Global route             194
Detailed route          2,333       Detailed route           5,074
ECO (four rounds)       1,688       ECO (four rounds)        3,219
Final, GDS              72, 14      Last ECO round           1,366
Views SS, TT, FF        41, 42, 40  Clock window ECO         117, 132
Insertion, loopback     38, 43      Final, GDS               248, 34
Timing, every mode      106         Timing, every mode       235
Sign-off (``-j 4``)     4,907       Release bars (``-j 9``)  3,901
Release bars (``-j 3``) 6,289
======================= =========== ======================== =============

The clock window ECO
--------------------

The routed top came out with its worst setup path at SS among its own
registers, from a deskew lock register into a read row at +6.6 ps. The
stage then refused the root delay cell, since that path fell to +6.2 ps
and a step had to keep 10 ps or the slack before it. The flat clock
report on that database (run by hand into a folder of its own) gave the
loopback window as 143.4 ps with the bank clock pins and 116.3 ps without,
against 138.4 and 110.1 ps at release 1.4:

.. code-block:: text

   CLOCK ECO before: top core_clk sinks from 482.8 to 561.9 ps, setup 6.6 ps, hold 12.9 ps at SS in loopback
   CLOCK ECO step 0: core_clk_5_delay04658 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R refused (setup 6.2 ps)
   CLOCK ECO step 0: core_clk_6_delay04659 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R refused (setup 3.9 ps)
   FAIL flat loopback SS       core_clk with tx_clk skew      143.4 ps (limit 100): 482.8 ps at
        u_port1.u_deskew.u_bank2.u_macro/rclk to 626.2 ps at u_lane1/scan_chain0_lockup1/CLK

A step moves the top's own paths by well under a picosecond, and the
flow's slack equals sign-off's within 0.5 ps, so abf1cde lets a step keep
5 ps of setup at SS. Only the clock window ECO and the stages after it ran
again:

.. code-block:: text

   CLOCK ECO step 0: core_clk_5_delay04658 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, above u_port1.u_deskew.u_bank2.u_macro/rclk: sinks from 492.2 to 571.4 ps, setup 6.2 ps, hold 11.7 ps
   CLOCK ECO step 1: core_clk_6_delay04659 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R refused (latest sink 583.2 ps, setup -5.7 ps)
   CLOCK ECO after 1 cells: top core_clk sinks from 492.2 to 571.4 ps (from 482.8 to 561.9), setup 6.2 ps, hold 11.7 ps at SS

The timing stage reads setup at SS as +6.6 ps after the step, as before
it.

Partition
---------

The detailed route and every ECO round ended clean. The final database's
timing (``build/flow/pcs_lane/6_timing.rpt``): setup +34.2 ps at SS, hold
+32.3, +20.3 and +11.7 ps at SS, TT and FF in func and loopback, shift
hold +20.3, +11.1 and +5.6 ps.

- ``signoff run signoff/pcs_lane.toml -j 4 --record``: SIGNOFF PASS, 27
  checks passed with the lock, in 4,907 s. Bench 17 of 17, gatesim 24 of
  24, coverage 98.17% of lines and 97.78% of branches, mutants 27 of 30
  and 15 of 20 control, power 5.98 mW at TT, IR drop 0.077% (VDD) and
  0.081% (VSS), cell area 3,361.5 um2. These figures are now in
  ``runs/signoff.csv``.
- ``signoff run signoff/pcs_lane.toml -j 3 --release``: SIGNOFF PASS, 28
  checks passed, lock 2 of 2 and record 18 of 18, in 6,289 s.

Top timing on the final database
--------------------------------

(``build/flow/pcs_tgc/6_timing.rpt``, each mode and corner in a session
of its own)

========= ========== ========= =========
Mode      Corner     Setup ps  Hold ps
========= ========== ========= =========
func      SS         +6.6      +12.4
func      TT         +54.6     +9.0
func      FF         +71.8     +4.2
loopback  SS, TT, FF as func   as func
shift     SS         +846.2    +9.3
shift     TT         +883.9    +6.5
shift     FF         +903.2    +3.5
========= ========== ========= =========

Top sign-off
------------

``signoff run signoff/pcs_tgc.toml -j 9 --release`` on the final
database of abf1cde, with the partition's passing run, in 3,901 s beside
the own scripts and the ``--record`` run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 527 s
   PASS  lvs          7 of 7 items passed, 784 s
   PASS  ir           2 of 2 items passed, 1267 s
   PASS  clocks       27 of 27 items passed, 1568 s
   PASS  gatesim      24 of 24 items passed, 1882 s
   PASS  drc          3 of 3 items passed, 3695 s
   PASS  mutants      2 of 2 items passed, 3886 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=6687.2 power_mw=144.49 setup_slack_ns=0.006609 hold_slack_ns=0.003493
   SIGNOFF PASS pcs_tgc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

IR drop 0.489% (VDD) and 0.463% (VSS) at TT, coverage 98.85% of lines and
98.46% of branches, mutants 27 of 30 and 15 of 20 control. The record
check compared these figures with release 1.3's top figures in
``runs/signoff.csv``, all within 2%.

Own scripts on the final databases
----------------------------------

``make signoff-own`` on this build (``build/logs/own.log``), beside the
top's sign-off runs, in 4,183 s. It fails on the clock report's loopback
window and on flat hold in shift, and every other check passes.

- ``make report-flat``:

  ========= ================== ======================================================
  Mode      Setup SS/TT/FF ps  Hold SS/TT/FF ps
  ========= ================== ======================================================
  func      +4.2/+62.9/+78.7   +14.5/+11.6/+6.5
  loopback  +4.2/+62.9/+78.7   +14.5/+11.6/+6.5
  shift     +846.2/+883.9/     -6.7/-0.2/-7.6 (fail)
            +903.2
  ========= ================== ======================================================

  .. code-block:: text

     FAIL flat shift SS          hold slack                     -6.7 ps (limit +0.0), TNS -6.7 ps: scan_in[16] ->
          u_port0.u_deskew.g_header[0].u_header.header_ok[56]$_DFFE_PP_/SI
     FAIL flat shift FF          hold slack                     -7.6 ps (limit +0.0), TNS -45.5 ps:
          u_lane5/inject_done$_SDFF_PN0_/QN -> u_lane5/u_config.u_inject_done_sync.stage1$_SDFF_PN0_/D

  At FF the ten worst shift hold paths are in ``u_lane2`` to ``u_lane5``:
  ``inject_done`` into its synchronizer, ``snap_data`` into ``cfg_rdata``,
  and the FIFO's code and acknowledge synchronizers.

- ``make report-clocks``. Each level alone passes in func and loopback.
  Flat at SS, func passes every item: core_clk insertion 571.4 ps (limit
  595), tx_clk 580.5 ps, rx_clk 320.2 ps, core_clk skew 79.2 ps (52.1 ps
  without the banks), tx_clk skew 49.8 ps, core_clk with tx_clk 88.3 ps
  (61.2 ps without the banks), bank pins 492.2 to 556.0 ps. In the
  partition alone, core_clk with tx_clk is 41.8 ps in func and 81.3 ps in
  loopback, judged against the 100 ps between the two clocks. Loopback
  fails one item:

  .. code-block:: text

     FAIL flat loopback SS       core_clk with tx_clk skew      134.0 ps (limit 100): 492.2 ps at
          u_port1.u_deskew.u_bank2.u_macro/rclk to 626.2 ps at u_lane1/scan_chain0_lockup1/CLK
     INFO flat loopback SS       core_clk with tx_clk skew without the bank clock pins 106.9 ps: 519.3 ps at
          cmd_addr[8]$_DFF_P_/CLK to 626.2 ps at u_lane1/scan_chain0_lockup1/CLK

- ``make report-cells``: the top's hold buffers 7.50% of its cell area
  (7,078 buffers, 516.0 of 6,877.9 um2; limit 8%), SLVT 4.8% of cells,
  the strip 58.5% of its rows; the partition 6.76%, 6.2% and 60.4%.
- ``make report-latency``: 5 core cycles on both ports (limit 16).
- ``make scan-shift-final``: the partition's 2 chains and the top's 20
  chains (41,621 scan flops) flush on the final databases.
- ``make four-state-final``: the synthesized and final netlists of both
  levels pass, with the tx_clk divider starting at 0 and at 1.
- ``make handoff`` and ``make handoff-trial``: 22 files in
  ``build/handoff/manifest.tsv``. The trial reads every mode's SDC and
  SPEF at SS, TT and FF from the hand-off set alone with no Verilog, SPEF
  or SDC warning. Its slacks are the flow's within 1.0 ps (func setup
  +6.1 ps at SS against +6.6 ps, hold +3.8 ps at FF against +4.2 ps,
  shift hold +2.5 ps at FF against +3.5 ps). The worst ``tx_data`` setup
  is +20.3 ps at SS, on ``tx_data4[43]``.

Before and after
----------------

=================================== ================== ==================
Item                                Release 1.4        Release 1.5
=================================== ================== ==================
Loopback window, banks counted      138.4 ps           134.0 ps
(limit 100 ps)
Loopback window without the banks   110.1 ps           106.9 ps
Flat func window, banks counted     90.3 ps            88.3 ps
core_clk insertion, flat            575.9 ps           571.4 ps
(limit 595 ps)
Partition setup, shift hold at FF   +26.7, +0.2 ps     +34.2, +5.6 ps
Top setup, hold at FF (flow)        +13.3, +7.9 ps     +6.6, +3.5 ps
Top shift hold, SS/TT/FF            +13.1/+10.2/+7.9   +9.3/+6.5/+3.5
Flat shift hold, SS/TT/FF           +17.8/+10.7/+1.7   -6.7/-0.2/-7.6
Top hold buffers                    7.55%              7.50%
Top power at TT                     144.7 mW           144.5 mW
=================================== ================== ==================

Not checked or open
-------------------

- Flat hold in shift misses at SS, TT and FF (``signoff/pending``).
  Release 1.4 kept +1.7 ps at FF. The FF misses are crossings inside
  partitions 2 to 5, whose clock pins the top's trunks reach further
  apart in shift than the partition's own timing allows for. No ECO sees
  them, since the partition's rounds time its pins and the top's rounds
  time the partition by its view. The SS miss is a scan input of the top
  into a deskew register that the clock window ECO moved 9.4 ps later.
  The stage judges hold in loopback at SS only. No repair was tried in
  this release.
- The loopback window stays open (``signoff/pending``). The stage stopped
  where the next cell would take the top's latest sink past 580 ps and
  its setup below zero.
- The top's setup at SS fell from +13.3 to +6.6 ps and its hold at FF
  from +7.9 to +3.5 ps (shift). Both come from the new route of the top
  around the new partition, not from the stage, and the flow does not
  target them.
- The partition's core_clk with tx_clk spread in loopback is 81.3 ps. The
  clock report judges it against the 100 ps between the two clocks. Read
  against the 80 ps per clock in a partition, it would be 1.3 ps over.
- The top's ``--record`` run, started beside the release run at a lower
  priority, was stopped before its end, so ``runs/signoff.csv`` keeps
  release 1.3's top figures. The release run's record check found this
  build's figures within 2% of them (setup 6.6 against 13.3 ps is within
  2% of the period). The partition's figures in the file are this
  build's.
- The first flat clock report above was run by hand on the first final
  database, outside ``make signoff-own``, to decide the change. The
  first sign-off runs of the top, started on that database, were stopped.
- The testbench runs take about 64 s together in the sign-off runs, over
  the 40 s that the sign-off command advises for gatesim and mutants.
- The ``locks`` run's first 65-header burst counts one loss per port and
  129 sync header errors per slot whether or not each slot loses lock, so
  it does not show that every slot lost it.
