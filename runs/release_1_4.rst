Release 1.4 run
===============

Release 1.4 is one build of 714fe02 from an empty ``build/``: the flow of
release 1.3 (``runs/release_1_3.rst``) with one more stage at the top, the
clock window ECO. A fresh clone of 714fe02 ran both levels (2026-12-24, 15
cores), then the partition's sign-off runs, the top's run with the release
bars and the project's own scripts. The stage was first run on a copy of
release 1.3's ``build/``, with the same log as below; that machine was
replaced before the logs of its sign-off runs were kept, so the release
was built again. The figures under The cause were read on release 1.3's
build, and every other figure below is of this build. The build came out
as the first run: the same synthesis cell counts, the clock window ECO
starting from the same sinks and slacks, the final timing of both levels
to the digit, and the routed and GDS pictures byte for byte.

Stage times
-----------

Wall times (s) from the clone's logs. The top's synthesis, floorplan and
placement ran beside the partition's stages, the top's route and ECO
beside the partition's two sign-off runs, and the top's sign-off beside
the own scripts.

======================= =========== ======================== =============
Partition stage         Time        Top stage                Time
======================= =========== ======================== =============
Synthesis               90          Synthesis                114
Floorplan, abstract     35, 15      Floorplan                76
Placement               91          Placement                167
Detailed placement      65          Detailed placement       190
Tree, loopback check    48, 21      Tree                     680
Repair                  62          Repair                   317
Hold, hold in shift     84, 58      Hold, hold in shift      339, 65
Global route            108         Global route             148
Detailed route          2,924       Detailed route           5,616
ECO (four rounds)       1,985       ECO (four rounds)        2,199
Final, GDS              48, 11      Last ECO round           1,553
Views SS, TT, FF        32, 30, 33  Clock window ECO         118
Insertion, loopback     37, 49      Final, GDS               190, 31
Timing, every mode      102         Timing, every mode       192
Sign-off (``-j 4``)     4,784       Release bars (``-j 11``) 3,217
Release bars (``-j 4``) 4,375
======================= =========== ======================== =============

The cause
---------

On the routed top of release 1.3 the loopback window of core_clk with
tx_clk was 147.7 ps with the banks' clock pins counted (119.4 ps without
them), against 144.9 and 115.0 ps on release 1.2. Its early end was the
wclk of ``u_port1.u_deskew.u_bank2`` and its late end the receive lockup
latch of ``u_lane2`` on tx_clk. Read at the top with the partition's
views, once on the tree step's database with its placement estimate and
once on the final database with its SPEF (loopback, SS):

=================================================== ========= =========
Pin                                                 Tree step Final
=================================================== ========= =========
``u_port1.u_deskew.u_bank2.u_macro/wclk``           499.3 ps  480.8 ps
``u_port1.u_deskew.write_row[0][17]`` (earliest     530.7 ps  509.1 ps
register)
``txq_data[524]`` (latest register)                 551.4 ps  566.5 ps
``u_lane2/tx_clk``                                  351.8 ps  342.6 ps
``tx_clk`` of the eight partitions                  351.6 to  332.7 to
                                                    352.3 ps  342.6 ps
=================================================== ========= =========

Every buffer of the register tree is 1 to 3 ps faster on its routed
wires than on the estimate, so the register tree's sinks and the banks
hung on it came out about 20 ps early. The gated tree's long wires are
slower routed than estimated (the net from ``clkbuf_2_2__f_core_clk_root``
to its leaf took 34.9 ps against 18.5 ps), so its latest register came
out 15 ps late. The partitions' tx_clk pins came out 9 to 19 ps early,
but unequally: the trunk's routed branches spread them over 9.9 ps, and
the late end of the window sits on the latest of them. The tree step
judged the window on its estimate (84 ps without the banks) and so left
the top's sinks early.

The stage
---------

``flow/lib/clock_eco.tcl`` with ``flow/pcs_tgc/clock_eco.tcl`` runs
after the last ECO round (``make pcs_tgc-clock-eco``, into
``6_clock_eco.odb``), on parasitics extracted from its input, at SS in
loopback. It walks up the clock path of the top's earliest core_clk sink
and gives the cell nearest the root whose sinks are all of the top's
core_clk sinks and nothing else the next slower threshold voltage, while
the latest sink stays at or before 580 ps (the partitions' gearbox
register that ends the func window was at 580.5 ps) and setup and hold
at SS keep 10 ps or their slack before. A cell of the same footprint
needs no new routing. Before the stage, the same change was read on the
final database of release 1.3 at the top with the partition's views:
giving the register tree's root buffer RVT instead moved only that tree
and took the top's setup at SS from +13.3 to +5.8 ps (a register-tree
launch into a gated-tree register, ``core_rst_n`` into ``txq_data[18]``),
and the root delay cell moved every top sink with setup unchanged and
hold at FF from +7.7 to +7.2 ps in func and +6.4 to +6.0 ps in shift.
The stage's log:

