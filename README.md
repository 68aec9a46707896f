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

<img src="runs/images/pcs_lane_routed.png" width="720" alt="pcs_lane routed">

Routed partition, its cells coloured by unit, PHY pins on the west edge and
the core pins on the east edge, from the run in `runs/first_full_pass.rst`.
The placed top is in `runs/images/pcs_tgc_placed.png`.

## Status

The partition is routed to GDS and has had whole `signoff run`s: 24
checks pass, and slack (loopback and shift) and mutants are open. The top is
placed, has its clock trees and hold repair and is routed globally. It is
**not signed off** at either level. Layout figures come from a build of
commit 670fa77 (the RTL of 1f8a9e4), with the top's detailed-placement
script of 7321115, as `runs/first_full_pass.rst` records. Items that fail
are listed in `signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, lower port | 103.1 Gb/s or more | 103.134 Gb/s | bench `workload`, sign-off bench at both levels |
| Transmit latency | 16 core cycles or less, equal on a port's 20 lanes | 5, equal on all 40 lanes | `make report-latency` |
| Partition setup and hold, func, SS/TT/FF | no negative slack | setup +40.2 ps (SS), hold +12.6 ps (FF) | partition sign-off |
| Partition loopback and shift | no negative slack | loopback hold -58 ps, shift -414 ps hold, -164 ps setup (open) | partition sign-off |
| Partition DRC, LVS, routing, IR drop | clean, 0.8% | 0 DRC, LVS and routing pass, 0.10% | partition sign-off |
| Partition power at the workload | reported | 5.99 mW | partition sign-off |
| Insertion delay, partition | 350 ps rx_clk | 312 ps rx_clk, 250 ps tx_clk, 135 ps core_clk | `make report-clocks` (partition) |
| Skew in a partition | 80 ps | 63 ps rx_clk, 27 ps tx_clk, 8 ps core_clk, 63 ps tx_clk in loopback | `make report-clocks` (partition) |
| Skew across the hierarchy | 100 ps core_clk and tx_clk | not measured: no final top | |
| Hold buffers | under 8% of cell area | 5.6% partition; 9.7% top after global route (open) | `make report-cells` |
| SLVT share | 35% or less | 6.4% partition, 5.9% top | `make report-cells` |
| Utilization of partitions | 60% | 68.3% after routing (open) | `make report-cells` |
| Coverage | 90% of lines and branches | top 98.7% and 98.0%, partition 97.7% and 96.8% | sign-off coverage, bench of 22c5bb2 |
| Mutants caught | 85% of 30, 70% of 20 | top 90% and 75% (met); partition 80% (open) and 75% | sign-off mutants, bench of 22c5bb2 |
| Scan shift | every chain flushes | partition's 2 chains pass; top not run | `make scan-shift` |
| Four-state reset | no control output unknown | partition final netlist and top synthesized netlist pass | `make four-state` |
| Top layout and flat timing | sign-off at every mode | not run: detailed route of the top unfinished | |

Closed: the RTL at full size and frozen (below), the testbench, the reference
model, the Murphi models, the three-mode constraints, scan insertion at both
levels, the partition through routing, GDS and a whole sign-off run, and the
top's function sign-off (lock, design, bench, coverage and mutants pass).

Open: the top's detailed route, GDS and layout sign-off, flat timing across
the hierarchy, hold repair in loopback and shift, the partition's outline,
and the partition's surviving mutants.

## RTL freeze

The RTL is frozen at commit a1922eb. The last changes were the loopback
sequencer's reset branch and the four-stage receive datapath reset
synchronizer (1f8a9e4, from the four-state run), and the reset
qualification of the simulation checks in the deskew bank and the
generator, which synthesis drops (a1922eb, from the gate-level runs from
random starts), so the netlists of 1f8a9e4 stand. From here an RTL change
needs a reason from a report, a review or a failing test.

| Level | Cell area after routing | Outline at 60% | Die |
|---|---|---|---|
| pcs_lane | 3,362 um2 (routed) | core 129.708 x 43.2 um (1:3.0, 5,603 um2) | 131.868 x 45.36 um, 5,981.5 um2 |
| pcs_tgc | 6,856 um2 (global route, top cells only) | 8 partitions at a 49.536 um pitch (4 um channels), a 36.6 um strip east of them for the top's cells, and the two bank stacks | 172.746 x 394.47 um, 68,143 um2 |

The partition's outline grows from 123.66 x 42.66 um, since hold repair
added 2,533 buffers after the core had been sized. The top's strip is
sized as `flow/pcs_tgc/floorplan.tcl` sizes it, from the top's cell area at
60% plus the bank stacks with their halos, over a core height of 392.31 um.
Neither outline has been built yet.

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
| `make flow-lane`, `make flow-tgc` | each level from synthesis to GDS, with the partition's timing views and the layout pictures |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's own scripts; it takes hours and runs outside CI |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, netlist, SPEF and SDC of each level, the partition's LEF and Liberty for SS, TT and FF, and the pin maps |
| `make report-clocks`, `report-flat`, `report-cells`, `report-latency` | own scripts: insertion and skew, flat timing across the hierarchy, hold buffers, SLVT share and utilization, transmit latency (`report-selftest` shows each failing on a bad input) |
| `make scan-shift LEVEL=... DB=...`, `make four-state` | scan shift flush through every chain, four-state reset simulation in Icarus (`dft-selftest` shows each failing on a bad input) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make model`, `make model-test`, `make vectors` | Murphi models, reference model tests, test vectors |
| `make formal-fifo` | proof of the crossing FIFO's Gray pointers at every accepted depth |

Results go to `build/`. Each flow stage reruns only when the content of its
inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the bank model |
| `tb/` | the top-level testbench |
| `model/` | Python reference model and the Murphi models |
| `tests/` | generated test vectors (`cases/`), model tests, the FIFO proof |
| `constraints/` | SDC per level and mode, in ps and fF |
| `flow/` | the Tcl flow, pin maps and the floorplan check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table and run records |
