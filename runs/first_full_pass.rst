First full pass to GDS
======================

Both levels were taken from RTL to GDS for the first time, with scan
stitched, clock trees built to the budgets, hold repaired and every net
routed. The build ran from a clean worktree of commit 670fa77, with
``flow/pcs_tgc/eco.tcl`` of commit 7321115 for the top, so that edits in
progress elsewhere could not reach it. The RTL is that of commit 1f8a9e4.

Partition
---------

Synthesis gave 17,511 cells with 4,226 flops and 38 clock gates. Scan
stitching made two chains of 2,104 and 2,103 flops (tx_clk, rx_clk,
core_clk), each with one DLLx1 lockup where it leaves the receive domain.

The first trial tree had 124 ps of receive skew. The trace of the latest
receive register ran through a clock gate whose gated net the tree builder
had given two more levels than the free registers. Two changes brought the
receive sinks within about 60 ps of each other, measured as the mean of
early and late arrival:

- every clock gate's registers are split by location into groups of at most
  12, each group with its own copy of the gate (ICGx3) at its centre, and
  the gated nets are left out of the tree, so each gate sits at leaf depth;
- the transmit tree's root is delayed by two BUFx4 cells at the port, so
  that in loopback the receive registers, which take tx_clk through the
  branch buffer, the mux and the receive tree, land with the transmit
  registers.

Repair ran setup at SS alone and hold at FF with SS loaded. With two corners
loaded, the forwarded tx_clk_out took the fast corner's latency against the
slow data and read -81.7 ps, where SS alone reads +50.5 ps on the same path.

======================= ============ ============= ========== ========== =========
Stage                   core_clk ps  tx_clk ps     rx_clk ps  tx_clk_out Runtime
======================= ============ ============= ========== ========== =========
Detailed placement      +212.2       -1.0          +165.6     +10.9      68 s
Tree and setup repair   +155.7       +218.2        +432.8     +40.4      43 + 68 s
Final, extracted        +161.2       -32.0         +423.2     +40.2      --
======================= ============ ============= ========== ========== =========

Slack is the worst setup slack at SS with 5% OCV, on the flow's constraints.
The final tx_clk figure is the scan_en tree into the SE pins of the tx_data
registers (13 buffers deep). The flow's constraints give scan_en the whole
core period, while sign-off holds it at 0 in func and loopback and gives it
5 ns in shift, so it is no sign-off path.

Hold repair added 2,533 cells (2,437 of them BUFx2), most of them on the
shift paths from one flop's output to the next flop's scan input. Global
route had no overflow (M2 usage 54%, M5 and M6 under 10%). Detailed route
ended with no violation after 7 iterations and 42 minutes on 6 threads,
and check_antennas found none. The final netlist, DEF, SPEF, GDS and the
three timing views were written from the routed database.

========================== ===================================
Figure                     Partition
========================== ===================================
Cell area                  3,362 um2, 68% of the core
Hold buffers               2,533 cells (5.4% of cell area at the hold stage)
Tree latency, SS, func     core_clk 107 to 140 ps, tx_clk 191 to 259 ps,
                           rx_clk 209 to 314 ps (report_clock_latency,
                           early to late)
Routing                    0 violations, 0 overflow
========================== ===================================

The detailed-route stage wrote its database once the router had ended with
no violation, and then sat for over ten minutes in ``design_is_routed``,
which had started another router pass. It was stopped there, and the final
stage, the GDS and the views were run by hand on the saved database with
the stage's own commands. The stage now counts unrouted nets from the
database instead (12f0beb).

Partition sign-off
------------------

The first whole run read 8,743 M2 minimum-area and 1,575 M3 corner-spacing
misses, and LVS missed four short M2 jogs in the GDS. The final stage had
written the database and the DEF after extraction, which drops the
router's patches (``note: no wire has a patch: extract_parasitics drops
them``). With the writes moved ahead of extraction (75ccc88) the final
stage was run again on the same routed database, and routing, DRC and LVS
pass. The run also named ``g_slot[*].u_slot.locked`` as an unlisted
crossing (c04e86c) and read loopback hold misses into the receive side's
synchronizers, which now have no hold check in loopback (c819cb8).

``signoff run signoff/pcs_lane.toml`` on that database: 23 checks pass.

=========== ===============================================================
Check       Result
=========== ===============================================================
routing     pass, 0 router violations
drc, lvs    pass (0 DRC; LVS traces metal to pins, the kit has no deck)
ir, power   pass, 0.10% drop, 5.99 mW at the workload
equiv, rtl  pass
crossings   pass, 1,454 crossings
clocks      pass, clock-pin slew 31 ps
coverage    pass, 96.7% of lines, 94.6% of branches
slack       func passes at SS, TT and FF (setup +40.2 ps at SS, hold
            +12.6 ps at FF); loopback hold -58 ps at SS on 16
            synchronizer inputs of static settings; shift fails (hold
            -414 ps, setup -164 ps, output hold -292 ps)