.. code-block:: text

   CLOCK ECO before: top core_clk sinks from 480.8 to 566.5 ps, setup 13.3 ps, hold 26.2 ps at SS in loopback
   CLOCK ECO step 0: core_clk_4_delay04654 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R, above u_port1.u_deskew.u_bank2.u_macro/wclk: sinks from 490.2 to 575.9 ps, setup 13.3 ps, hold 26.2 ps
   CLOCK ECO step 1: core_clk_5_delay04655 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R refused (latest sink 583.7 ps)
   CLOCK ECO step 1: core_clk_6_delay04656 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R refused (latest sink 587.6 ps, setup 9.6 ps)
   CLOCK ECO step 1: no cell above u_port1.u_deskew.u_bank2.u_macro/wclk (490.2 ps) can take a slower threshold voltage
   CLOCK ECO after 1 cells: top core_clk sinks from 490.2 to 575.9 ps (from 480.8 to 566.5), setup 13.3 ps, hold 26.2 ps at SS

Partition
---------

The detailed route and every ECO round ended clean. The final database's
timing (``build/flow/pcs_lane/6_timing.rpt``) is release 1.3's to the
digit: setup +26.7 ps at SS, hold +31.6, +17.7 and +7.8 ps at SS, TT and
FF in func and loopback, shift hold +12.2, +4.1 and +0.2 ps. Synthesis
gave 17,656 cells, as at release 1.3.

- ``signoff run signoff/pcs_lane.toml -j 4 --record``: SIGNOFF PASS, 26
  checks passed, in 4,784 s. The lock check was not applicable in this
  run, since the clone had no lock beside it. The figures written to
  ``runs/signoff.csv`` are release 1.3's to the digit, so the file does
  not change: bench 17 of 17, gatesim 24 of 24, coverage 97.74% of lines
  and 97.47% of branches, mutants 27 of 30 and 15 of 20 control, power
  6.02 mW at TT, IR drop 0.104% (VDD) and 0.128% (VSS), cell area
  3,387.8 um2.
- ``signoff run signoff/pcs_lane.toml -j 4 --release``, with the lock
  linked beside the clone: SIGNOFF PASS, 28 checks passed, lock 2 of 2
  and record 18 of 18, in 4,375 s.

Top timing on the final database
--------------------------------

(``build/flow/pcs_tgc/6_timing.rpt``, each mode and corner in a session
of its own)

========= ========== ========= =========
Mode      Corner     Setup ps  Hold ps
========= ========== ========= =========
func      SS         +13.3     +26.2
func      TT         +51.9     +17.3
func      FF         +69.0     +7.9
loopback  SS, TT, FF as func   as func
shift     SS         +841.2    +13.1
shift     TT         +880.6    +10.2
shift     FF         +901.0    +7.9
========= ========== ========= =========

Func and loopback are release 1.3's to the digit. Shift hold at SS and
TT fell from +18.4 and +12.0 ps: in shift the top's core_clk tree also
runs from scan_clk, and its sinks moved against the partitions' and
hclk's.

Top sign-off
------------

``signoff run signoff/pcs_tgc.toml -j 11 --release`` on the final
database of this build, with the partition's passing run, in 3,217 s
beside the own scripts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 727 s
   PASS  lvs          7 of 7 items passed, 942 s
   PASS  gatesim      24 of 24 items passed, 1155 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  clocks       27 of 27 items passed, 1842 s
   PASS  drc          3 of 3 items passed, 3034 s
   PASS  mutants      2 of 2 items passed, 3204 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=6679.5 power_mw=144.67 setup_slack_ns=0.013334 hold_slack_ns=0.007904
   SIGNOFF PASS pcs_tgc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal release 1.3's in ``runs/signoff.csv`` to the printed
digit. IR drop 0.536% (VDD) and 0.463% (VSS) at TT, power 144.7 mW at
TT, coverage 98.65% of lines and 98.31% of branches, and mutants 27 of 30
and 15 of 20 control are also as at release 1.3. The whole run with
``--record`` was not repeated on this build, since the release run's
record check compares those figures.

Own scripts on the final databases
----------------------------------

``make signoff-own`` on this build (``build/logs/own.log``), beside the
top's sign-off run, in 4,329 s. It fails on the one item below (the
clock report), and every other check passes.

