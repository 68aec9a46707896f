Second full pass to GDS
=======================

The second pass rebuilt the partition at its frozen outline and took the top
through detailed routing, GDS and a whole sign-off run for the first time.
The build ran from a clean worktree, checked out at each commit as it
landed: the partition at cd331bb, the top's floorplan and placement at
298945a, its tree and setup repair at 2bf0636, and the rest from hold repair
on at d7e04f8. Each later commit changed only files that the earlier stages
do not read, and at d7e04f8 every earlier stage's hash stamp still matched,
so d7e04f8 builds the same databases. The RTL is that of the freeze,
a1922eb.

What changed since the first pass
---------------------------------

Partition:

- The core is the frozen outline, 129.708 x 43.2 um (die 131.868 x 45.36 um),
  60% of the first pass's routed cells. Sized from the synthesized cells, the
  first pass ended at 68.3%. The floorplan check now holds placement to the
  synthesized cells' share of that core, 53% (2d37ec4).
- The scan mux's tx_clk input leaves the transmit tree with the glitch-free
  mux's input. Left on the tree, it got nine delay buffers from the tree
  builder and put the receive registers 350 ps after the transmit registers
  in shift (2d37ec4).
- Loopback has no hold check into the receive side's synchronizers of static
  settings (``am_spacing_meta`` and the sync_bit copies), like the other
  synchronizer inputs (2d37ec4).
- Hold is repaired in shift too, in a stage of its own after the func repair
  (``5_hold_shift``, cd331bb), at both levels.
- The timing views drop the forwarded clock's opposite-transition tables:
  write_timing_model also wrote a tx_clk_out rise 3.8 ps after the rising
  edge, which the top took as the forwarded clock's latency (1e8eace).

Top:

- Each partition clock pin has a buffer beside it. The tree builder's macro
  tree had driven up to four pins from one buffer, 247 ps of slew at a pin
  at SS (19 ps now) (1e8eace).
- The core_clk tree is delayed at its root, all but the divider, until the
  core_clk sinks' mean meets the tx_clk sinks' mean (1e8eace).
- Each bank clock pin has a buffer beside it, fed from two levels above the
  leaf of its data registers. Hung on the net one level up, the pin sat at
  the end of a long wire, 75 ps after its flops at FF (cd331bb).
- The top's M5 and M6 straps stop 2 um short of each partition's east edge.
  Run up to it, an M6 strap lay on the track of each partition pin at its
  height and 0.1 um from it, so the router could reach those pins only
  through the strap. These shorts with VDD and VSS held the first pass's
  detailed route. A halo on every side left the strip's rails unconnected
  (PSM-0069 at the floorplan), so the halo is on the east side alone
  (298945a).
- From hold repair on, the top reads the routed partition's views, whose
  inputs already carry the partition's own hold repair (d7e04f8).

Partition
---------

Synthesis is unchanged (17,511 cells). Placement filled 53.6% of the rows.

======================= ===============================================
Stage                   Result
======================= ===============================================
Tree (SS, placement     core_clk 113 to 140 ps, rx_clk 216 to 310 ps;
parasitics)             the loopback report has the receive registers
                        on tx_clk at 272 to 339 ps
Setup repair            core_clk +155.4, tx_clk +344.8, tx_clk_out
                        +25.9 ps (SS, flow constraints)