mutants     20 of 30 (66.7%), control 70% (open); 24 of 30 with the
            bench of 22c5bb2 (``runs/bench_and_mutants.rst``)
gatesim     failed from random starts and all ones: two RTL checks at the
            top (deskew bank, generator hop) fired at time 0, before
            reset had acted. Both now start once reset has been seen
            (a1922eb), and the partition's 18 gate-level runs pass
record      no runs/signoff.csv row in the first run
=========== ===============================================================

A second whole run on the same database, with ``--record``, passed 24
checks, left slack and mutants open on their pending rows, and wrote the
partition's figures to ``runs/signoff.csv`` (written by ``signoff run
--record``). Its record check failed only on the pending row for the
missing record, which is now removed.

The shift misses come from two gaps. Hold is repaired with the flow's func
constraints only, so the paths that shift times and func does not, such as
a core_clk register into a receive synchronizer's D pin, get no buffer. And
the scan outputs are launched by core_clk flops about 130 ps after the
pin, while the shift clock's mean arrival over all three trees is 473 ps.
The next pass repairs hold in every mode and ends each chain on a flop near
that mean.

Own scripts on the partition: rx_clk insertion 312 ps (limit 350), skew
63 ps (rx_clk), 27 ps (tx_clk) and 8 ps (core_clk), tx_clk skew in
loopback 63 ps (limit 80). Hold buffers 5.57% of cell area, SLVT 6.4% of
cells, utilization 68.3% of the rows (above the 58 to 66% band). The scan
flush passes on both chains of the routed partition, and the four-state
run passes on its final netlist.

Top
---

Synthesis gave 38,032 cells. Scan made four chains of 1,991 or 1,992 flops
(chain 19 hclk, core_clk, tx_clk with two lockups); bits 0 to 15 pass
through the partitions. Two stops on the way:

- detailed placement stopped on ``[ERROR ODB-0373] Attempt to connect iterm
  to dont_touch net scan_en``. Placement keeps port nets that reach a
  partition unbuffered, and scan_en now also reaches 8,000 scan flops.
  Released and buffered by repair_design, it read -37.9 ns unbuffered and
  -1,096 ps with the core period; its setup is now bounded at 5 ns, half
  the scan period (df7eb8b);
- repair stopped with ``[ERROR RSZ-0025] max utilization reached``, because
  the core holds the partitions and banks. The cap is gone (7bd4dfe).

The tree hangs the tx_clk divider at the core_clk root (66.6 ps) and the
top's core_clk registers reach 411 ps. After the tree, setup at SS is
+35.7 ps on core_clk and +466 ps on tx_clk. The tx_data feedthroughs read
-209.9 ps against tx_clk_out at the top: the partition's early view gives
tx_clk to tx_clk_out as an 11 ps arc, while inside the partition the
forwarded clock leaves through the transmit tree, about 250 ps. The
partition's own sign-off times the same ports with +40.2 ps. The partition
pins' clock slew reaches 247 ps, since the tree builder leaves a long wire
from the last buffer to each partition pin.

The clock script on the globally routed top, with placement parasitics,
puts the top's core_clk registers at 286 to 410 ps (skew 125 ps, limit 100),
the partitions' core_clk pins at 283 to 305 ps, their tx_clk pins at 333 to
395 ps and the banks' clock pins at 335 to 380 ps, 30 to 70 ps ahead of the
deskew registers. With the partition's own 107 to 140 ps of core_clk and 190
to 260 ps of tx_clk, the core and tx sinks across the hierarchy lie about
370 ps apart. The next pass delays the core_clk tree to the tx_clk sinks,
as the plan's common window asks.

Hold repair added 8,756 buffers and left -261 ps. At global route the
top's hold buffers are 9.71% of its 6,856 um2 of cells (limit 8%), SLVT
5.9%, and global route has no overflow. Detailed route had not ended when
this pass closed (16,943, 2,948 and 2,405 violations after the first three
iterations, 20 to 30 minutes each on 6 threads), so the top has no final
database, GDS, layout sign-off or flat timing. Global route used M3 most (44%),
then M5 (35%), M2 (32%) and M7 (25%). Where the router's violations lie was
not analysed in this pass; the strip east of the partitions holds the
top's cells at 71% of its rows. Its function checks pass: lock, design, bench, coverage and
mutants.

Not run in this pass: the top's layout sign-off, flat timing across the
hierarchy, the top's scan flush and four-state run on a final netlist,
skew and insertion across the hierarchy, and a ``make signoff`` from a
clean checkout.