- ``make report-flat``: every item passes.

  ========= ================== ======================================================
  Mode      Setup SS/TT/FF ps  Hold SS/TT/FF ps
  ========= ================== ======================================================
  func      +13.3/+60.0/+75.8  +26.2/+17.3/+7.8
  loopback  +13.3/+60.0/+75.8  +26.2/+17.3/+7.8
  shift     +841.2/+880.6/     +17.8/+10.7/+1.7
            +901.0
  ========= ================== ======================================================

- ``make report-clocks``. Each level alone passes in func and loopback.
  Flat at SS, func passes every item: core_clk insertion 575.9 ps (limit
  595), tx_clk 580.5 ps, rx_clk 325.4 ps, core_clk skew 85.7 ps (57.4 ps
  without the banks), tx_clk skew 46.4 ps, core_clk with tx_clk 90.3 ps
  (62.0 ps without the banks), bank pins 490.2 to 535.0 ps. Loopback
  fails one item:

  .. code-block:: text

     FAIL flat loopback SS       core_clk with tx_clk skew      138.4 ps (limit 100): 490.2 ps at
          u_port1.u_deskew.u_bank2.u_macro/wclk to 628.5 ps at u_lane2/scan_chain1_lockup1/CLK
     INFO flat loopback SS       core_clk with tx_clk skew without the bank clock pins 110.1 ps: 518.5 ps at
          u_port1.u_deskew.write_row[0][17]$_SDFFCE_PP0P_/CLK to 628.5 ps at u_lane2/scan_chain1_lockup1/CLK

- ``make report-cells``: the cells are release 1.3's. The top's hold
  buffers 7.55% of its cell area (7,114 buffers, 518.6 of 6,870.3 um2;
  limit 8%, 216 at bank inputs), SLVT 4.9% of cells, the strip 58.4% of its
  rows; the partition 6.69%, 5.9% and 60.8%.
- ``make report-latency``: 5 core cycles on both ports (limit 16).
- ``make scan-shift-final``: the partition's 2 chains and the top's 20
  chains (41,621 scan flops) flush on the final databases.
- ``make four-state-final``: the synthesized and final netlists of both
  levels pass, with the tx_clk divider starting at 0 and at 1.
- ``make handoff`` and ``make handoff-trial``: 22 files in
  ``build/handoff/manifest.tsv``. The trial reads every mode's SDC and
  SPEF at SS, TT and FF from the hand-off set alone with no Verilog, SPEF
  or SDC warning. Its slacks are the flow's within 0.4 ps (func setup
  +13.3 ps at SS, hold +7.9 ps at FF in every mode, shift hold +13.5 ps
  at SS against the flow's +13.1 ps). The worst ``tx_data`` setup is
  +17.2 ps at SS, on ``tx_data5[0]``, as at release 1.3.

Before and after
----------------

=================================== ================== ==================
Item                                Release 1.3        Release 1.4
=================================== ================== ==================
Loopback window, banks counted      147.7 ps           138.4 ps
(limit 100 ps)
Loopback window without the banks   119.4 ps           110.1 ps
Flat func window, banks counted     99.7 ps            90.3 ps
core_clk insertion, flat            566.5 ps           575.9 ps
(limit 595 ps)
Flat shift hold, SS/TT/FF           +17.1/+11.2/+1.7   +17.8/+10.7/+1.7
Top shift hold, SS/TT/FF            +18.4/+12.0/+7.9   +13.1/+10.2/+7.9
Top setup, hold (sign-off)          +13.3, +7.9 ps     +13.3, +7.9 ps
Top hold buffers                    7.55%              7.55%
Top power at TT                     144.7 mW           144.7 mW
=================================== ================== ==================

Not checked or open
-------------------

- The loopback window stays open (``signoff/pending``). The stage
  stopped where the top's latest sink would pass 580 ps. Past that point
  the top's tree, not the partitions', would end the func window, and
  each further ps taken from the early end would come back at the late
  end.
- The routed trunk spreads the partitions' tx_clk pins over 9.9 ps
  (332.7 to 342.6 ps at SS), and the window's late end is the latest of
  them. Balancing the trunk on its routed wires was not tried.
- The stage judges hold at SS only. Hold at TT and FF was read after it by
  the timing stage, the flat report and sign-off, which all pass.
- The partition's shift hold at FF keeps 0.2 ps and flat shift hold at FF
  1.7 ps, as at release 1.3. Neither is targeted by the flow.
- The testbench runs are still over the 40 s that the sign-off command
  advises for gatesim and mutants.
- The sign-off command finds the lock beside the project's checkout, so
  the partition's ``--record`` run in the clone did not compare it. A
  first partition run with the release bars, also without it, was
  stopped after 5,629 s, and the run above was made with the lock linked
  beside the clone. The top's ``--record`` run was not repeated.
