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

Routed top, build of 8e98e7b (`runs/eighth_pass.rst`): the eight
partitions on the west behind the PHY port column, the top's cells
coloured by port in the strip east of them, and the two bank stacks at the
east edge. The partition rebuilt and signed off
at 0370bc4 (`runs/ninth_pass.rst`) is in `runs/images/pcs_lane_routed.png` and the top's GDS in
`runs/images/pcs_tgc_gds.png`.

## Status

Release run, first attempt (`runs/release_1_0.rst`): `make signoff` from
a fresh clone of a5e6fc5 with an empty build took the partition to GDS and
SIGNOFF PASS, and the partition also passed `signoff run --release` on
that build (28 checks, lock and record included; setup +32.4 ps, hold
+3.3 ps, 3,364.1 um2, 6.07 mW). The top stopped at its detailed route on
one short that the router's report kept at a partition's edge and that
the stored database does not show; the route stage now counts only
violations that `drt::check_drc` finds in the database (19791f8), and
with it the top's route passed on that build. The top's ECO and sign-off
on the release build, the own scripts and the hand-off have not yet run,
so **release 1.0 is not signed off**. The
figures below are those of the eighth pass's build until they do.

The last build with both levels signed off is the eighth pass's. The partition, `pcs_lane`,
gave SIGNOFF PASS in a whole run on the build of ec1f6ca
(`runs/fifth_pass.rst`). The top, `pcs_tgc`, gave SIGNOFF PASS in a whole
run on the build of 8e98e7b, on that partition and its GDS
(`runs/eighth_pass.rst`): setup and hold met in func, loopback and shift
at SS, TT and FF, no slew or capacitance over the limits, and DRC, LVS, IR
drop, the gate-level runs, mutants, coverage and the levels check pass.
That build is the tree, route and ECO rounds of 5519a70 with a last ECO
round in a stage of its own, which put a repeater on the scan-enable net
that the seventh pass left at 367.0 ps and resized one INVx1.

