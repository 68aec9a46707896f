Release 1.2 run
===============

Release 1.2 is one build of one flow, from an empty ``build/``: a fresh
clone of 05dd756 started both levels (2026-12-23, 15 cores), and was
pulled to 6adea97 while the partition was being routed, before the top's
tree stage began. 6adea97 changes only ``flow/pcs_tgc/clock.tcl``, which
no partition stage and no top stage before the tree reads, so every stage
of the build ran on the inputs of 6adea97. No stage's hash was taken
over. The partition's sign-off runs went beside the top's flow, then the
top's sign-off runs beside the project's own scripts, the hand-off set and
its trial.

Against release 1.1 (``runs/release_1_1.rst``) the one flow change is the
fourth attempt at flat hold in shift, which that record planned:

- 6adea97: in the top's tree step, two BUFx4 ahead of the tx_clk mux's
  scan_clk input, and ahead of no other load of scan_clk. The step adds
  delay cells until they reach 45 ps at SS, measured with a clock of its
  own on the scan_clk port while they go in. On the placed top of this
  build the first added 26.1 ps and the second 26.1 ps at SS (52.2 ps);
  the same step timed at FF gave 15.2 ps a cell (30.4 ps). In func and
  loopback scan_mode is 0 and the mux's scan input is off, so only shift
  and capture see them.

Why this delay
--------------

