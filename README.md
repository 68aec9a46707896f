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

Neither level is **signed off**. The partition was rebuilt in a third pass
(build of commit 04d7335, RTL of a1922eb with the gearbox check qualified
by reset) and its whole `signoff run` passes every check but slack: its
func output setup at SS misses on 61 outputs. The top was rebuilt only up
to hold repair in this pass, so its sign-off figures are still those of
the second pass's top (build of d7e04f8). `runs/third_full_pass.rst` and
`runs/second_full_pass.rst` record the runs, and every failing item is
listed in `signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, lower port | 103.1 Gb/s or more | 103.134 Gb/s | bench `workload`, sign-off bench at both levels |
| Transmit latency | 16 core cycles or less, equal on a port's 20 lanes | 5, equal on all 40 lanes | `make report-latency` |
| Partition setup and hold, func, SS/TT/FF | no negative slack | output setup -168.9 ps at SS on 61 core_clk outputs (open), met at TT (+4.0 ps) and FF; register paths and hold met at every corner | partition sign-off (04d7335), `make pcs_lane-timing` |
| Partition loopback and shift | no negative slack | loopback as func (output setup -168.9 ps at SS, open); shift setup and hold met at SS, TT and FF (hold +4.7 ps at FF) | partition sign-off (04d7335) |
| Partition DRC, LVS, routing, IR drop | clean, 0.8% | 0 DRC, LVS and routing pass, 0.102% | partition sign-off (04d7335) |
| Partition power at the workload | reported | 6.15 mW | partition sign-off (04d7335) |
| Top setup and hold, func and loopback | no negative slack | setup -68.0 ps at SS (9 endpoints), hold -25.6 ps (2 endpoints) (open) | top sign-off (d7e04f8) |
| Top shift | no negative slack | hold -334 ps at SS (45 endpoints), output hold -32.9 ps (open) | top sign-off (d7e04f8) |
| Top DRC, LVS, routing, IR drop | clean, 1.2% | 0 DRC, LVS and routing pass, 1.21% (open) | top sign-off (d7e04f8) |
| Top power at the workload | reported | 95.8 mW (69.7 mW in the banks) | top sign-off (d7e04f8) |
| Top electrical | no slew over the limits, a buffer at each port | 131 slew misses at SS, 848 ports wired straight to a partition (open) | top sign-off (d7e04f8) |
| Gate-level simulation | every run passes | partition 18 of 18 (04d7335); top 0 of 18 on the partition RTL check at time 0 (d7e04f8, open; the check is qualified by reset since 5b84863) | sign-off gatesim |
| Insertion delay, partition | 350 ps rx_clk | 321.7 ps rx_clk, 255.0 ps tx_clk, 134.3 ps core_clk (04d7335) | `make report-clocks` (partition) |
| Skew in a partition | 80 ps | 71.3 ps rx_clk, 26.1 ps tx_clk, 7.1 ps core_clk, 70.6 ps tx_clk in loopback (04d7335) | `make report-clocks` (partition) |
| Insertion across the hierarchy | 595 ps core_clk, 715 ps tx_clk, 350 ps rx_clk | routed (d7e04f8): core_clk 625 ps (open), tx_clk 655 ps, rx_clk 319 ps; at the tree (04d7335): core_clk 577.2 ps, rx_clk 325.9 ps | `make report-clocks` (flat, func, SS; `REPORT_STAGE=cts` at the tree) |
| Skew across the hierarchy | 100 ps core_clk and tx_clk | routed (d7e04f8): core_clk 169 ps, tx_clk 125 ps, between them 199 ps; at the tree (04d7335): 116.4, 152.3 and 170.3 ps (open) | `make report-clocks` (flat, func, SS) |
| Flat timing | no negative slack | func setup -72.4 ps at SS (met at TT and FF), hold -79.7 ps at SS, -75.6 ps at FF; shift hold -211.9 ps (open) | `make report-flat` (d7e04f8) |
| Hold buffers | under 8% of cell area | partition 7.86% (04d7335); top 7.87% routed (d7e04f8), 7.05% after hold repair (04d7335) | `make report-cells` |
| SLVT share | 35% or less | partition 6.6% (04d7335), top 4.9% (d7e04f8) | `make report-cells` |
| Utilization | 60% | partition 61.3% after routing (04d7335); top strip 69.7% after routing (d7e04f8, open), now sized from the routed cells (die 67,888 um2) | `make report-cells` |
| Coverage | 90% of lines and branches | partition 97.7% and 97.5% (04d7335), top 98.7% and 98.0% (d7e04f8) | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | partition 86.7% and 75% (04d7335, met); top 90% and 75% (d7e04f8, met) | sign-off mutants |
| Scan shift | every chain flushes | partition's 2 chains (04d7335) and the top's 20 (d7e04f8) pass on the final databases | `make scan-shift` |
| Four-state reset | no control output unknown | partition final netlist passes (04d7335); top final netlist fails, scan_out[19:16] unknown after reset (d7e04f8, open; its chains now end on flops that reset sets) | `make four-state` |

Closed: the RTL at full size and frozen (below), the testbench, the reference
model, the Murphi models, the three-mode constraints, scan insertion at both
levels, both levels through routing and GDS with whole sign-off runs, the
flow's timing made equal to sign-off's (clock gates timed in shift, one
session per mode and corner), an ECO stage on the routed database, the
partition's loopback, shift and gate-level runs, and the top's shift hold
at placement (hclk delayed with core_clk at the root).

Open: the partition's func output setup at SS (hold buffers that shift
hold asks for on its core_clk outputs), the top's route and everything
judged on it (setup and hold, slew and IR drop on the new grid, four-state,
gate-level runs), the window of core_clk and tx_clk registers across the
hierarchy (the partition's transmit insertion is too long for it), and the
top's PHY ports, which have no room for a buffer between the partitions
and the die edge.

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

| Level | Cell area after routing | Outline at 60% | Die |
|---|---|---|---|
| pcs_lane | 3,362 um2 (routed) | core 129.708 x 43.2 um (1:3.0, 5,603 um2) | 131.868 x 45.36 um, 5,981.5 um2 |
| pcs_tgc | 6,856 um2 (global route, top cells only) | 8 partitions at a 49.536 um pitch (4 um channels), a 36.6 um strip east of them for the top's cells, and the two bank stacks | 172.746 x 394.47 um, 68,143 um2 |

The partition's outline grows from 123.66 x 42.66 um, since hold repair
added 2,533 buffers after the core had been sized. The top's strip is
sized as `flow/pcs_tgc/floorplan.tcl` sizes it, from the top's cell area at
60% plus the bank stacks with their halos, over a core height of 392.31 um.
The partition has been built at its outline since 2d37ec4 (61.3% after
routing in 04d7335). Since 04d7335 the top's floorplan sizes its strip from
the second pass's routed cells (35.98 um, die 172.098 x 394.47 um,
67,888 um2); the top has not been routed at that outline yet.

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
