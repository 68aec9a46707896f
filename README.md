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

Routed top of the release 1.6 build (`runs/release_1_6.rst`): the eight
partitions on the west behind the PHY port column, the top's cells
coloured by port in the strip east of them, and the two bank stacks at the
east edge. The partition is in `runs/images/pcs_lane_routed.png` and the
top's GDS in `runs/images/pcs_tgc_gds.png`.

## Status

Release 1.6 build (`runs/release_1_6.rst`): release 1.5's build, one
build from an empty build in a fresh clone of bc45730 (the block lock
repair in the partition) pulled to abf1cde for the top's clock window
ECO, with the top's scan clock ECO of 008d988 and the top's stages after
it. The stage gives the cells that carry scan_clk alone to the tx_clk
mux slower threshold voltages and puts one BUFx2 ahead of the mux's scan
input, so that the partitions' tx_clk pins move later in shift and in no
other mode. The partition's database and its sign-off runs are release
1.5's.

- `pcs_lane`: SIGNOFF PASS in a whole run with `--record` (27 checks
  passed, lock included), then with the release bars (`signoff run
  --release`, 28 checks passed, lock and record included), both at
  release 1.5 on this partition database.
- `pcs_tgc`: SIGNOFF PASS with the release bars (`signoff run --release`,
  30 checks passed, lock and record included) at 008d988, on that
  partition and its GDS. The record check compared its figures with
  release 1.3's top figures in `runs/signoff.csv`, all within 2%. A
  whole run with `--record` on the same database then gave SIGNOFF PASS
  (29 checks passed, lock included), and its figures are now the top's
  rows in `runs/signoff.csv`.
- The project's own scripts on the same databases: hold buffers, SLVT,
  utilization, latency, insertion, flat timing in func, loopback and shift
  at SS, TT and FF, the scan flush of both levels, four-state and the
  hand-off set with its trial pass. The clock report counts the deskew
  banks' clock pins in every skew item. One item fails and stays open in
  `signoff/pending`: the window of core_clk and tx_clk registers across
  the hierarchy in loopback is 134.0 ps with the bank clock pins and
  106.9 ps without them (limit 100), after four attempts. Flat hold is met
  in every mode at SS, TT and FF, in shift by +25.3, +18.0 and +6.5 ps.

So sign-off passes at both levels, and **release 1.6 is not signed off
against the project's own flat checks**: the loopback window is open.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, lower port | 103.1 Gb/s or more | 103.13 Gb/s | bench `workload` in the sign-off runs of both levels (partition release 1.5, top release 1.6) |
| Transmit latency | 16 core cycles or less, equal on a port's 20 lanes | 5, equal on all 40 lanes | `make report-latency` (release 1.6) |
| Partition setup and hold, func, SS/TT/FF | no negative slack | setup +34.2 ps at SS, hold +32.3, +20.3 and +11.7 ps at SS, TT and FF | partition sign-off, `--record` and release bars, and `pcs_lane-timing` (release 1.5) |
| Partition loopback and shift | no negative slack | loopback as func; shift hold +20.3, +11.1 and +5.6 ps at SS, TT and FF | the same runs |
| Partition electrical | no slew or capacitance over the limits | met, 19 of 19 items | the same runs |
| Partition DRC, LVS, routing, IR drop | clean, 0.8% | DRC, LVS and routing pass; IR drop 0.081% | the same runs |
| Partition power at the workload | reported | 5.98 mW at TT | the same runs |
| Top setup and hold, func and loopback | no negative slack | setup +6.6 ps at SS, hold +12.4, +9.0 and +4.2 ps at SS, TT and FF | top sign-off with the release bars (release 1.6, 008d988), and `pcs_tgc-timing` |
| Top shift | no negative slack | setup +846.2 ps, hold +9.3, +7.0 and +2.8 ps at SS, TT and FF | `pcs_tgc-timing` (release 1.6); the sign-off run's slack check passes every mode |
| Top DRC, LVS, routing, IR drop | clean, 1.2% | DRC, LVS, routing, placement and grid pass; IR drop 0.489% (VDD) and 0.463% (VSS); the partition's run passes the levels check | the same run |
| Top power at the workload | reported | 144.5 mW at TT, the eight partitions counted at their own run's power | the same run |
| Top electrical and clock slew | no slew over the limits, a buffer at each port | met, 19 of 19 items, and the clocks check 27 of 27 | the same run |
| Gate-level simulation | every run passes | partition 24 of 24, top 24 of 24 on the synthesized and final netlists | sign-off gatesim (partition release 1.5, top release 1.6) |
| Insertion delay, partition | 350 ps rx_clk | 315.6 ps rx_clk, 252.7 ps tx_clk, 223.2 ps core_clk | `make report-clocks` (partition, release 1.6) |
| Skew in a partition | 80 ps for each clock | 67.1 ps rx_clk, 21.7 ps tx_clk, 12.3 ps core_clk, 66.5 ps tx_clk in loopback. Between core_clk and tx_clk, judged against the 100 ps between the two clocks: 41.8 ps, 81.3 ps in loopback | `make report-clocks` (partition, release 1.6) |
| Insertion across the hierarchy | 595 ps core_clk, 715 ps tx_clk, 350 ps rx_clk | core_clk 571.4 ps, tx_clk 580.5 ps (626.2 ps in loopback), rx_clk 320.2 ps | `make report-clocks` (flat, SS, release 1.6) |
| Skew across the hierarchy, bank clock pins counted | 100 ps core_clk and tx_clk | func core_clk 79.2 ps, tx_clk 49.8 ps, between them 88.3 ps (met); loopback tx_clk 95.5 ps (met), between them 134.0 ps (open). Without the bank pins: func between them 61.2 ps, loopback 106.9 ps | `make report-clocks` (flat, SS, release 1.6) |
| Flat timing | no negative slack | setup met in every mode at SS, TT and FF (+4.2 ps at SS); hold met in func and loopback (+14.5, +11.6 and +6.5 ps) and in shift (+25.3, +18.0 and +6.5 ps) at SS, TT and FF | `make report-flat` (release 1.6) |
| Hold buffers | under 8% of cell area | partition 6.76%, top 7.50% | `make report-cells` (release 1.6) |
| SLVT share | 35% or less | partition 6.2%, top 4.8% | `make report-cells` (release 1.6) |
| Utilization | 60% | partition 60.4% of its rows, top strip 58.5% after routing | `make report-cells` (release 1.6) |
| Coverage | 90% of lines and branches | partition 98.17% and 97.78%, top 98.85% and 98.46% | sign-off coverage (partition release 1.5, top release 1.6) |
| Mutants caught | 85% of 30, 70% of 20 | partition 90% and 75%, top 90% and 75% | sign-off mutants (partition release 1.5, top release 1.6) |
| Scan shift | every chain flushes | partition's 2 chains and the top's 20 (41,621 scan flops) on the final databases | `make scan-shift-final` (release 1.6) |
| Four-state reset | no control output unknown | synthesized and final netlists of both levels pass | `make four-state-final` (release 1.6) |
| Hand-off | GDS, abstracts, three-mode SDC, pin map | 22 files with a manifest; the trial links and times the top from them alone with no netlist, SPEF or SDC warning | `make handoff`, `make handoff-trial` (release 1.6) |

