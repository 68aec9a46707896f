Release 1.6 run
===============

Release 1.6 is release 1.5's build (``runs/release_1_5.rst``) with one
more stage at the top, the scan clock ECO, and the top's stages after it.
The clone of release 1.5 was pulled to 008d988, which adds the stage
(``flow/lib/scan_eco.tcl``, ``flow/pcs_tgc/scan_eco.tcl``) between the
clock window ECO and the final stage. No stage before it reads a file
that the pull changed, and every earlier stage of both levels was up to
date by its hash: the partition's database, views and GDS are release
1.5's, and so are its two sign-off runs. The top's final stage, GDS,
timing and pictures ran again, and then the top's sign-off with the
release bars and the own scripts (2026-12-25, 15 cores).

The cause
---------

Flat hold in shift missed on release 1.5 by 6.7, 0.2 and 7.6 ps at SS, TT
and FF. In shift each partition's core_clk pin takes scan_clk behind the
top's core root delay cells, and its tx_clk pin behind the tx_clk mux,
whose scan input has two delay cells of its own from the top's tree step.
Inside a partition the paths from tx_clk registers into core_clk
synchronizers need the tx_clk pin late enough against the core_clk pin,
and the paths from core_clk registers into tx_clk registers (the top's
``txq_data`` hop, and the receive side's synchronizers, which run on
tx_clk in shift) need it early enough. The partition times shift with
scan_clk on both pins at once, and the top times the partitions by their
views, so only flat timing sees either side. At FF on release 1.5, in
``u_lane5``:

.. code-block:: text

   partition_tx_clk_trunk_2_24644/Y     143.6 ps   (tx_clk pin, scan_clk through the mux)
   partition_core_clk_trunk_2_24651/Y   219.8 ps   (core_clk pin, scan_clk behind the core root delay)
   u_lane5/inject_done -> u_lane5/u_config.u_inject_done_sync.stage1/D   -7.6 ps

At SS the one miss, ``scan_in[16]`` into a deskew register's scan input,
counts the port's budget from the scan clock's mean arrival, which the
timer places at a partition register on tx_clk, so it gains with the
same change.

Trials
------

