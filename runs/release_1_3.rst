Release 1.3 run
===============

Release 1.3 is one build of one flow, from an empty ``build/``, after
three RTL repairs. A fresh clone of d7bc920 started both levels
(2026-12-24, 15 cores). It was pulled to c810fd7 while the partition was
being routed, and the top's synthesis ran again there. c810fd7 changes
only the test hook in ``rtl/tgc_clocks.sv``, which synthesis does not
see, and the netlist came out byte for byte the same, so the top's
floorplan and placement stood. The clone was then pulled to 445c358 (the
three testbench runs) before the partition's sign-off, and to b0e60c7
(the clock report and the documents) before the top's sign-off. No flow
stage reads a file that those pulls changed, and no stage's hash was taken
over.

Changes against release 1.2
---------------------------

- d540088: the marker lock restarts in the first receive cycle of a new
  AM_SPACING, and a block decided in that cycle is neither written nor
  counted. The testbench run ``spacing`` fails without it (BIP_ERRORS 3 on
  partition 4 slot 0 after 24 changes on 50f06dd).
- 40d7c21: the clear and snapshot toggles to the receive domain keep their
  values over ``rst_n``. The run ``clears`` fails without it (BIP_ERRORS 2
  read as 0 after a 4-cycle ``rst_n`` on 50f06dd).
- d7bc920: ``tx_rst_n`` takes both stages of the core reset pipe, so a
  short ``rst_n`` pulse also resets the tx_clk domains. The run
  ``reset_pulse`` in ``make bench-timed`` fails without it (no zero word
  on any tx_data lane, and every lane on the wrong slot after five of the
  seven pulses at a tx_clk rising edge, on 50f06dd with the same 30 ps on
  the reset pipe registers).
- b3b9424: the clock report counts the deskew banks' clock pins in every
  skew item across the hierarchy, and gives the figure without them as a
  note.

Synthesis gives 17,656 cells for the partition (17,448 at release 1.2)
and 37,916 for the top.

Stage times
-----------

Wall times (s) from the clone's logs. The partition's route and ECO ran
beside the testbench work, the top's flow beside the partition's sign-off
and a CI rehearsal, so they are longer than at release 1.2.

======================= =========== ======================== =============
Partition stage         Time        Top stage                Time
======================= =========== ======================== =============
Synthesis               102         Synthesis (twice)        132, 112
Floorplan, abstract     44, 12      Floorplan                54
Placement               77          Placement                194
Detailed placement      72          Detailed placement       243
Tree, loopback check    49, 20      Tree                     815
Repair                  69          Repair                   387
Hold, hold in shift     94, 54      Hold, hold in shift      418, 126
Global route            114         Global route             258
Detailed route          2,391       Detailed route           4,592
ECO (four rounds)       2,373       ECO (four rounds)        1,688
Final, GDS              84, 28      Last ECO round           1,040
Views SS, TT, FF        51, 56, 55  Final, GDS               222, 27
Insertion, loopback     70, 44      Timing, every mode       191
Timing, every mode      166         Sign-off (``-j 10``)     2,623
Sign-off (``-j 4``)     5,192       Release bars (``-j 12``) 2,759
Release bars (``-j 3``) 5,141
======================= =========== ======================== =============

Partition
---------

The detailed route and every ECO route ended clean. Timing on the final
database (``build/flow/pcs_lane/6_timing.rpt``):

========= ========== ========= =========
Mode      Corner     Setup ps  Hold ps
========= ========== ========= =========
func      SS         +26.7     +31.6
func      TT         +57.8     +17.7
func      FF         +71.2     +7.8
loopback  SS, TT, FF as func   as func
shift     SS         +2,325.1  +12.2
shift     TT         +2,349.6  +4.1
shift     FF         +2,362.3  +0.2
========= ========== ========= =========

Shift hold at FF keeps 0.2 ps, the thinnest margin of the build (+3.0 ps at
release 1.2).

- ``signoff run signoff/pcs_lane.toml -j 4 --record``: SIGNOFF PASS, 27
  checks passed, lock included, in 5,192 s. Bench 17 of 17 (twelve runs,
  81 s in all, which the command notes as slow for gatesim and mutants),
  gatesim 24 of 24, coverage 97.74% of lines and 97.47% of branches,
  mutants 27 of 30 and 15 of 20 control, power 6.02 mW at TT, IR drop
  0.104% (VDD) and 0.128% (VSS), cell area 3,387.8 um2.
- ``signoff run signoff/pcs_lane.toml -j 3 --release``: SIGNOFF PASS, 28
  checks passed, lock passed and record 18 of 18, in 5,141 s.

Top
---

