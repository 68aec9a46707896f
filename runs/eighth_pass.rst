Eighth pass: the top's last slew miss, and the flat misses traced
=================================================================

The seventh pass (``runs/seventh_pass.rst``) left one sign-off item open
at the top: 12 pins at up to 367.0 ps of slew (limit 320), 11 of them on
the scan-enable net to chains 18 and 19 and one an INVx1's output. Two of
the project's own flat checks failed too: the loopback window and hold
inside the partitions. This pass repaired the slew on the routed database
in a last ECO round of its own, and traced the flat misses to measured
causes, with a repair tried for each. The build below is that of 8e98e7b:
the tree, route and ECO rounds of 5519a70 (the route of ce4479b), the new
last round, on the partition of ec1f6ca.

Slew on routed parasitics
-------------------------

The seventh pass's flow-SDC round buffered the scan-enable net to the
limit on its placement estimate: one BUFx16f (``wire14031``) at the driver
end of 86 um of wire, which gave the far loads 367 ps once routed and
extracted.

=================================== ========================================================
Attempt                             Result
=================================== ========================================================
90a0f55: every design repair of     The func round added 27 cells, the flow-SDC round 23
the ECO aims 20% under the limit    buffers on 15 nets. That round's route stopped after 60
(``-slew_margin 20``), and a fifth  iterations at 19 shorts and spacing violations on M3 and
round repairs slew again            M4 between the new nets and the supply rails' via
                                    stacks in the strip. Every ECO change reruns all rounds:
                                    1 hour 45 minutes to the failure.
8e34b5d: the rounds back to those   The stage reads ``6_eco.odb`` and leaves the ECO rounds
of 5519a70; the slew repair in a    current. With the 20% margin it put 47 buffers on 37
last round of its own stage,        nets; the route left 30 violations on the same kind of
``6_eco_late``, with the same       nets, and a reroute of the 27 nets that the report
margin and up to three reroutes     named left the same 30; the run was stopped during
                                    the second.
4e718a8, 50c0396, 8c0f0af: a        At 288 ps it put 11 repeaters, several on functional
repeater for each net's loads over  nets with one load whose slew met the limit, after the
a target, midway between the        timing rounds; stopped before its route. At the limit
driver and those loads, then the    (320 ps), one repeater on the scan-enable net, and the
tool's repair                       INVx1's output was left; with the tool's repair after
                                    the repeaters, it found the INVx1 and left it too.
                                    Both stopped before their route.