Flat STA on release 1.5's final netlists and SPEF, with cells swapped or
added in the timer only (the new cell's wire not counted). Worst shift
hold at FF, tx_clk into core_clk side and core_clk into tx_clk side, ps:

=================================================== ========= =========
Change at the tx_clk mux's scan input               tx->core  core->tx
=================================================== ========= =========
none (delay cells LVT, scan gate SLVT)              -7.6      not read
both delay cells RVT                                -3.4      not read
the same, scan gate LVT                             -1.8      not read
the same, scan gate RVT                             +0.9      +15.7
the same and a BUFx2 RVT ahead of the gate          +11.8     +3.3
the same and a BUFx2 LVT ahead of the gate          +10.0     +5.4
the same and a BUFx4 RVT ahead of the gate          about +17 -1.0
=================================================== ========= =========

With the gate RVT and a BUFx2 LVT, flat shift hold at SS and TT was
+26.6 and +15.7 ps (both at ``tx_clk_out`` pins). The stage takes the gate
LVT rather than RVT (2.7 ps less at FF), which puts both sides near
+7.5 ps at FF. A threshold voltage swap keeps the footprint and the
route; the new cell needs a place and its two nets a new route.

The stage
---------

``make pcs_tgc-scan-eco`` on release 1.5's ``6_clock_eco.odb`` and its
extracted parasitics, in 895 s (extraction 44 s, the route of the two
nets most of the rest):

.. code-block:: text

   SCAN ECO: tx_clk mux _64388_, scan gate _64387_/A, delay cells tx_clk_scan_delay14622, tx_clk_scan_delay04621
   SCAN ECO before: scan input arrival 44.8 ps, top shift hold 3.5 ps at FF
   SCAN ECO: tx_clk_scan_delay14622 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R
   SCAN ECO: tx_clk_scan_delay04621 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R
   SCAN ECO: _64387_ AND2x4_ASAP7_75t_SL to AND2x4_ASAP7_75t_L
   SCAN ECO: tx_clk_scan_delay_eco12259 (BUFx2_ASAP7_75t_L) at (169.560, 200.610) um, ahead of _64387_/A
   SCAN ECO after: scan input arrival 61.0 ps, top shift hold 3.5 ps at FF (new nets estimated from placement)
   SCAN ECO: 2 nets to route again: tx_clk_scan_delayed14621, tx_clk_scan_delayed_eco12258
   SCAN ECO route: no violation

The first run of the stage stopped before it wrote a database: it
looked the new cell up by the name that it had given, and
``insert_buffer`` appends a number to it. The stage now takes the cell
that drives the gate's input.

Then ``make flow-tgc`` (final stage 240 s, GDS, timing, pictures; 463 s
in all).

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
shift     TT         +883.9    +7.0
shift     FF         +903.2    +2.8
========= ========== ========= =========

func and loopback read as on release 1.5. In shift the top's worst hold
path at FF is still ``scan_in[16]`` into the deskew register's scan input,
now +2.8 ps against +3.5 ps, since the top alone counts the port's
budget from a mean arrival that the later tx_clk pins move.

Top sign-off
------------

``signoff run signoff/pcs_tgc.toml -j 9 --release`` on the final
database of 008d988, with the partition's passing runs of release 1.5, in
3,727 s beside the own scripts:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 829 s
   PASS  clocks       27 of 27 items passed, 1434 s
   PASS  gatesim      24 of 24 items passed, 1899 s
   PASS  ir           2 of 2 items passed, 2060 s
   PASS  drc          3 of 3 items passed, 3551 s
   PASS  mutants      2 of 2 items passed, 3716 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=6687.3 power_mw=144.49 setup_slack_ns=0.006609 hold_slack_ns=0.002757
   SIGNOFF PASS pcs_tgc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

IR drop 0.489% (VDD) and 0.463% (VSS) at TT, coverage 98.85% of lines and
98.46% of branches, mutants 27 of 30 and 15 of 20 control, as on release
1.5.

``signoff run signoff/pcs_tgc.toml -j 9 --record`` on the same database
then gave SIGNOFF PASS, 29 checks passed with the lock, in 3,908 s beside
a CI rehearsal. Its figures replace release 1.3's top rows in
``runs/signoff.csv``:

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pcs_tgc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own scripts on the final databases
----------------------------------

``make signoff-own`` on this build (``build/logs/own16.log``), beside the
top's sign-off run, in 3,914 s. It fails on the clock report's loopback
window alone.

- ``make report-flat``:

  ========= ================== ==================
  Mode      Setup SS/TT/FF ps  Hold SS/TT/FF ps
  ========= ================== ==================
  func      +4.2/+62.9/+78.7   +14.5/+11.6/+6.5
  loopback  +4.2/+62.9/+78.7   +14.5/+11.6/+6.5
  shift     +846.2/+883.9/     +25.3/+18.0/+6.5
            +903.2
  ========= ================== ==================

  .. code-block:: text

     PASS flat shift SS          hold slack                     +25.3 ps (limit +0.0), TNS 0.0 ps: scan_in[16] ->
          u_port0.u_deskew.g_header[0].u_header.header_ok[56]$_DFFE_PP_/SI
     PASS flat shift TT          hold slack                     +18.0 ps (limit +0.0), TNS 0.0 ps: scan_clk -> tx_clk_out5
     PASS flat shift FF          hold slack                     +6.5 ps (limit +0.0), TNS 0.0 ps:
          resp_rdata[7]$_DFF_P_/QN -> u_port1.u_registers.snap_slots[12]$_SDFFE_PN0P_/SI

  At FF the worst shift hold path is now one of the top's own, as in func.
  The two sides of the partitions' window, read in a session of their
  own on the same netlists and SPEF, keep +8.0 ps (``u_lane5``'s
  ``inject_done`` into its synchronizer) and +7.7 ps (``txq_data[72]``
  into ``u_lane1``), and the receive synchronizers +8.5 ps.

- ``make report-clocks``: as on release 1.5, since the stage's cells carry
  no clock in func or loopback. Loopback fails one item:

  .. code-block:: text

     FAIL flat loopback SS       core_clk with tx_clk skew      134.0 ps (limit 100): 492.2 ps at
          u_port1.u_deskew.u_bank2.u_macro/rclk to 626.2 ps at u_lane1/scan_chain0_lockup1/CLK

- ``make report-cells``: the top's hold buffers 7.50% of its cell area
  (7,078 buffers, 516.0 of 6,878.0 um2; limit 8%), SLVT 4.8% of cells,
  the strip 58.5% of its rows; the partition 6.76%, 6.2% and 60.4%.
- ``make report-latency``: 5 core cycles on both ports (limit 16).
- ``make scan-shift-final``: the partition's 2 chains and the top's 20
  chains (41,621 scan flops) flush on the final databases.
- ``make four-state-final``: the synthesized and final netlists of both
  levels pass, with the tx_clk divider starting at 0 and at 1.
- ``make handoff`` and ``make handoff-trial``: 22 files in
  ``build/handoff/manifest.tsv``. The trial reads every mode's SDC and
  SPEF at SS, TT and FF from the hand-off set alone with no Verilog, SPEF
  or SDC warning. Its slacks are the flow's within 1.3 ps (shift hold
  +10.6 ps at SS against +9.3 ps; func setup +6.1 ps at SS against
  +6.6 ps, shift hold +2.5 ps at FF against +2.8 ps). The worst
  ``tx_data`` setup is +20.3 ps at SS, on ``tx_data4[43]``, as on release
  1.5.