Hold repair, func       2,448 BUFx2 (worst +14.5 ps at FF)
Hold repair, shift      187 endpoints missed, worst -113.5 ps (a
                        request synchronizer's first stage); 632 BUFx2,
                        worst +8.7 ps
Global route            no overflow, 26.7% of the resources
Detailed route          7,225, 1,203, 805 violations after the first
                        three iterations, 0 at the end, 2,971 s on 6
                        threads
Final, extracted        core_clk +63.7, tx_clk +91.5, tx_clk_out +14.7,
                        rx_clk +424.9 ps (SS, flow constraints)
======================= ===============================================

The receive registers' first stage of every synchronizer of a static
setting now has no hold check in loopback, and the shift repair buffered
the paths that shift times between trees, so loopback and shift hold are met
at SS, TT and FF in the partition's sign-off.

Partition sign-off
------------------

``signoff run signoff/pcs_lane.toml --record`` on the routed partition of
cd331bb (run from d906daf's constraints, which equal cd331bb's) passed 24
checks. It failed slack on rows that the open items did not list yet, and
failed the open items' loopback and shift hold rows, under which nothing
failed any more. With the open items updated (d906daf), a second whole run
on the same database passed 25 checks and left slack and mutants open:
``SIGNOFF OPEN``.

=========== ===============================================================
Check       Result
=========== ===============================================================
placement   61.1% of the core (3,405 um2 of cells in 5,603 um2)
routing     pass, 0 router violations, 105,036 um of wire
drc, lvs    pass (0 DRC; LVS traces metal to pins, the kit has no deck)
ir, power   pass, 0.093% drop, 6.15 mW at the workload
clocks      pass, clock-pin slew 38 ps, latency 284 ps, skew 153 ps
            (signoff's figure, over all clocks)
equiv, rtl  pass
crossings   pass
gatesim     pass, 18 of 18
coverage    pass, 97.7% of lines, 96.8% of branches
slack       func: setup -14.3 ps at SS on 5 endpoints of the loopback data
            path (tx_data[29] to g_slot[4].slot_word[5]), met at TT
            (+45.6 ps) and FF (+62.4 ps); hold met at every corner
            (+11.8 ps at FF). Loopback met at every corner (setup +14.7 ps
            at SS). Shift: hold met; setup -162.7 ps (rx_data into the
            falling-edge capture register), output setup -147.4 ps
            (tx_clk_out, the inverted forwarded clock), output hold
            -20.9 ps (70 of 165 outputs) at SS
mutants     24 of 30 (80%, bar 85%), control 75% (open)
=========== ===============================================================

The func setup miss lies on a chain of 35 BUFx2 (``rebuffer*``) that setup
repair strung before the tree along the loopback data path, from the
tx_data registers at the west pins to the receive slots. The path is a
crossing in func, held to one core period, and the wider outline made it
longer. The first pass met it by 40 ps.

Own scripts on the partition (``make report``, the final database of
cd331bb):

======================== ============================================
Figure                   Result
======================== ============================================
Insertion, func          core_clk 137.4 ps, tx_clk 254.2 ps, rx_clk
                         315.6 ps (limit 350)
Skew, func               core_clk 9.4 ps, tx_clk 25.4 ps, rx_clk
                         69.9 ps (limit 80)
Loopback                 tx_clk insertion 285.3 ps, skew 69.2 ps with
                         the receive registers on it (limit 80)
core_clk with tx_clk     126.2 ps in func, 157.3 ps in loopback, in the
                         partition alone (the top's tree makes up for
                         it, see below)
Hold buffers             6.61% of cell area (3,105 BUFx2, 226.4 um2)
SLVT                     6.5% of cells
Utilization              61.1% of the rows (band 58 to 66%)
Scan flush               both chains pass on the final database
Four-state               passes on the final netlist
======================== ============================================

Top
---

Synthesis gave 38,112 cells, against 38,032 in the first pass, which was
built from the RTL of 1f8a9e4. a1922eb qualified two simulation checks of
the top by reset; synthesis drops the checks but mapped the rest slightly
differently (sign-off's size check counts 38,096). The floorplan sizes the strip from
the synthesized cells at 60%: 32.02 um wide, die 168.156 x 394.47 um, with
the partitions at the frozen outline. Placement filled 61.0% of the strip's
rows, and the four top chains were stitched as before (1,991 or 1,992
flops). The scan flush passed on the stitched placement, all 20 chains
through the partitions.

The tree step delayed the core_clk root by six BUFx4 cells, moving the
core_clk sinks' mean from 388 to 547 ps, against the tx_clk sinks' mean of
565 ps, with the latest top register at 559 ps (SS, placement parasitics,
the partition counted at its pin plus 121 ps of core_clk or 220 ps of
tx_clk). The partition clock pins' slew is 17 to 19 ps at SS.

======================= ===============================================
Stage                   Result
======================= ===============================================
Setup repair            core_clk +97.2, tx_clk +241.3, tx_clk_out
                        +20.9 to +24.2 ps (SS, flow constraints)
Hold repair, func       6,268 BUFx2; -26.2 ps left at the partitions'
                        scan_in pins, whose port nets stay unbuffered
Hold repair, shift      211 endpoints missed, worst -328 ps; 556
                        BUFx2, -50.8 ps left at tx_clk_out4
Global route            no overflow; M3 43.5%, M5 36.1%, M2 29.9%, M7
                        24.7%; hold -40.3 ps; hold buffers 7.87%, SLVT
                        4.9%, utilization 69.7% of the strip's rows
Detailed route          15,118, 2,307, 1,795, 71, 1 and 0 violations,
                        6,055 s on 6 threads
Final, extracted        core_clk -68.0 ps (9 endpoints), tx_clk +227.6,
                        tx_clk_out +8.8 to +12.8, hclk +468.8 ps (SS,
                        flow constraints)
======================= ===============================================

The core_clk misses run from ``u_lane6/cfg_ack`` through the top's read
mux into ``resp_rdata``: the partition's core_clk pin now sits about 450 ps
into the top's tree, and the acknowledge leaves the partition later than
at placement. The final report also lists 131 slew misses at SS, the worst
on the ``scan_mode`` port net (972 ps): placement keeps every port net that
reaches a partition unbuffered, and scan_mode also reaches the clock muxes.

Top sign-off
------------

``signoff run signoff/pcs_tgc.toml --record`` on the routed top of d7e04f8,
with the partition's final views, GDS and LEF of cd331bb: 24 checks pass,
and gatesim, IR drop, slack, electrical and levels fail. The verdict is
``SIGNOFF FAIL`` since those items were not yet listed; each is now listed
in ``signoff/pending`` with its figure.

=========== ===============================================================
Check       Result
=========== ===============================================================
placement   87.2% of the core, macros included (6,619 um2 of cells)
routing     pass, 0 router violations, 364,299 um of wire
drc, lvs    pass (0 DRC on the sampled windows; LVS traces metal to pins)
macros      pass, the partition's and the banks' views
power       pass, 95.8 mW at the workload, 69.7 mW of it in the banks
ir          VSS 1.21% (limit 1.2%) at a bank of port 0; VDD passes
clocks      pass, clock-pin slew 50 ps; latency 611 ps and skew 443 ps
            over the top's own registers (signoff's figure, over all
            clocks)
bench,      pass: 103.134 Gb/s, latency 5 cycles; 98.7% of lines and
coverage,   98.0% of branches; 27 of 30 mutants (90%), control 75%
mutants
equiv, rtl  pass
crossings   pass
slack       func and loopback: setup -68.0 ps at SS (9 endpoints,
            u_lane6/cfg_ack into resp_rdata), hold -25.6 / -17.2 /
            -14.6 ps at SS / TT / FF (scan_in[16] into the first flop of
            chain 16). Shift: hold -334 ps at SS (45 endpoints,
            req_wdata on hclk into cmd_wdata on core_clk), output hold
            -32.9 ps (tx_clk_out4)
electrical  131 slew misses at SS, the worst 972 ps on the scan_mode port
            net; 848 ports wired to a partition pin with no buffer between
gatesim     0 of 18: the partition RTL's gearbox check fires at time 0
            from random starts and all ones, before reset has acted
levels      fails: the check reads no run of the partition that judged
            this GDS, though the partition's whole run of the same GDS
            is OPEN
=========== ===============================================================

The gearbox check in ``lane_tx_gearbox.sv`` lacks the reset qualification
that the deskew bank's and the generator's checks got in a1922eb. The fix
was written and tried: synthesis of the partition then gives 17,448 cells
instead of 17,511, so it waits for the next full rebuild, and the RTL stays
at a1922eb here.

Own scripts on the top (``make report``, final databases):

======================== =================================================
Figure                   Result
======================== =================================================
Top alone, func, SS      core_clk insertion 524.8 ps, skew 69.2 ps over the
                         top's 7,839 registers; banks' clock pins 447 to
                         485 ps; partition core_clk pins 452 to 509 ps,
                         tx_clk pins 321 to 374 ps
Flat, func, SS           core_clk insertion 624.9 ps (limit 595), skew
                         169.3 ps; tx_clk insertion 654.6 ps (limit 715),
                         skew 125.4 ps; core_clk with tx_clk 199.1 ps;
                         rx_clk 318 ps; skew inside each partition 9 ps
                         core_clk, 25 ps tx_clk, 71 ps rx_clk
Flat, loopback, SS       tx_clk skew inside partitions 76 to 82 ps (limit
                         80, three partitions over)
======================== =================================================

The flat timing, cell, latency, scan and four-state figures:

======================== =================================================
Figure                   Result
======================== =================================================
Flat timing              func setup -72.4 ps at SS (the cfg_ack paths),
                         +51.2 ps at TT, +68.7 ps at FF; func hold -79.7,
                         -77.0 and -75.6 ps at SS, TT and FF, on
                         u_lane3/inject_done into its core_clk
                         synchronizer; loopback alike; shift setup
                         -143.1 ps at SS, shift hold -211.9 / -166.6 /
                         -141.0 ps
Hold buffers             7.87% of the top's cell area (7,246 BUFx2,
                         528.2 of 6,709.4 um2)
SLVT                     4.9% of the top's cells
Utilization              69.7% of the strip's rows (band 58 to 66%)
Transmit latency         5 core cycles, equal on a port's 20 lanes (the
                         bench's workload log)
Scan flush               all 20 chains pass on the top's final database
Four-state               fails on the top's final netlist: scan_out[19:16]
                         unknown 32 core cycles after the release, since
                         the top's chains end on data flops without reset
======================== =================================================

The flat hold misses inside the partitions and the core_clk skew have one
cause. The root delay balanced the mean of all core_clk sinks to tx_clk's,
but the partitions' core_clk pins hang on the same tree level as the top's
registers, so the partitions' core_clk registers land about 100 ps after
the top's (flat core_clk skew 169 ps) and after their own tx_clk registers
(inject_done, a tx_clk register, into a core_clk synchronizer). The plan
puts the partition pins about 100 ps ahead of the top's registers. The next
pass hangs them earlier on the root delay chain.

Not done in this pass
---------------------

- No ECO on either routed database: the top's setup and slew misses, the
  partition's loopback data path, and the port buffers are open.
- ``make signoff`` was not run from a clean checkout; the stages ran from
  two worktrees as recorded above.
- The partition RTL's gearbox check fix waits for the next full rebuild.