The tree step built the top's trees as at release 1.2, with one more
root delay cell on core_clk and far fewer leaf delays:

.. code-block:: text

   tx_clk mux scan input _64387_/A: 2 BUFx4_ASAP7_75t_L cells, 52.1 ps at SS
   core_clk root delayed by 7 BUFx4_ASAP7_75t_L cells
   window before the leaf delays: 498.2 to 614.3 ps, leaves wanted from 530.3 ps
   leaf delay pass 1: 25 leaves delayed, window from 530.3 ps
   core_clk leaves: 367 delay cells
   bank clock pins: 0 delay cells
   hclk root delayed by 16 BUFx4_ASAP7_75t_L cells

Release 1.2 took six root cells and 1,639 leaf delay cells. Hold repair
added 6,638 cells in func (7,158 at release 1.2) and 264 in shift (253).
The detailed route ended with no violation. The ECO stage's four rounds:

======= ================ ====================================== =====================
Round   Mode, corners    Change                                 Route
======= ================ ====================================== =====================
1       func, TT, clock  nothing to repair                      none
2       func, SS, design 11 cells resized (setup -58.3 ps       9 nets, clean
        and setup        before, at ``req_wdata[15]``'s scan
                         input; +13.6 ps after)
3       flow, SS and FF, one net over the slew limit repaired   none
        design and hold  by resizing, no cell added
4       shift, SS and    nothing to repair (hold +7.9 ps)       none
        FF, forwarded
        and hold
======= ================ ====================================== =====================

The last ECO round added no cell and routed two nets again.

Top timing on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

(``build/flow/pcs_tgc/6_timing.rpt``, each mode and corner in a session
of its own)

