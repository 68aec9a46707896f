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

<img src="runs/images/pcs_tgc_placed.png" height="360" alt="pcs_tgc placed">
<img src="runs/images/pcs_lane_placed.png" height="120" alt="pcs_lane placed">

Placed top (left, partitions as blocks on the west edge, banks on the east
edge) and placed partition (right, PHY pins on its west edge), from the run
in `runs/trial_placement.rst`.

## Status

The design is placed at both levels and is **not signed off**. Figures come
from commit 0cd3b24 (flow) and from the bench and sign-off runs named below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, lower port | 103.1 Gb/s or more | 103.134 Gb/s | bench `workload`, `signoff --only bench` |
| Transmit latency | 16 core cycles or less, equal on a port's 20 lanes | 5, equal on all 40 lanes | bench `workload` |
| Injected errors counted exactly | every kind | all kinds match the table | bench `markers`, `prbs` |
| Placed setup slack at SS, core_clk | within about 5% of the period | +177.2 ps partition, +158.6 ps top | `runs/trial_placement.rst` |
| Placed setup slack at SS, tx, rx, hclk | within about 5% | +28.8 ps or better | `runs/trial_placement.rst` |
| Cells per partition | about 22,000 | 17,445 (synthesis, FIFO_DEPTH 12) | `runs/first_synthesis.rst` |
| Cells at the top | about 18,000 | 38,003 (synthesis) | `runs/first_synthesis.rst` |
| SLVT share | 35% or less | 7.6% partition, 8.0% top (placed) | `runs/trial_placement.rst` |
| Utilization of partitions | 60% | 60.6% of the rows | `make check-floorplan` |
| Mutants caught | 85% of 30, 70% of 20 | top 93% and 75% (met), partition 70% (open) and control met | `runs/bench_and_mutants.rst`, CI |
| Insertion delay and skew | 595/715/350 ps, 80 ps in a partition | not met by the trial tree | `runs/trial_placement.rst` |
| Hold, hold buffers, routing, IR drop, DRC, LVS | see specification | not run | |

Closed: the RTL at full size, the testbench (nine runs, all passing), the
reference model, the Murphi models of deskew and reorder, the three-mode
constraints, and the flow through placement at both levels with placed
timing met.

Open: scan stitching, the clock trees to their budgets, routing, GDS and
full sign-off, coverage, and the partition's surviving mutants. Items that fail a
sign-off check are listed in `signoff/pending`.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, SymbiYosys, KLayout and
ORFS's ASAP7 platform at `$FLOW_HOME/platforms/asap7`. `make model` also
needs rumur (Debian package `rumur`); it runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants) at both levels, model tests, FIFO proof, flow through placement of `pcs_lane`, early sign-off of both levels, floorplan check and its self-test |
| `make bench`, `make bench-one TEST=workload` | the testbench in Verilator |
| `make flow-lane`, `make flow-tgc` | synthesis to trial clock tree and views for the partition, synthesis to placement for the top |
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
