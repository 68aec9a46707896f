# Kasama-PCS

Kasama-PCS is a two-port 100GBASE-R PCS test-pattern generator and checker
for one side of an Ethernet retimer, in ASAP7 at a 1.03125 GHz core clock
(SS, 0.63 V, 100 C). Each port sends scrambled idle with alignment markers on
20 PCS lanes, bit-interleaved onto four 25.78125 Gb/s PHY lanes, and checks
the same pattern on receive, with BIP-8, sync-header, marker and descrambled
bit-error counts, PRBS31/PRBS9 lane patterns, error injection and near-end
loopback behind a 32-bit AHB-Lite register port.

The top level, `pcs_tgc`, holds the generators, deskew memories (eight
`fakeregfile_128x64` banks), descramblers, checkers and register port. Eight
copies of one hardened lane partition, `pcs_lane` (`u_lane0` to `u_lane7`),
handle the PHY lanes.

<img src="runs/images/pcs_tgc_routed.png" width="360" alt="pcs_tgc routed">

Routed top of the release 1.4 build (`runs/release_1_4.rst`): the eight
partitions on the west behind the PHY port column, the top's cells
coloured by port in the strip east of them, and the two bank stacks at the
east edge. The partition is in `runs/images/pcs_lane_routed.png` and the
top's GDS in `runs/images/pcs_tgc_gds.png`.

## Status

Release 1.4 build (`runs/release_1_4.rst`): one build of 714fe02 from an
empty build in a fresh clone. It is the flow of release 1.3 with the top's
clock window ECO stage, which moves the top's whole core_clk tree 9.4 ps
later by a slower threshold voltage on one root delay cell of the routed
database.

- `pcs_lane`: SIGNOFF PASS in a whole run with `--record` (26 checks
  passed, the lock not applicable there), then with the release bars
  (`signoff run --release`, 28 checks passed, lock and record included).
- `pcs_tgc`: SIGNOFF PASS with the release bars (`signoff run --release`,
  30 checks passed, lock and record included), on that partition and its
  GDS. Its figures are those in `runs/signoff.csv` from release 1.3.
- The project's own scripts on the same databases: hold buffers, SLVT,
  utilization, latency, insertion, flat timing in func, loopback and shift
  at SS, TT and FF, the scan flush of both levels, four-state and the
  hand-off set with its trial pass. The clock report counts the deskew
  banks' clock pins in every skew item. One item fails and stays open in
  `signoff/pending` after four attempts: the window of core_clk and tx_clk
  registers across the hierarchy in loopback (138.4 ps with the bank clock
  pins, 110.1 ps without them, limit 100).