Closed: the RTL at full size and frozen (below), the testbenches, the reference
model, the Murphi models, the three-mode constraints, scan insertion at both
levels, both levels through routing and GDS with their ECO stages, the
flow's timing made equal to sign-off's (the hand-off trial reads the
top's slack within 1.3 ps of the flow's), both levels at SIGNOFF PASS on
one build of one flow, the hand-off set, and flat hold in every mode.

Open (`signoff/pending`, `runs/release_1_6.rst`): the loopback window,
above. Release 1.0 and the first three attempts on it are in
`runs/release_1_0.rst`; releases 1.1 to 1.5 in `runs/release_1_1.rst` to
`runs/release_1_5.rst`.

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

Repairs followed, each with a testbench run that fails without it:
the marker lock restarts in the first cycle of a new AM_SPACING and counts
and writes nothing in that cycle (d540088, run `spacing`), the clear and
snapshot toggles to the receive domain keep their values over `rst_n`
(40d7c21, run `clears`), and `tx_rst_n` takes both stages of the core
reset pipe, so a short `rst_n` pulse also resets the tx_clk domains
(d7bc920, run `reset_pulse` in `make bench-timed`). A fourth came from a
report: once block locked, a slot's windows of 1,024 headers run back to
back from the lock, as in IEEE 802.3 Clause 82 (bc45730, the lock window
part of run `locks`). Synthesis now gives 17,378 cells for the partition
and 37,916 for the top.

The benches must also catch the one-line faults in `tests/cases/faults/`,
which the sign-off check `faults` plants in a copy of the project at each
level: a block written to a partition's receive queue before marker lock,
which only the partition's ports show (`make bench-lane`), and an injection
spacing flag that never holds, which lets lane 0 after a marker round take
an injection in the data block next to lane 19's (run `markers`).

| Level | Cell area after routing | Outline at 60% | Die |
|---|---|---|---|
| pcs_lane | 3,361.5 um2 (sign-off, release 1.5) | core 129.708 x 43.2 um (1:3.0, 5,603 um2) | 131.868 x 45.36 um, 5,981.5 um2 |
| pcs_tgc | 6,687.3 um2 (sign-off, top cells only, release 1.6) | 8 partitions at a 49.536 um pitch (4 um channels), a 35.98 um strip east of them for the top's cells, the PHY port column on the west edge, and the two bank stacks | 172.692 x 394.47 um, 68,122 um2 (goal 68,200 um2, met) |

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
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants, faults) at both levels, model tests, FIFO proof, flow through placement of `pcs_lane`, early sign-off of both levels, floorplan check and its self-test |
| `make bench`, `make bench-one TEST=workload` | the testbench in Verilator |
| `make bench-lane` | the partition's own bench on `pcs_lane` alone: the receive queue at its ports through marker lock, lock loss and AM_SPACING changes; signoff runs it as the partition's extra bench, which counts for coverage and mutants but not at a release |
| `make bench-timed` | the `reset_pulse` run on a build whose core reset pipe switches 30 ps after the clock edge |
| `make flow-lane`, `make flow-tgc` | each level from synthesis to GDS, with the ECO stage on the routed database (and at the top a last ECO round, `6_eco_late`, the clock window ECO, `6_clock_eco`, and the scan clock ECO, `6_scan_eco`), the partition's timing views, the layout pictures and `NAME-timing` (every mode at SS, TT and FF on the final SPEF) |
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
| `tb/` | the top-level testbench and the partition's bench (`pcs_lane_tb.sv`) |
| `model/` | Python reference model and the Murphi models |
| `tests/` | generated test vectors and planted faults (`cases/`), model tests, the FIFO proof |
| `constraints/` | SDC per level and mode, in ps and fF |
| `flow/` | the Tcl flow, pin maps and the floorplan check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and run records; `runs/trials/shift_offset.patch`, a flow change tried at release 1.0 and not taken, is outside the build and CI and applies with `git apply` at b490770 |