Not met: three of the project's own flat checks on the same databases.
The window of core_clk and tx_clk registers in loopback is 126.8 ps
(limit 100), and flat hold misses on the partitions' synchronizers between
core_clk and tx_clk: by 4.9, 15.7 and 21.5 ps at SS, TT and FF in func
and loopback, and by up to 115.9 ps in shift. Each has a measured cause
and a repair tried outside this build (`runs/eighth_pass.rst`); a third
attempt at the shift misses, an offset on the partition's tx_clk port in
its ECO, cost 658 hold buffers a partition and left 53 route violations
(`runs/release_1_0.rst`). The release run has not completed. Every
open item is listed in `signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput, lower port | 103.1 Gb/s or more | 103.134 Gb/s | bench `workload`, sign-off bench at both levels |
| Transmit latency | 16 core cycles or less, equal on a port's 20 lanes | 5, equal on all 40 lanes | `make report-latency` |
| Partition setup and hold, func, SS/TT/FF | no negative slack | setup +33.1 ps at SS, hold +11.4 ps at FF, met at every corner | partition sign-off and `make pcs_lane-timing` (ec1f6ca) |
| Partition loopback and shift | no negative slack | loopback as func; shift hold +20.1, +8.9 and +3.7 ps at SS, TT and FF after the ECO | partition sign-off (ec1f6ca) |
| Partition electrical | no slew or capacitance over the limits | met, 19 of 19 items | partition sign-off (ec1f6ca) |
| Partition DRC, LVS, routing, IR drop | clean, 0.8% | DRC, LVS and routing pass; IR drop 0.112% (VDD), 0.087% (VSS) | partition sign-off (ec1f6ca) |
| Partition power at the workload | reported | 6.04 mW at TT | partition sign-off (ec1f6ca) |
| Top setup and hold, func and loopback | no negative slack | setup +13.4 ps at SS, hold +23.5, +17.1 and +6.8 ps at SS, TT and FF | top sign-off, whole run, build of 8e98e7b (`runs/eighth_pass.rst`) |
| Top shift | no negative slack | setup +858.6 ps, hold +16.0, +9.2 and +6.2 ps at SS, TT and FF, the tx_clk_out ports' output hold included | the same run (8e98e7b) |
| Top DRC, LVS, routing, IR drop | clean, 1.2% | DRC, LVS, routing, placement and grid pass; IR drop 0.489% (VDD) and 0.463% (VSS); the partition's run passes the levels check | the same run (8e98e7b) |
| Top power at the workload | reported | 147.7 mW at TT, the eight partitions counted at 6.04 mW each | the same run (8e98e7b) |
| Top electrical and clock slew | no slew over the limits, a buffer at each port | met, 19 of 19 items; a buffer at every port; clock pins 45.1 ps at TT (limit 60) | the same run (8e98e7b) |
| Gate-level simulation | every run passes | partition 18 of 18 (ec1f6ca); top 18 of 18 on the final netlist (8e98e7b) | sign-off gatesim |
| Insertion delay, partition | 350 ps rx_clk | 314.6 ps rx_clk, 252.5 ps tx_clk, 230.2 ps core_clk (ec1f6ca) | `make report-clocks` (partition) |
| Skew in a partition | 80 ps | 65.9 ps rx_clk, 24.8 ps tx_clk, 7.4 ps core_clk, 65.1 ps tx_clk in loopback; core_clk with tx_clk 29.7 ps (65.1 ps in loopback) (ec1f6ca) | `make report-clocks` (partition) |
| Insertion across the hierarchy | 595 ps core_clk, 715 ps tx_clk, 350 ps rx_clk | core_clk 577.9 ps, tx_clk 603.9 ps (643.0 ps in loopback), rx_clk 319.5 ps | `make report-clocks` (flat, SS, build of 8e98e7b) |
| Skew across the hierarchy | 100 ps core_clk and tx_clk | func core_clk 61.7 ps, tx_clk 54.0 ps, between them 87.7 ps (met); loopback tx_clk 93.1 ps (met), between them 126.8 ps (open) | `make report-clocks` (flat, SS, build of 8e98e7b) |
| Flat timing | no negative slack | setup met in every mode at SS, TT and FF (+8.8 ps at SS); hold -4.9, -15.7 and -21.5 ps at SS, TT and FF in func and loopback on the partitions' synchronizers between core_clk and tx_clk, and -115.9, -92.1 and -79.1 ps in shift on the same paths (open) | `make report-flat` (build of 8e98e7b) |
| Hold buffers | under 8% of cell area | partition 6.33% (ec1f6ca); top 7.92% routed (8e98e7b) | `make report-cells` |
| SLVT share | 35% or less | partition 6.1% (ec1f6ca), top 4.7% (8e98e7b) | `make report-cells` |
| Utilization | 60% | partition 60.3% after routing (ec1f6ca); top strip 60.0% after routing (8e98e7b) | `make report-cells` |
| Coverage | 90% of lines and branches | partition 97.8% and 97.5% (ec1f6ca), top 98.7% and 98.3% (8e98e7b); both pass in CI | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | partition 90% and 75%, top 90% and 75% (27 of 30 and 15 of 20, met) in the top's whole run of 8e98e7b and a CI run of 8ba4a3b; the partition's sign-off at ec1f6ca read 86.7% and 75% on the bench before 00c7f82 | sign-off mutants |
| Scan shift | every chain flushes | partition's 2 chains pass on the final database of ec1f6ca; the top's 20 chains (41,621 scan flops) pass on the final database of 8e98e7b | `make scan-shift` |
| Four-state reset | no control output unknown | partition final netlist passes (ec1f6ca); top final netlist of 8e98e7b passes, scan_out known after reset | `make four-state` |

Closed: the RTL at full size and frozen (below), the testbench, the reference
model, the Murphi models, the three-mode constraints, scan insertion at both
levels, both levels through routing and GDS, the flow's timing made equal to
sign-off's, the partition's sign-off (ec1f6ca) with its ECO stage, the
top's sign-off (8e98e7b) with its ECO stage and last ECO round, and on
the fourth pass's top its global and detailed route at the 60% outline,
setup in every mode, IR drop on the M7 grid at a 4.32 um pitch and the
four-state run.

Open (build of 8e98e7b, `runs/eighth_pass.rst`): the window of core_clk
and tx_clk registers across the hierarchy in loopback (126.8 ps; func
meets it), flat hold on the partitions' synchronizers between core_clk
and tx_clk in func, loopback and shift, and the release run. The flat hold
needs a hold margin inside the partition for the top's two trees (tried:
the partition then passes sign-off, and flat hold at FF in func and
loopback), the loopback
window a top tree whose two trunks stand apart, and the shift misses a
scan_clk entry into the tx_clk tree that stands for the divider's path
without taking the top's hold buffers over 8%.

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
| pcs_lane | 3,355.5 um2 (routed, ec1f6ca) | core 129.708 x 43.2 um (1:3.0, 5,603 um2) | 131.868 x 45.36 um, 5,981.5 um2 |
| pcs_tgc | 6,867.7 um2 (sign-off, top cells only, 8e98e7b) | 8 partitions at a 49.536 um pitch (4 um channels), a 35.98 um strip east of them for the top's cells, the PHY port column on the west edge, and the two bank stacks | 172.692 x 394.47 um, 68,122 um2 (goal 68,200 um2, met) |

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
| `make flow-lane`, `make flow-tgc` | each level from synthesis to GDS, with the ECO stage on the routed database (and at the top a last ECO round, `6_eco_late`), the partition's timing views, the layout pictures and `NAME-timing` (every mode at SS, TT and FF on the final SPEF) |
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
| `runs/` | run table and run records |