So sign-off passes at both levels, and **release 1.4 is not signed off
against the project's own flat clock check**: the loopback window is open.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, lower port | 103.1 Gb/s or more | 103.13 Gb/s | bench `workload` in the sign-off runs of both levels (release 1.4) |
| Transmit latency | 16 core cycles or less, equal on a port's 20 lanes | 5, equal on all 40 lanes | `make report-latency` (release 1.4) |
| Partition setup and hold, func, SS/TT/FF | no negative slack | setup +26.7 ps at SS, hold +31.6, +17.7 and +7.8 ps at SS, TT and FF | partition sign-off, `--record` and release bars, and `pcs_lane-timing` (release 1.4) |
| Partition loopback and shift | no negative slack | loopback as func; shift hold +12.2, +4.1 and +0.2 ps at SS, TT and FF | the same runs |
| Partition electrical | no slew or capacitance over the limits | met, 19 of 19 items | the same runs |
| Partition DRC, LVS, routing, IR drop | clean, 0.8% | DRC, LVS and routing pass; IR drop 0.128% | the same runs |
| Partition power at the workload | reported | 6.02 mW at TT | the same runs |
| Top setup and hold, func and loopback | no negative slack | setup +13.3 ps at SS, hold +26.2, +17.3 and +7.9 ps at SS, TT and FF | top sign-off with the release bars (release 1.4, 714fe02), and `pcs_tgc-timing` |
| Top shift | no negative slack | setup +841.2 ps, hold +13.1, +10.2 and +7.9 ps at SS, TT and FF | `pcs_tgc-timing` (release 1.4); the sign-off run's slack check passes every mode |
| Top DRC, LVS, routing, IR drop | clean, 1.2% | DRC, LVS, routing, placement and grid pass; IR drop 0.536% (VDD) and 0.463% (VSS); the partition's run passes the levels check | the same run |
| Top power at the workload | reported | 144.7 mW at TT, the eight partitions counted at their own run's power | the same run |
| Top electrical and clock slew | no slew over the limits, a buffer at each port | met, 19 of 19 items, and the clocks check 27 of 27 | the same run |
| Gate-level simulation | every run passes | partition 24 of 24, top 24 of 24 on the synthesized and final netlists | sign-off gatesim (release 1.4) |
| Insertion delay, partition | 350 ps rx_clk | 321.0 ps rx_clk, 251.5 ps tx_clk, 233.4 ps core_clk | `make report-clocks` (partition, release 1.4) |
| Skew in a partition | 80 ps | 71.0 ps rx_clk, 26.1 ps tx_clk, 9.0 ps core_clk, 70.4 ps tx_clk in loopback; core_clk with tx_clk 27.1 ps (70.4 ps in loopback) | `make report-clocks` (partition, release 1.4) |
| Insertion across the hierarchy | 595 ps core_clk, 715 ps tx_clk, 350 ps rx_clk | core_clk 575.9 ps, tx_clk 580.5 ps (628.5 ps in loopback), rx_clk 325.4 ps | `make report-clocks` (flat, SS, release 1.4) |
| Skew across the hierarchy, bank clock pins counted | 100 ps core_clk and tx_clk | func core_clk 85.7 ps, tx_clk 46.4 ps, between them 90.3 ps (met); loopback tx_clk 94.4 ps (met), between them 138.4 ps (open). Without the bank pins: func between them 62.0 ps, loopback 110.1 ps | `make report-clocks` (flat, SS, release 1.4) |
| Flat timing | no negative slack | setup met in every mode at SS, TT and FF (+13.3 ps at SS); hold met in func and loopback (+26.2, +17.3 and +7.8 ps) and in shift (+17.8, +10.7 and +1.7 ps) | `make report-flat` (release 1.4) |
| Hold buffers | under 8% of cell area | partition 6.69%, top 7.55% | `make report-cells` (release 1.4) |
| SLVT share | 35% or less | partition 5.9%, top 4.9% | `make report-cells` (release 1.4) |
| Utilization | 60% | partition 60.8% of its rows, top strip 58.4% after routing | `make report-cells` (release 1.4) |
| Coverage | 90% of lines and branches | partition 97.74% and 97.47%, top 98.65% and 98.31% | sign-off coverage (release 1.4) |
| Mutants caught | 85% of 30, 70% of 20 | partition 90% and 75%, top 90% and 75% | sign-off mutants (release 1.4) |
| Scan shift | every chain flushes | partition's 2 chains and the top's 20 (41,621 scan flops) on the final databases | `make scan-shift-final` (release 1.4) |
| Four-state reset | no control output unknown | synthesized and final netlists of both levels pass | `make four-state-final` (release 1.4) |
| Hand-off | GDS, abstracts, three-mode SDC, pin map | 22 files with a manifest; the trial links and times the top from them alone with no netlist, SPEF or SDC warning | `make handoff`, `make handoff-trial` (release 1.4) |

Closed: the RTL at full size and frozen (below), the testbench, the reference
model, the Murphi models, the three-mode constraints, scan insertion at both
levels, both levels through routing and GDS with their ECO stages, the
flow's timing made equal to sign-off's (the hand-off trial reads the
top's slack within 0.5 ps of the flow's), both levels at SIGNOFF PASS on
one build of one flow, the hand-off set, and flat hold in func, loopback
and shift.

Open (`signoff/pending`, `runs/release_1_4.rst`): the loopback window,
above. Release 1.0 and the first three attempts on it are in
`runs/release_1_0.rst`; releases 1.1 to 1.3 in `runs/release_1_1.rst`,
`runs/release_1_2.rst` and `runs/release_1_3.rst`.

## RTL freeze

The RTL is frozen at commit a1922eb. The last changes were the loopback
sequencer's reset branch and the four-stage receive datapath reset
synchronizer (1f8a9e4, from the four-state run), and the reset
qualification of the simulation checks in the deskew bank and the
generator (a1922eb, from the gate-level runs from
random starts). Synthesis drops those checks, but the top then mapped
slightly differently: 38,112 cells against 38,032 from 1f8a9e4. After the
freeze, 5b84863 qualified the transmit gearbox's check the same way, since
it failed every gate-level run of the top; the partition then maps to
17,448 cells (17,511 before). From here an RTL change needs a reason from a
report, a review or a failing test.

