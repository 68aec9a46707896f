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

Routed top, from the run in `runs/second_full_pass.rst`: the eight
partitions on the west, the top's cells coloured by port in the strip east
of them, and the two bank stacks at the east edge. The routed partition is
in `runs/images/pcs_lane_routed.png` and the top's GDS in
`runs/images/pcs_tgc_gds.png`.

## Status

Both levels are routed to GDS and have had whole `signoff run`s. Neither is
**signed off**. The partition's run is `SIGNOFF OPEN`: 25 checks pass, and
slack and mutants are open. The top's run passes 24 checks, among them DRC,
LVS, routing, power, clocks, bench, coverage and mutants, and fails slack,
electrical, IR drop, gate-level simulation and levels. Layout figures come
from a build of commit d7e04f8 (its stages run as the commits from cd331bb
on landed, with matching stamps), with the RTL of a1922eb,
as `runs/second_full_pass.rst` records. Items that fail are listed in
`signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, lower port | 103.1 Gb/s or more | 103.134 Gb/s | bench `workload`, sign-off bench at both levels |
| Transmit latency | 16 core cycles or less, equal on a port's 20 lanes | 5, equal on all 40 lanes | `make report-latency` |
| Partition setup and hold, func, SS/TT/FF | no negative slack | setup -14.3 ps at SS (5 endpoints, open), +45.6 ps TT, +62.4 ps FF; hold +11.8 ps (FF) | partition sign-off |
| Partition loopback and shift | no negative slack | loopback met (setup +14.7 ps SS); shift hold met, shift setup -162.7 ps, output setup -147.4 ps, output hold -20.9 ps (open) | partition sign-off |
| Partition DRC, LVS, routing, IR drop | clean, 0.8% | 0 DRC, LVS and routing pass, 0.093% | partition sign-off |
| Partition power at the workload | reported | 6.15 mW | partition sign-off |
| Top setup and hold, func and loopback | no negative slack | setup -68.0 ps at SS (9 endpoints), hold -25.6 ps (2 endpoints) (open) | top sign-off |
| Top shift | no negative slack | hold -334 ps at SS (45 endpoints), output hold -32.9 ps (open) | top sign-off |
| Top DRC, LVS, routing, IR drop | clean, 1.2% | 0 DRC, LVS and routing pass, 1.21% (open) | top sign-off |
| Top power at the workload | reported | 95.8 mW (69.7 mW in the banks) | top sign-off |
| Top electrical | no slew over the limits, a buffer at each port | 131 slew misses at SS, 848 ports wired straight to a partition (open) | top sign-off |
| Gate-level simulation | every run passes | partition 18 of 18; top 0 of 18 on a partition RTL check at time 0 (open) | sign-off gatesim |
| Insertion delay, partition | 350 ps rx_clk | 316 ps rx_clk, 254 ps tx_clk, 137 ps core_clk | `make report-clocks` (partition) |
| Skew in a partition | 80 ps | 70 ps rx_clk, 25 ps tx_clk, 9 ps core_clk, 69 ps tx_clk in loopback | `make report-clocks` (partition) |
| Insertion across the hierarchy | 595 ps core_clk, 715 ps tx_clk, 350 ps rx_clk | core_clk 625 ps (open), tx_clk 655 ps, rx_clk 319 ps | `make report-clocks` (flat, func, SS) |
| Skew across the hierarchy | 100 ps core_clk and tx_clk | core_clk 169 ps, tx_clk 125 ps, between them 199 ps (open) | `make report-clocks` (flat, func, SS) |
| Flat timing | no negative slack | func setup -72.4 ps at SS (met at TT and FF), hold -79.7 ps at SS, -75.6 ps at FF; shift hold -211.9 ps (open) | `make report-flat` |
| Hold buffers | under 8% of cell area | 6.6% partition, 7.9% top | `make report-cells` |
| SLVT share | 35% or less | 6.5% partition, 4.9% top | `make report-cells` |
| Utilization | 60% | partition 61.1% after routing; top strip 69.7% (open) | `make report-cells` |
| Coverage | 90% of lines and branches | top 98.7% and 98.0%, partition 97.7% and 96.8% | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | top 90% and 75% (met); partition 80% (open) and 75% | sign-off mutants |
| Scan shift | every chain flushes | partition's 2 chains and the top's 20 pass on the final databases | `make scan-shift` |
| Four-state reset | no control output unknown | partition final netlist passes; top final netlist fails, scan_out[19:16] unknown after reset (open) | `make four-state` |

Closed: the RTL at full size and frozen (below), the testbench, the reference
model, the Murphi models, the three-mode constraints, scan insertion at both
levels, both levels through routing, GDS and whole sign-off runs, the
partition at its frozen outline, hold in loopback and shift in the
partition, DRC, LVS and routing at both levels, and the top's function
sign-off (lock, design, bench, coverage and mutants pass).

Open: setup at both levels (the partition's loopback data path, the top's
read acknowledge), the top's hold in shift, the core_clk tree across the
hierarchy (the partitions' core_clk pins sit about 100 ps after the top's
registers), the top's slew and port buffers, its IR drop, its strip
outline, its gate-level runs, the top's scan outputs after reset, and the
partition's surviving mutants.

## RTL freeze

The RTL is frozen at commit a1922eb. The last changes were the loopback
sequencer's reset branch and the four-stage receive datapath reset
synchronizer (1f8a9e4, from the four-state run), and the reset
qualification of the simulation checks in the deskew bank and the
generator (a1922eb, from the gate-level runs from
random starts). Synthesis drops those checks, but the top then mapped
slightly differently: 38,112 cells against 38,032 from 1f8a9e4. The
partition's netlist is unchanged (17,511 cells). From here an RTL change
needs a reason from a report, a review or a failing test.

| Level | Cell area after routing | Outline at 60% | Die |
|---|---|---|---|
| pcs_lane | 3,362 um2 (routed) | core 129.708 x 43.2 um (1:3.0, 5,603 um2) | 131.868 x 45.36 um, 5,981.5 um2 |
| pcs_tgc | 6,856 um2 (global route, top cells only) | 8 partitions at a 49.536 um pitch (4 um channels), a 36.6 um strip east of them for the top's cells, and the two bank stacks | 172.746 x 394.47 um, 68,143 um2 |

The partition's outline grows from 123.66 x 42.66 um, since hold repair
added 2,533 buffers after the core had been sized. The top's strip is
sized as `flow/pcs_tgc/floorplan.tcl` sizes it, from the top's cell area at
60% plus the bank stacks with their halos, over a core height of 392.31 um.
The partition has been built at its outline since 2d37ec4 (61.1% after
routing). The top's floorplan still sizes its strip from the synthesized
cells (32.02 um, die 168.156 x 394.47 um), so the outline above is not built
yet.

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
| `make flow-lane`, `make flow-tgc` | each level from synthesis to GDS, with the ECO stage on the routed database, the partition's timing views, the layout pictures and `NAME-timing` (every mode at SS, TT and FF on the final SPEF) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own scripts; it takes hours and runs outside CI |
| `make handoff` | the hand-off set in `build/handoff/` from one build: GDS, netlists with scan and for LVS, SPEF and stand-alone SDC of each mode for each level, the partition's LEF and Liberty for SS, TT and FF, pin maps, scan chains and a manifest with checksums (see `doc/integration.rst`) |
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
| `runs/` | run table and run records |
