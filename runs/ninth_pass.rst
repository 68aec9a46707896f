Ninth pass: both levels rebuilt from an empty build, the partition with its crossing margin
===========================================================================================

The machine that held the eighth pass's build was replaced, and ``build/``
began empty. This pass rebuilds both levels from committed files with the
changes that the eighth pass left for the next rebuild
(``runs/eighth_pass.rst``, "Open after this pass"):

- d12f1f2: the partition's ECO repairs hold between core_clk and tx_clk
  with 55 ps of hold uncertainty (``eco_hold_uncertainty`` in
  ``flow/pcs_lane/eco.tcl``, applied by ``flow/lib/eco.tcl``), the clocks'
  own 10 ps and about 45 ps for the top's 5% early and late derates on
  about 450 ps of tree below the top's last common buffer. Setup and
  sign-off keep the constraints' figures.
- d12f1f2: ``flow/lib/gds_dates.py`` sets every date in a streamed GDS to
  2000-01-01 (``flow/lib/gds.sh`` runs it after KLayout), so that one
  layout streams to one file; ``tests/flow/test_gds_dates.py`` shows it
  failing on truncated and malformed streams. The partition's GDS changes
  with this, which its new sign-off run covers.
- d12f1f2: ``make signoff`` runs two jobs at a time, the partition's
  sign-off run beside the top's tree, route and ECO, and each part writes
  its exit status, so that a failed part stops none of the others.
- 0370bc4: the top's tree gives a scan lockup latch whose falling edge
  comes before the window delay cells at its own clock pin
  (``flow/pcs_tgc/clock.tcl``, "SCAN LOCKUP LATCHES").
  ``scan_chain19_lockup2``, at 516.2 ps flat in loopback on the build of
  8e98e7b, held the loopback window at 126.8 ps.

The stages ran from this session's checkout (``make -j2 pcs_lane-route
pcs_tgc-detail`` from 2e45f85, then ``make -j2 flow-tgc
signoff-lane-status`` from 0370bc4). No stage input changed between
those commits: the changes above are inputs of the ECO, GDS and tree
stages only, which ran after they were committed.

Partition
---------

============================ ================================================
Stage                        Result (8 threads)
============================ ================================================
Synthesis                    17,448 cells, 41 s
Placement to global route    33 s, 25 s, 18 s, 30 s, 41 s, 22 s and 39 s
                             for placement, detailed placement, tree,
                             repair, hold, hold in shift and global route
Detailed route               0 violations, 973 s
ECO, four rounds             func: nothing to repair (setup +20.2 ps; with
                             the crossing margin hold reads -3.5 ps, which
                             this round does not repair); flow SDC at SS
                             and FF: 13 cells; loopback at SS and FF: 105
                             cells; 855 s for the stage
Final timing                 setup +32.4 ps at SS; hold +21.5, +13.9 and
                             +11.1 ps at SS, TT and FF in func and
                             loopback; shift hold +19.8, +8.3 and +3.3 ps
                             (``6_timing.rpt``)
Insertion at SS (func)       core_clk 221.8 ps, tx_clk 211.8 ps
                             (``insertion.tcl``)
============================ ================================================

The ECO rounds added the same cells as the separate build of the eighth
pass that first tried the margin (13 and 105), and the final timing reads
the same setup and hold (+32.4 and +3.3 ps).

``make signoff-lane-status`` (``signoff run signoff/pcs_lane.toml -j 4``)
on this build, beside the top's tree and route, took 38 minutes:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 490 s
   PASS  drc          3 of 3 items passed, 1588 s
   PASS  gatesim      18 of 18 items passed, 1733 s
   PASS  mutants      2 of 2 items passed, 2250 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=3364.1 power_mw=6.0725 setup_slack_ns=0.032442 hold_slack_ns=0.003295
   SIGNOFF PASS pcs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Mutants 90% and 75%, coverage 97.75% of lines and 97.47% of branches,
IR drop 0.114% (VDD) and 0.106% (VSS), 6.07 mW at TT. The GDS's SHA-256
begins f8647910ee6a7558. Every figure lies within 2% of the partition's
row in ``runs/signoff.csv`` (the record check), so the run was not
recorded again.

Top
---

=========================== ================================================
Stage                       Result
=========================== ================================================
Synthesis                   38,112 cells, 48 s
Floorplan, placement        31 s, 72 s
Tree                        463 s; the partitions' core_clk tree at
                            ``core_clk_4_delayed04686``; 1,626 leaf delay
                            cells in four passes; ``scan_chain19_lockup2``
                            from 520.1 to 551.2 ps at its falling edge
                            behind one delay cell (placement estimate)
Repair                      171 s; setup +69.1 ps core_clk, +129.2 ps
                            tx_clk, +25.0 ps tx_clk_out
Hold, hold in shift         7,153 cells (+13.8 ps); 270 more in shift
Global route                179 s
=========================== ================================================

The top's detailed route (45 minutes on 12 threads, beside the
partition's sign-off run) ended with one violation, a short on M6 between
``net3998`` and the edge of ``u_lane2`` at (133.43, 132.80) um, and the
stage failed. The route stage now routes the nets that the report names
again, twice at most (``flow/lib/reroute.tcl``, shared with the last ECO
round, which held the same procedure). The partition's route had no
violation, so the reroute changes nothing there, and its stage's stamp was
written again over the same database. The top's route, ECO rounds, final
views, sign-off run and own scripts have not run on this build.

Open after this pass
--------------------

- The top from its detailed route: the rerun with the reroute, the ECO
  rounds and the last round, the final views, the whole sign-off run, and
  the own scripts (flat timing, clocks, cells, scan shift, four-state,
  hand-off). The flat hold that the crossing margin addresses and the
  loopback window that the lockup latch's delay addresses are judged only
  then.
- Flat hold in shift: the tx_clk mux takes scan_clk without the divider's
  140 ps (``runs/eighth_pass.rst``); no change in this build.
- The release run: this build is from an empty ``build/`` at committed
  files, but its stages ran from two make commands and one commit of
  inputs changed under the top's route (the reroute).