Three repairs followed, each with a testbench run that fails without it:
the marker lock restarts in the first cycle of a new AM_SPACING and counts
and writes nothing in that cycle (d540088, run `spacing`), the clear and
snapshot toggles to the receive domain keep their values over `rst_n`
(40d7c21, run `clears`), and `tx_rst_n` takes both stages of the core
reset pipe, so a short `rst_n` pulse also resets the tx_clk domains
(d7bc920, run `reset_pulse` in `make bench-timed`). Synthesis now gives
17,656 cells for the partition and 37,916 for the top.

| Level | Cell area after routing | Outline at 60% | Die |
|---|---|---|---|
| pcs_lane | 3,387.8 um2 (sign-off, release 1.4) | core 129.708 x 43.2 um (1:3.0, 5,603 um2) | 131.868 x 45.36 um, 5,981.5 um2 |
| pcs_tgc | 6,679.5 um2 (sign-off, top cells only, release 1.4) | 8 partitions at a 49.536 um pitch (4 um channels), a 35.98 um strip east of them for the top's cells, the PHY port column on the west edge, and the two bank stacks | 172.692 x 394.47 um, 68,122 um2 (goal 68,200 um2, met) |

The partition's outline grows from 123.66 x 42.66 um, since hold repair
added 2,533 buffers after the core had been sized. The top's strip is
sized as `flow/pcs_tgc/floorplan.tcl` sizes it, from the top's cell area at
60% plus the bank stacks with their halos, over a core height of 392.31 um.
The partition has been built at its outline since 2d37ec4 (60.3% after
routing at ec1f6ca). Since 04d7335 the top's floorplan sizes its strip from
the second pass's routed cells (35.98 um, die 172.098 x 394.47 um,
67,888 um2); routed at that outline, the strip's rows are 59.8% full.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, SymbiYosys, KLayout and
ORFS's ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `make model` also
needs rumur (Debian package `rumur`); it runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants) at both levels, model tests, FIFO proof, flow through placement of `pcs_lane`, early sign-off of both levels, floorplan check and its self-test |
| `make bench`, `make bench-one TEST=workload` | the testbench in Verilator |
| `make bench-timed` | the `reset_pulse` run on a build whose core reset pipe switches 30 ps after the clock edge |
| `make flow-lane`, `make flow-tgc` | each level from synthesis to GDS, with the ECO stage on the routed database (and at the top a last ECO round, `6_eco_late`, and the clock window ECO, `6_clock_eco`), the partition's timing views, the layout pictures and `NAME-timing` (every mode at SS, TT and FF on the final SPEF) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own scripts; it takes hours and runs outside CI |
| `make handoff` | the hand-off set in `build/handoff/` from one build: GDS, netlists with scan and for LVS, SPEF and stand-alone SDC of each mode for each level, the partition's LEF and Liberty for SS, TT and FF, pin maps, scan chains and a manifest with checksums (see `doc/integration.rst`); it fails if the build changes while it runs |
| `make handoff-trial` | the top timed as an integrator would, in a plain `sta` session per mode and corner that reads only the hand-off set and the kit's Liberty; fails on a link warning, an unmatched SDC object, a missing file or a crash |
| `make report-clocks`, `report-flat`, `report-cells`, `report-latency` | own scripts: insertion and skew, flat timing across the hierarchy, hold buffers (with the top's by endpoint), SLVT share and utilization, transmit latency (`report-selftest` shows each failing on a bad input); `report-units` counts the top's cells by RTL module |
| `make scan-shift LEVEL=... DB=...`, `make four-state` | scan shift flush through every chain, four-state reset simulation in Icarus (`dft-selftest` shows each failing on a bad input) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model`, `make model-test`, `make vectors` | Murphi models, reference model tests, test vectors |
| `make formal-fifo` | proof of the crossing FIFO's Gray pointers at every accepted depth |

Results go to `build/`. Each flow stage reruns only when the content of its
inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`), integration notes (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the bank model |
| `tb/` | the top-level testbench |
| `model/` | Python reference model and the Murphi models |
| `tests/` | generated test vectors (`cases/`), model tests, the FIFO proof |
| `constraints/` | SDC per level and mode, in ps and fF |
| `flow/` | the Tcl flow, pin maps and the floorplan check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and run records; `runs/trials/shift_offset.patch`, a flow change tried at release 1.0 and not taken, is outside the build and CI and applies with `git apply` at b490770 |