CI rehearsal
------------

``.ci/run`` on a clean clone of 53f7379 with an empty ``HOME``, at a low
priority beside the top's ``--record`` run, passed in 2,714 s. The
function checks of both levels were the longest step (2,714 s, beside
the others), against 1,561 s for the whole rehearsal at release 1.5 on
a machine with nothing else running.

Before and after
----------------

=================================== ================== ==================
Item                                Release 1.5        Release 1.6
=================================== ================== ==================
Flat shift hold, SS/TT/FF           -6.7/-0.2/-7.6     +25.3/+18.0/+6.5
Flat shift hold at FF, tx_clk into  -7.6               +8.0
core_clk / core_clk into tx_clk     not read           +7.7
Top shift hold, SS/TT/FF            +9.3/+6.5/+3.5     +9.3/+7.0/+2.8
scan_clk at the tx_clk mux's scan   44.8 ps            61.0 ps
input, FF (stage's estimate)
Loopback window, banks counted      134.0 ps           134.0 ps
(limit 100 ps)
Top setup at SS, hold at FF (func)  +6.6, +4.2 ps      +6.6, +4.2 ps
Top hold buffers                    7.50%              7.50%
Top power at TT                     144.5 mW           144.5 mW
=================================== ================== ==================

Not checked or open
-------------------

- The loopback window stays open (``signoff/pending``), as on release
  1.5.
- The stage is judged by the flat report afterwards and not by itself:
  it times the top alone, which sees neither side of the partitions'
  window. Its cells and the BUFx2 master were chosen from the trials
  above, on this build's netlists; a new route of the top moves both
  sides, and the trials would need to be run again on it.
- The window in shift is about 16 ps wide at FF (+8.0 and +7.7 ps on
  the two sides), so a top route that moves the partitions' two clock
  pins apart by more than about 8 ps in shift would miss again. No
  constraint holds the two pins together in shift.
- The trials added the BUFx2 in the timer without its wire; the figures
  above are from the routed cell.
- The partition's runs are release 1.5's on the same database.
- The stage repeats the incremental route steps of the ECO stage and the
  net helpers of the clock window ECO (``duplicates``). Sharing them
  would change the inputs of stages that this build keeps, and was left
  for a build from an empty ``build/``.