In shift every tree runs from scan_clk. The tx_clk mux took scan_clk
straight from its port buffer, while the core_clk tree carries the core
root delay (six BUFx4 on this build), so the partitions' tx_clk pins led
their core_clk pins: at FF on release 1.1, 125.9 ps against 216.9 ps at
``u_lane6``. Inside each partition the receive registers also run on
tx_clk in shift, behind the partition's clock mux. The paths from those
registers into the partition's core_clk registers (the FIFO's entries
into ``rxq_payload`` and ``rxq_lane``) missed hold by 17.4 ps at FF, and
the paths the other way, from the top's core_clk registers into the
partitions' tx_clk registers, kept 54.1 ps (``txq_*``) and 37.3 ps
(``cfg_*``). A delay of about 30 ps at FF on the mux's scan input alone
moves the partitions' tx_clk registers later against their core_clk
registers by that much, which puts both sides of that range above zero.
Five such buffers (release 1.0's second attempt) took more than the
``txq_data`` hop's margin, and its hold repair in shift would have taken
the top's hold buffers over 8%.

Stage times
-----------

Wall times (s) from the run's log (``build/logs/flow.log`` in the clone):

======================= =========== ======================== =============
Partition stage         Time        Top stage                Time
======================= =========== ======================== =============
Synthesis               42          Synthesis                48
Floorplan, abstract     14, 6       Floorplan                29
Placement               34          Placement                71
Detailed placement      25          Detailed placement       82
Tree, loopback check    16, 9       Tree                     399
Repair                  27          Repair                   142
Hold, hold in shift     37, 22      Hold, hold in shift      175, 39
Global route            38          Global route             93
Detailed route          874         Detailed route           2,465
ECO (four rounds)       789         ECO (four rounds)        2,014
Final, GDS              28, 6       Last ECO round           550
Views SS, TT, FF        19, 18, 18  Final, GDS               110, 15
Insertion, loopback     19, 17      Timing, every mode       102
Timing, every mode      55          Sign-off (``-j 10``)     1,413
Sign-off (``-j 4``)     1,695       Own scripts, hand-off    1,919
Release bars (``-j 3``) 2,297       Release bars (``-j 12``) 1,267
======================= =========== ======================== =============

The whole build took 2 h 15 min to the end of the top's flow, and 3 h to
the end of the top's release run.

Partition
---------

The partition's inputs are those of release 1.1, and its results are the
same: 17,448 cells from synthesis, the detailed route and every ECO route
clean, and the same timing report (``build/flow/pcs_lane/6_timing.rpt``):
setup +32.4 ps at SS, hold +21.7, +14.1 and +11.3 ps at SS, TT and FF in
func and loopback, and +19.4, +8.4 and +3.0 ps in shift. Its routed
picture is byte for byte the committed one.

- ``signoff run signoff/pcs_lane.toml -j 4 --record``: SIGNOFF PASS, 27
  checks passed, lock included, in 1,695 s. The partition's figures in
  ``runs/signoff.csv`` are unchanged.
- ``signoff run signoff/pcs_lane.toml -j 3 --release``: SIGNOFF PASS, 28
  checks passed, lock passed and record 18 of 18, in 2,297 s.

Top
---

The tree step placed the two delay cells ahead of the mux and built the
rest as at release 1.1:

.. code-block:: text

   tx_clk mux scan input _64779_/A: 2 BUFx4_ASAP7_75t_L cells, 52.2 ps at SS
   core_clk root delayed by 6 BUFx4_ASAP7_75t_L cells
   window before the leaf delays: 464.6 to 630.9 ps, leaves wanted from 546.9 ps
   leaf delay pass 3: 8 leaves delayed, window from 546.9 ps
   core_clk leaves: 1639 delay cells
   hclk root delayed by 16 BUFx4_ASAP7_75t_L cells

Hold repair added 7,158 cells in func (7,153 at release 1.0) and 253 in
shift (270), since the top's own shift paths into the partitions' tx_clk
pins now start nearer their capture edge. The detailed route ended with
no violation in 2,465 s. The ECO stage's four rounds:

======= ================ ====================================== =====================
Round   Mode, corners    Change                                 Route
======= ================ ====================================== =====================
1       func, TT, clock  none (the clock round's leaf move of   2 nets, clean
                         release 1.1 was not needed)
2       func, SS, design 1 cell (setup -12.6 ps before)         4 nets, clean
        and setup
3       flow, SS and FF, 6 cells (slew and hold)                11 nets, clean
        design and hold
4       shift, SS and    nothing to repair (hold +7.5 ps        none
        FF, forwarded    before; release 1.1 placed 16 delay
        and hold         buffers here)
======= ================ ====================================== =====================

The last ECO round added one cell and routed two nets again, in 550 s.

Top timing on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

(``build/flow/pcs_tgc/6_timing.rpt``, each mode and corner in a session
of its own)

========= ========== ========= =========
Mode      Corner     Setup ps  Hold ps
========= ========== ========= =========
func      SS         +11.1     +31.0
func      TT         +52.4     +21.6
func      FF         +70.4     +7.5
loopback  SS, TT, FF as func   as func
shift     SS         +858.2    +23.9
shift     TT         +892.7    +14.7
shift     FF         +910.0    +7.5
========= ========== ========= =========

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/pcs_tgc.toml -j 10 --record`` on the final database
of 6adea97, with the partition's passing run of this build, in 1,413 s:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 168 s
   PASS  ir           2 of 2 items passed, 529 s
   PASS  routing      5 of 5 items passed, 530 s
   PASS  clocks       27 of 27 items passed, 602 s
   PASS  gatesim      18 of 18 items passed, 662 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6872.2 power_mw=148.13 setup_slack_ns=0.011095 hold_slack_ns=0.007454
   SIGNOFF PASS pcs_tgc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` (committed with this record)
replace those of release 1.1 at the top; the partition's are unchanged.
IR drop: 0.489% (VDD) and 0.463% (VSS) at TT. 50,160 placed cells.

Then ``signoff run signoff/pcs_tgc.toml -j 12 --release`` on the same
build, in 1,267 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  rtl          6 of 6 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1266 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pcs_tgc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own scripts on the final databases
----------------------------------

``make signoff-own`` on this build (``build/logs/own.log``), beside the
top's sign-off run. It exits 1, for the one item below.

- ``make report-flat``, flat across the hierarchy, one session a mode and
  corner. Every item passes:

  ========= ================== ======================================================
  Mode      Setup SS/TT/FF ps  Hold SS/TT/FF ps
  ========= ================== ======================================================
  func      +11.3/+61.1/+77.7  +21.7/+14.1/+7.5
  loopback  +11.3/+61.1/+77.7  +21.7/+14.1/+7.5
  shift     +858.2/+892.7/     +21.7/+14.1/+2.7
            +910.0
  ========= ================== ======================================================

  The worst shift paths at FF (``build/report/flat_shift_FF.paths``):

  .. code-block:: text

     flat shift FF, hold
           +2.7 ps  scan_clk     u_lane1/prbs9$_SDFFE_PN0P_/QN -> u_lane1/u_rx_registers.u_prbs9_sync.stage1$_SDFF_PN0_/D
           +2.8 ps  scan_clk     u_lane0/prbs9$_SDFFE_PN0P_/QN -> u_lane0/u_rx_registers.u_prbs9_sync.stage1$_SDFF_PN0_/D
           +5.2 ps  scan_clk     u_lane3/prbs9$_SDFFE_PN0P_/QN -> u_lane3/u_rx_registers.u_prbs9_sync.stage1$_SDFF_PN0_/D
           +6.3 ps  scan_clk     u_lane2/prbs9$_SDFFE_PN0P_/QN -> u_lane2/u_rx_registers.u_prbs9_sync.stage1$_SDFF_PN0_/D
           +7.5 ps  scan_clk     u_port1.u_deskew.bank_write_address[1][1]$_DFF_P_/QN -> u_port1.u_deskew.u_bank1.u_macro/waddr_in[1]

  The worst shift path at FF is now the other side of the range: a
  partition's core_clk register (``prbs9``) into the first stage of its
  synchronizer on the receive clock, which in shift is tx_clk. It keeps
  +2.7 ps. The FIFO's entries into ``rxq_payload`` and ``rxq_lane``, the
  release 1.1 misses, are no longer among the worst paths. At SS the
  worst shift hold path is a partition's own shift path
  (``u_transmit.g_slot[1].u_gearbox.buffer[1]`` into ``prbs_word[12]``,
  +21.7 ps); ``scan_in[19]`` into ``req_wdata[11]`` (-4.5 ps at release
  1.1) is not among the 20 hold paths that the report lists. Its own
  figure on this build was not traced.
- ``make report-clocks``: each level alone passes in func and loopback.
  Flat at SS, func passes every item: core_clk insertion 584.2 ps (limit
  595), tx_clk 599.9 ps, rx_clk 319.5 ps (limit 350), core_clk skew
  59.9 ps, tx_clk skew 51.8 ps, core_clk with tx_clk 75.6 ps. Loopback
  fails one item, as at release 1.1:

  .. code-block:: text

     FAIL flat loopback SS       core_clk with tx_clk skew      115.0 ps (limit 100): 524.3 ps at
          u_port0.u_deskew.g_header[0].u_header.header_ok[64]$_DFFE_PP_/CLK to 639.3 ps at
          u_lane1/scan_chain1_lockup1/CLK

- ``make report-cells``: the top's hold buffers 7.91% of its cell area
  (7,664 BUFx2, 558.7 of 7,062.9 um2; limit 8%), SLVT 4.6% of cells, the
  strip 60.1% of its rows; the partition 7.02%, 6.1% and 60.7%.
- ``make report-latency``: 5 core cycles on both ports (limit 16), from
  the bench's workload run, which passed.
- ``make scan-shift-final``: the partition's 2 chains and the top's 20
  chains flush on the final databases.
- ``make four-state-final``: the synthesized and final netlists of both
  levels pass, with the tx_clk divider starting at 0 and at 1.
- ``make handoff`` and ``make handoff-trial``: 22 files in
  ``build/handoff/manifest.tsv``. The trial reads every mode's SDC and
  SPEF at SS, TT and FF from the hand-off set alone with no Verilog, SPEF
  or SDC warning. Its slacks are the flow's within 0.5 ps (func setup
  +10.9 ps at SS, hold +7.5 ps at FF in every mode, shift hold +24.1 ps at
  SS).

Before and after
----------------

================================ ================== ==================
Item                             Release 1.1        Release 1.2
================================ ================== ==================
Flat shift hold, SS/TT/FF        -4.5/-8.3/-17.4    +21.7/+14.1/+2.7
Flat func and loopback hold,     +21.7/+14.1/+6.8   +21.7/+14.1/+7.5
SS/TT/FF
Loopback window (limit 100 ps)   115.4 ps           115.0 ps
Top setup, hold (sign-off)       +11.1, +6.8 ps     +11.1, +7.5 ps
Top shift hold, SS/TT/FF (top    +14.5/+10.8/+6.8   +23.9/+14.7/+7.5
alone)
Top hold cells in shift          270 at release 1.0 253
tx_data setup in func, SS        +59.0 ps           +16.4 ps
(hand-off trial)
Top hold buffers (limit 8%)      7.91%              7.91%
Top power, cell area             148.14 mW, 6,872.3 148.13 mW, 6,872.2
                                 um2                um2
================================ ================== ==================

Open after this run
-------------------

- The loopback window of core_clk and tx_clk registers across the
  hierarchy: 115.0 ps (limit 100), after the three attempts of release
  1.0. It stays in ``signoff/pending``.
- Flat shift hold at FF closes with +2.7 ps, the thinnest margin of the
  flat runs. The attempt moved both sides of the crossing by one delay;
  the remaining side is the partitions' core_clk-to-receive-clock
  synchronizer paths in shift.
- The forwarded clock's margin in func fell. At release 1.1 the ECO's
  shift round put two delay buffers ahead of each ``tx_clk_out`` port
  buffer, so that the port followed the scan_clk registers in shift; here
  tx_clk comes 52 ps later in shift and the round found nothing to repair.
  In func those buffers had delayed the forwarded clock against its data,
  and without them the worst ``tx_data`` setup margin in the hand-off
  trial is +16.4 ps at SS (+59.0 ps at release 1.1), on ``tx_data3[33]``,
  with hold at +896.3 ps. It is met, but the chip's skew between a
  forwarded clock and its data now has 16.4 ps at SS. The func timing
  of the forwarded clock does not enter the ECO round's choice; it was
  left as it is for this release.
- The hand-off manifest names its checkout ``6adea97-modified``. The only
  change in the clone was ``runs/signoff.csv``, which the ``--record``
  run writes and which is committed with this record.