8e98e7b: a driver over the limit    One BUFx8 on the scan-enable net (11 loads over 320 ps,
takes a larger size of its kind     placed at 143.9, 271.6 um) and the INVx1 ``_34779_`` to
                                    INVx3 (338.8 ps at its output, a partition pin's net).
                                    4 nets routed again, no violation, 24 minutes.
=================================== ========================================================

The last round (``flow/lib/eco_late.sh``, ``flow/lib/eco_late.tcl``,
``flow/pcs_tgc/eco_late.tcl``) runs the flow SDC at SS, where scan_en is
free, on the parasitics extracted from ``6_eco.odb``. Its design repair
puts a repeater midway between a net's driver and the centre of its
standard-cell loads over the limit, resizes a driver whose own output is
over it, and then runs the tool's repair for what is left. Where the
route leaves violations it tears up the nets that the report names and
routes them again (twice at most). The partition has no last round.

The ECO stage's database was still that of 5519a70 when the rounds went
back (the failed run had not replaced it, md5 0b097732), and its inputs
were again byte for byte those of that run, so its stamp was written again
over the same output rather than the four rounds run again. The
partition's ECO stamp was written the same way: its ECO had run again at
the start of this pass and given the same database (md5 0d365b8d). The
partition's final stage ran again for the new ``final.tcl`` and wrote the
same database, DEF and netlist (the SPEF differs in its date line), and
the same three views, so its GDS and its sign-off run of ec1f6ca stand.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/pcs_tgc.toml -j 10 --record`` on the build of
8e98e7b, with the partition's passing run of ec1f6ca (same GDS), took 47
minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed, 2607 s
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   figures: ... cell_area_um2=6867.7 power_mw=147.7 setup_slack_ns=0.013356 hold_slack_ns=0.006214
   SIGNOFF PASS pcs_tgc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels now stand at SIGNOFF PASS on one build: the partition of
ec1f6ca (``runs/fifth_pass.rst``) and the top of 8e98e7b on it.
``runs/signoff.csv`` holds the run's figures.

=================================== ============================ ============================
Item                                5519a70                      8e98e7b
=================================== ============================ ============================
Slew misses (SS)                    12 pins, worst 367.0 ps      none (19 of 19 items)
Setup, every mode and corner        met, +13.6 ps at SS          met, +13.4 ps at SS
Hold, func and loopback (SS/TT/FF)  +23.8 / +16.7 / +6.8 ps      +23.5 / +17.1 / +6.8 ps
Hold, shift (SS/TT/FF), outputs in  +15.9 / +7.1 / +6.1 ps       +16.0 / +9.2 / +6.2 ps
Clock pin slew at TT                45.1 ps                      45.1 ps
IR drop (VDD / VSS)                 0.489% / 0.463%              0.489% / 0.463%
Power at the workload (TT)          147.7 mW                     147.7 mW
DRC, LVS, gate-level runs           pass, pass, 18 of 18         pass, pass, 18 of 18
Mutants, coverage                   90% and 75%; 98.7%, 98.3%    the same
=================================== ============================ ============================

The flow's final report (``6_timing.rpt``) reads the same slacks. The
hand-off set of this build (``make handoff HANDOFF_COMMIT=8e98e7b``, then
``make handoff-trial``) links and reads every mode's SDC and SPEF with no
netlist, SPEF or SDC warning (30 warnings while reading the kit's
Liberty); within 0.5 ps of sign-off, its shift hold at FF is +6.1 ps and
its loopback hold at FF +6.8 ps.

Own scripts on the same databases
---------------------------------

- ``make report-cells``: hold buffers 7.92% of the top's cells (limit 8%),
  SLVT 4.7%, strip 60.0% of its rows; the partition 6.33%, 6.1% and
  60.3%.
- ``make report-clocks``: func passes every item (core_clk insertion
  577.9 ps, core_clk with tx_clk 87.7 ps flat). Loopback reads 126.8 ps of
  core_clk with tx_clk (limit 100), from ``scan_chain19_lockup2`` at
  516.2 ps to the partitions' receive registers on tx_clk at 643.0 ps
  (open).
- ``make report-flat``: setup met in every mode (+8.8 ps at SS). Hold
  misses in func and loopback by 4.9, 15.7 and 21.5 ps at SS, TT and FF,
  and in shift by 115.9, 92.1 and 79.1 ps, on the partitions' paths
  between core_clk and tx_clk (below; open).
- ``make scan-shift LEVEL=pcs_tgc`` on both final databases: 20 chains,
  41,621 scan flops, PASS. ``make four-state LEVEL=pcs_tgc VIEW=netlist``
  on both final netlists: PASS.

Flat hold inside the partitions: cause and a repair
---------------------------------------------------

Flat, a partition's paths between core_clk and tx_clk run from the core
root through the top's two trees, which part after ``_64769_`` (about
25 ps of common path at FF) and reach the partition pins at 184 to 224 ps
at FF. The 5% derates on both trees take hold from both directions, which
the partition alone, with ideal pins, does not see, and the pins' offset
moves the rest from one direction to the other: in ``u_lane1`` the two
directions together lose 48 ps (18 and 30), about 24 ps each. On the build
of 5519a70 at FF:

============================================== ============== ==============
Path (first stage of a synchronizer)           Partition      Flat, worst
                                               alone          partition
============================================== ============== ==============
``inject_done`` (tx_clk) to core_clk           +14.3 ps       -22.3 ps (u_lane6)
``prbs9`` (core_clk) to tx_clk                 +24.3 ps       -5.4 ps (u_lane1)
``inject_request`` (core_clk) to tx_clk        +31.7 ps       +2.1 ps
``tx_prbs`` (core_clk) to tx_clk               +36.6 ps       +7.0 ps
============================================== ============== ==============