========= ========== ========= =========
Mode      Corner     Setup ps  Hold ps
========= ========== ========= =========
func      SS         +13.3     +26.2
func      TT         +51.9     +17.3
func      FF         +69.0     +7.9
loopback  SS, TT, FF as func   as func
shift     SS         +841.2    +18.4
shift     TT         +880.6    +12.0
shift     FF         +901.0    +7.9
========= ========== ========= =========

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/pcs_tgc.toml -j 10 --record`` on the final database
of b0e60c7, with the partition's passing run of this build, in 2,623 s:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 459 s
   PASS  routing      5 of 5 items passed, 747 s
   PASS  ir           2 of 2 items passed, 941 s
   PASS  clocks       27 of 27 items passed, 1413 s
   PASS  gatesim      24 of 24 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 2356 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6679.5 power_mw=144.67 setup_slack_ns=0.013334 hold_slack_ns=0.007904
   SIGNOFF PASS pcs_tgc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` (committed with this record)
replace those of release 1.2 at both levels. IR drop: 0.536% (VDD) and
0.463% (VSS) at TT. Coverage 98.65% of lines and 98.31% of branches,
mutants 27 of 30 and 15 of 20 control. 36,629 cells, buffers and ties
aside.

Then ``signoff run signoff/pcs_tgc.toml -j 12 --release`` on the same
build, in 2,759 s: SIGNOFF PASS, 30 checks passed, lock 2 of 2, levels 1
of 1 and record 18 of 18.

Own scripts on the final databases
----------------------------------

``make signoff-own`` on this build (``build/logs/own.log``), beside the
top's sign-off runs. It exits 1, for the one item below.

- ``make report-flat``, flat across the hierarchy, one session a mode and
  corner. Every item passes:

  ========= ================== ======================================================
  Mode      Setup SS/TT/FF ps  Hold SS/TT/FF ps
  ========= ================== ======================================================
  func      +13.3/+60.0/+75.8  +26.2/+17.3/+7.8
  loopback  +13.3/+60.0/+75.8  +26.2/+17.3/+7.8
  shift     +841.2/+880.6/     +17.1/+11.2/+1.7
            +901.0
  ========= ================== ======================================================

  The worst shift paths at FF (``build/report/flat_shift_FF.paths``) are
  the same class as at release 1.2, a partition's core_clk register into
  its receive synchronizer:

  .. code-block:: text

     flat shift FF, hold
           +1.7 ps  scan_clk     u_lane6/prbs9$_SDFFE_PN0P_/QN -> u_lane6/u_rx_registers.u_prbs9_sync.stage1$_SDFF_PN0_/D
           +2.1 ps  scan_clk     u_lane7/prbs9$_SDFFE_PN0P_/QN -> u_lane7/u_rx_registers.u_prbs9_sync.stage1$_SDFF_PN0_/D
           +5.0 ps  scan_clk     u_lane2/prbs9$_SDFFE_PN0P_/QN -> u_lane2/u_rx_registers.u_prbs9_sync.stage1$_SDFF_PN0_/D

- ``make report-clocks``, which now counts the deskew banks' clock pins
  (480.8 to 525.7 ps at SS) in every skew item and gives the figure
  without them as a note. Each level alone passes in func and loopback.
  Flat at SS, func passes every item: core_clk insertion 566.5 ps (limit
  595), tx_clk 580.5 ps, rx_clk 325.4 ps (limit 350), core_clk skew
  85.7 ps (57.4 ps without the banks), tx_clk skew 46.4 ps, core_clk with
  tx_clk 99.7 ps (71.4 ps without the banks). Loopback fails one item:

  .. code-block:: text

     FAIL flat loopback SS       core_clk with tx_clk skew      147.7 ps (limit 100): 480.8 ps at
          u_port1.u_deskew.u_bank2.u_macro/wclk to 628.5 ps at u_lane2/scan_chain1_lockup1/CLK
     INFO flat loopback SS       core_clk with tx_clk skew without the bank clock pins 119.4 ps: 509.1 ps at
          u_port1.u_deskew.write_row[0][17]$_SDFFCE_PP0P_/CLK to 628.5 ps at u_lane2/scan_chain1_lockup1/CLK

  The func window with the banks counted closes with 0.3 ps to spare. On
  release 1.2 the same count gives 105.5 ps (bank pins from 494.4 ps, the
  latest func sink at 599.9 ps), so that build missed it. This build's
  tree ends its func sinks earlier (580.5 ps), with one more core_clk root
  cell and 367 leaf delay cells against 1,639. No change was made to the
  tree for it, and the margin is not held by any step of the flow.
- ``make report-cells``: the top's hold buffers 7.55% of its cell area
  (7,114 buffers, 518.6 of 6,870.3 um2; limit 8%, 216 at bank inputs),
  SLVT 4.9% of cells, the strip 58.4% of its rows; the partition 6.69%,
  5.9% and 60.8%.
- ``make report-latency``: 5 core cycles on both ports (limit 16), from
  the bench's workload run, which passed.
- ``make scan-shift-final``: the partition's 2 chains and the top's 20
  chains (41,621 scan flops) flush on the final databases.
- ``make four-state-final``: the synthesized and final netlists of both
  levels pass, with the tx_clk divider starting at 0 and at 1.
- ``make handoff`` and ``make handoff-trial``: 22 files in
  ``build/handoff/manifest.tsv``. The trial reads every mode's SDC and
  SPEF at SS, TT and FF from the hand-off set alone with no Verilog, SPEF
  or SDC warning. Its slacks are the flow's within 0.1 ps (func setup
  +13.3 ps at SS, hold +7.9 ps at FF in every mode, shift hold +18.5 ps at
  SS). The worst ``tx_data`` setup is +17.2 ps at SS, on ``tx_data5[0]``.

Before and after
----------------

=================================== ================== ==================
Item                                Release 1.2        Release 1.3
=================================== ================== ==================
Flat func window, banks counted     105.5 ps (from its 99.7 ps
(limit 100 ps)                      figures)
Loopback window, banks counted      144.9 ps (from its 147.7 ps
                                    figures)
Loopback window without the banks   115.0 ps           119.4 ps
Flat shift hold, SS/TT/FF           +21.7/+14.1/+2.7   +17.1/+11.2/+1.7
Top setup, hold (sign-off)          +11.1, +7.5 ps     +13.3, +7.9 ps
Partition setup, hold (sign-off)    +32.4, +3.0 ps     +26.7, +0.2 ps
Top hold buffers                    7.91%              7.55%
Top power at TT                     148.1 mW           144.7 mW
Top cell area                       6,872.2 um2        6,679.5 um2
=================================== ================== ==================

Not checked or open
-------------------

- The loopback window stays open (``signoff/pending``).
- The partition's shift hold at FF keeps 0.2 ps, and the flat func window
  with the banks 0.3 ps. Neither margin is targeted by the flow, so a
  later build may miss either.
- The testbench runs take 57 s at the top and 81 s at the partition, over
  the 40 s that the sign-off command advises for gatesim and mutants.
  ``spacing`` alone takes about 14 s, most of it the first marker period
  after reset at the standard spacing.
- ``spacing`` sees the fault of the AM_SPACING change through the counters
  only. The FIFO entry with lane 0 has no legal observable at the pins or
  registers. ``clears`` likewise cannot see the unrequested snapshot.
- ``reset_pulse`` finds the short-pulse fault only in ``make bench-timed``.
  The sign-off bench, gatesim and mutants build without the delay, and
  there the run checks only the lane slots after short resets.