Both directions fail in ``u_lane0`` to ``u_lane3``, so no shift of one
tree against the other mends them. In loopback the receive registers run
on tx_clk too, and the FIFO's write-code synchronizers fail the same way
(-16.6 ps; TNS -830.1 ps at FF against -122.4 ps in func). In shift every tree runs
from scan_clk, and the tx_clk mux after the divider takes scan_clk
straight from its port, while in func tx_clk reaches the mux through the
divider and its inverter: 139.9 ps at SS. The partitions' tx_clk pins then
lead their core_clk pins by that much, and shift hold misses by 116.9 ps
at SS on the same paths' D pins (TNS -16,253 ps).

The partition's trunk to the pins has a second cause. Both trees' trunk
buffers stand in one column 4 um east of the partitions
(``partition_tree`` in ``flow/pcs_tgc/clock.tcl``). Routed, the tx_clk
trunk's vertical run took the straight M5 track north of the root and was
pushed 13 um east with two M4 jogs south of it, and the core_clk trunk the
other way round. At SS the tx_clk pins of ``u_lane0`` to ``u_lane3`` come
at 361 to 364 ps and those of ``u_lane4`` to ``u_lane7`` at 350 ps, and the
core_clk pins at 339 and 347 ps. The 14 ps of the first pair widen the
loopback window, whose late end is those partitions' receive registers.

Tried in a separate build (not this build):

- The partition's ECO allowed for the top's variation with 55 ps of hold
  uncertainty between core_clk and tx_clk (in place of 10) in its repair.
  Its flow-SDC round added 13 buffers and its loopback round 105. The
  partition then passed a whole sign-off run (SIGNOFF PASS, setup
  +32.4 ps, hold +3.3 ps, 3,364.1 um2). With a first form of the margin
  (only the five synchronizers' first stages), flat hold in func at FF on
  the top of 5519a70 passed (+6.8 ps, a bank path, as sign-off reads it);
  loopback still failed at -16.6 ps on the write-code synchronizers. The
  clock-pair form, timed flat at FF on the top of 8e98e7b, passes hold in
  func and loopback (+6.8 ps, the same bank path); shift at FF still
  misses by 32.7 ps (TNS -16,837 ps), now first on ``snap_data`` into
  ``cfg_rdata``, the shift entry's class below. The first form's views
  differed from those of ec1f6ca by under 0.01 ps, but the partition's
  insertion at SS, which the top's tree reads, moved by 0.2 ps, and with
  the clock-pair form by up to 1.4 ps: the margin needs a new tree at the
  top as well as the new partition sign-off.
- The top's tree rebuilt on that partition, with the trunks in columns
  6 um apart, the scan lockup latches counted in the window, the window
  margin at 22 ps, and scan_clk entering the tx_clk mux behind five BUFx4
  for the divider's path. The tree step's estimate put the window from
  539.7 to 630.6 ps. Its latest top register reached 608.7 ps, over the
  insertion limit, until a whole-leaf move took only the leaf's registers
  and latches (it had taken every load of the net, such as earlier
  passes' delay cells): then 582.9 ps. Hold repair then added 7,237 cells,
  and 888 in shift (7,144 and 269 in this build), since the shift entry's
  delay moves the partitions' tx_clk registers 140 ps later in shift; the
  hold buffers would pass the 8% limit. That build was stopped before its
  route.

Open after this pass
--------------------

- Flat hold between core_clk and tx_clk inside the partitions (func,
  loopback, shift) and the loopback window: the partition's crossing margin
  above, with a top tree whose trunks stand apart, is the next rebuild;
  the shift entry needs a delay that keeps the top's hold buffers under
  8% (two or three cells, against the 140 ps of the divider's path, or a
  partition-side margin in shift).
- The partition's GDS is not reproducible byte for byte: the stream-out
  writes the date. Writing it again with KLayout without timestamps
  (``gds2_write_timestamps``) gave the same bytes from two stream-outs of
  one DEF; it belongs with the next partition rebuild, since it changes the
  signed-off GDS.
- The release run (``make signoff`` from an empty build) has not been run.
