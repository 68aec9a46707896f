Integration notes
=================

``pcs_tgc`` is one hard block for one side of the retimer. It takes the
eight PHY lanes of two 100GBASE-R ports on its west edge and its clocks, the
AHB-Lite register port and the scan ports on its east edge. Inside it, eight
copies of the hardened lane partition ``pcs_lane`` (``u_lane0`` to
``u_lane7``) face the PHY, and the top's own logic and eight deskew banks
(``fakeregfile_128x64``) sit east of them. The chip sees only ``pcs_tgc``.
The partition's abstract is handed over as well, because the top's timing
and layout views are built on it.

Figures taken from the specification (``doc/spec.rst``) and the
constraints are design values. Measured figures come from release 1.1,
which ``runs/release_1_1.rst`` records, unless they name another build.
A fresh clone of 8fc435b built both levels from an empty ``build/`` with
``make``. The partition's stages are from that build, and its sign-off
run with the release bars (``signoff run --release``) read the same
build. The top's stages up to its ECO stage are from the same build. Its
last ECO round (``6_eco_late``) and the final stage, GDS and timing after
it ran again at 7450ea6, whose only change to the flow's inputs is in
``flow/lib/eco_late.tcl``. The other stages stayed up to date by the hash
of their inputs. The project's own reports and the hand-off set were run
on the final databases of 7450ea6. Where a figure could not be read from
release 1.1, the text says so, and an older figure is given only under
the name of its own build.

Release 1.3 (``runs/release_1_3.rst``, one build of b0e60c7 from an
empty ``build/``) carries three RTL repairs: the marker lock's restart on
an AM_SPACING change, the receive counter clears over ``rst_n``, and the
transmit reset on a short ``rst_n`` pulse. Both levels were laid out
again, and both gave SIGNOFF PASS with the release bars (28 and 30 checks
passed). Figures given below for release 1.2 or earlier are those of
their own builds.

Release 1.4 (``runs/release_1_4.rst``) is one build of 714fe02 from an
empty ``build/``, the flow of release 1.3 with one more stage at the top,
the clock window ECO (``flow/pcs_tgc/clock_eco.tcl``). It gives one root
delay cell of the top's core_clk tree a slower threshold voltage on the
routed database and so moves every core_clk sink of the top 9.4 ps later.
Both levels gave SIGNOFF PASS with the release bars (28 and 30 checks
passed).

Release 1.5 (``runs/release_1_5.rst``) is one build of abf1cde from an
empty ``build/``. The partition's block lock keeps windows of 1,024
headers back to back from the lock, as in IEEE 802.3 Clause 82, so a slot
loses lock under the standard's error patterns and no others. Both levels
were laid out again, and the clock window ECO now keeps 5 ps of setup at
SS instead of 10 ps. Both levels gave SIGNOFF PASS with the release bars
(28 and 30 checks passed).

Release 1.6 (``runs/release_1_6.rst``) is release 1.5's build with one
more stage at the top, the scan clock ECO of 008d988
(``flow/pcs_tgc/scan_eco.tcl``). On the routed database it gives the two
delay cells ahead of the tx_clk mux's scan input RVT and the mux's scan
gate LVT, and puts one BUFx2 ahead of the gate, so that the partitions'
tx_clk pins take scan_clk 16.2 ps later at FF. func and loopback hold
scan_mode at 0 and do not see these cells. The partition and its
sign-off runs are release 1.5's, and the top gave SIGNOFF PASS with the
release bars (30 checks passed). The core_clk window, the ``tx_data``
margins and What is open give release 1.6's figures.

The sign-off state of both levels of release 1.1 is given in
``runs/release_1_1.rst`` and the README. The partition gave SIGNOFF PASS with the release bars, 28
checks passed. The top's run on the final database of 7450ea6
(``signoff run signoff/pcs_tgc.toml --record``) gave SIGNOFF PASS, 29
checks passed. Its run with the release bars is recorded in
``runs/release_1_1.rst``. What is open is listed at the end.

Hand-off set
------------

``make handoff`` writes the set into ``build/handoff/`` from the routed
databases of one build, and ``manifest.tsv`` beside it lists every file
with its level, corner or mode, size, SHA-256 and the commit it was built
from. Without ``HANDOFF_COMMIT`` the target first brings the flow up to
date with the checkout, so the commit in the manifest is the one that
builds the set.

=================================== ==========================================
File (per level)                    Contents
=================================== ==========================================
``NAME.gds``                        layout; ``pcs_tgc.gds`` holds the eight
                                    partitions in full
``pcs_lane.lef``                    the partition's abstract
``pcs_lane_{SS,TT,FF}.lib``         the partition's timing views, one per
                                    corner
``NAME.v``                          final netlist with scan, without fill,
                                    taps and decaps
``NAME_lvs.v``                      the same netlist with every physical cell
                                    and the supply connections, for LVS
``NAME.spef``                       extracted parasitics, one file for SS, TT
                                    and FF
``NAME_{func,loopback,shift}.sdc``  constraints of each mode, standalone, in
                                    ps and fF
``NAME_pins.csv``                   pin map by edge, with each pin's place,
                                    and the supply straps
``NAME_scan.txt``                   scan chains, lockup latches and the flops
                                    kept out of scan
=================================== ==========================================

- The banks are empty cells in ``pcs_tgc.gds``. The PDK has only an
  abstract of ``fakeregfile_128x64`` and no layout, so the chip must merge
  the memory's own layout under that cell name.
- The PDK has one set of extraction rules, so one SPEF per level serves every
  corner.
- The SDC files are written by the timer from the project's constraints
  on the final database. They source nothing and name no file. Port
  delays that count from a clock's mean arrival carry ``-reference_pin``
  on a register clock pin of the same netlist.
- Timing uses the PDK's NLDM Liberty files that the flow reads: the AO, OA
  and SIMPLE libraries of 211120, INVBUF of 220122 and SEQ of 220123, for
  LVT, RVT and SLVT, and the banks' typical view. The PDK folder also holds
  a SIMPLE RVT FF library of 250407, which the flow does not read.
- The flow reads each SEQ library with the enable condition
  (``when : "(ENA) + (!ENA * SE)"``) removed from the clock gates' CLK to
  GCLK arcs (``flow/lib/kit.tcl``). With the condition, OpenSTA passes no
  clock edge through a gate whose enable is held at 1, which is every gate
  in shift, and the registers behind it go untimed. An integrator timing
  with OpenSTA must make the same edit.

Outline and placement
---------------------

The partitions are stacked south to north along the west edge in PHY lane
order, each with its short edge to the PHY. The top's cells fill a strip
east of them, and the banks stand in two stacks of four at the east edge,
pins facing west. The AHB slave, the clock roots and the scan ports sit in
the gap between the two stacks, where the east pins are.

============================ ===============================================
Item                         Value
============================ ===============================================
``pcs_lane`` die             131.868 x 45.36 um, core 129.708 x 43.2 um
``pcs_tgc`` die height       394.47 um, core 392.31 um
``pcs_tgc`` die width        set by the strip, which holds 6,709 um2 of
                             cells at 60% beside the bank stacks; limit
                             68,200 um2 of die
PHY port column              1.512 um wide, 0.216 um from the die's west
                             edge, over the core height
Partition ``k`` origin       x = 1.728 um, y = 1.152 + 49.536 k um, R0
Channel between partitions   4.176 um
Banks                        8.36 x 33.6 um, R0, flush with the core's east
                             edge; port 0 at y = 29.376, 64.128, 98.688,
                             133.44 um, port 1 at y = 227.52, 262.272,
                             296.832, 331.584 um
============================ ===============================================

Measured outline:

==================================== ======================================
Release 1.1                          Value
==================================== ======================================
``pcs_tgc`` die                      172.692 x 394.47 um (68,122 um2),
                                     core 171.396 x 392.31 um, strip
                                     35.98 um
Top strip utilization after routing  60.1% of the rows, 7,063.0 um2 of
                                     cells in 11,760.1 um2
``pcs_lane`` cells                   3,380.5 um2 in 21,949 placed cells,
                                     60.7% of the core
==================================== ======================================

The strip is sized from the cells that it held after routing in the
second full pass (6,709 um2 with the tree, scan and hold buffers), at 60%.
The die and strip figures are those that the floorplan stage of
release 1.1 reports (``2_floorplan.log``), where the outline is set.
The strip's utilization after routing comes from ``make report-cells``
on the top's final database of release 1.1 (limits 58 to 66%), and
counts the tree, scan and hold buffers. The partition's figures are from
its sign-off run with the release bars.

Pins
----

All signal pins are on the west and east edges. The pin map is generated
from the port tables of ``doc/interface.rst`` (``flow/pins/*.csv``), and
``NAME_pins.csv`` in the hand-off set gives each pin's edge, order, layer,
centre and size as placed in the final database. The order runs south to
north, so on the west edge it is the PHY's bit order. The counts below are
those of release 1.1: the partition's from its final database
(``6_final.def``), the top's from its floorplan database
(``2_floorplan.odb``, 957 signal pins), where the pins are placed. The
hand-off pin maps of release 1.1 give the same counts.

================ ====== ============ =========================================
Level, edge      Pins   Layers       Order, south to north
================ ====== ============ =========================================
``pcs_tgc`` W    824    M4           for lane 0 to 7: ``tx_data{k}[0]`` to
                                     ``[49]``, ``tx_clk_out{k}``,
                                     ``rx_clk{k}``, ``rx_rst_n{k}``,
                                     ``rx_data{k}[0]`` to ``[49]``; each pin
                                     at the height of the partition pin it
                                     faces
``pcs_tgc`` E    133    M4 and M6    ``scan_in``, ``hwdata``, ``haddr``,
                        in turn      ``htrans``, ``hsize``, ``hwrite``,
                                     ``hsel``, ``hready``, ``hclk``,
                                     ``hresetn``, ``core_clk``, ``rst_n``,
                                     ``scan_clk``, ``scan_mode``,
                                     ``scan_en``, ``hreadyout``, ``hresp``,
                                     ``hrdata``, ``scan_out``; from
                                     y = 169.164 to 225.324 um
``pcs_lane`` W   103    M4           ``tx_data[0]`` to ``[49]``,
                                     ``tx_clk_out``, ``rx_clk``,
                                     ``rx_rst_n``, ``rx_data[0]`` to ``[49]``
``pcs_lane`` E   243    M4 and M6    transmit block, configuration, clocks
                        in turn      and resets, scan, read data, receive
                                     queue and status
================ ====== ============ =========================================

Every west port of ``pcs_tgc`` has one buffer in the PHY port column, at
the port's height, placed so that its wires stay under 2 um. Each PHY input
therefore sees one buffer input, and each PHY output is driven by one
buffer. The placement stage puts the data and reset port buffers there
and keeps them and their nets from later repair
(``flow/pcs_tgc/place_repair.tcl``), and the clock tree stage puts each
``rx_clk{k}`` buffer beside its pin (``flow/pcs_tgc/clock.tcl``).

Routing layers and keep-outs
----------------------------

====================== ======================================================
Level                  Layers
====================== ======================================================
``pcs_lane``           signals M2 to M6, clock nets M4 to M6; the abstract
                       blocks M1 to M6 over the whole outline
``pcs_tgc``            signals M2 to M7, clock nets M4 to M7; over a
                       partition only M7; over a bank M5 to M7 (the bank
                       blocks M1 to M4)
chip                   M8, M9 and Pad are free over the whole block
====================== ======================================================

- A 2.0 um halo without rows surrounds every partition and bank. The
  channels between partitions hold no rows and carry only top routing.
- The top's M5 and M6 straps stop 2.0 um short of each partition's east
  edge, so that the router reaches the partition pins there.
- M7 carries the top's supply straps at 4.32 um pitch per net, so M7
  signal routing runs between them. The chip should route over the block
  on M8 and M9 only.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V typical. Its supply
pins are the top's M7 straps, which run the full height of the core. The
strap positions below are read from the floorplan database of
release 1.1 (``2_floorplan.odb``), where the grid is built.

================ ============================================================
Level            Supply pins and grid
================ ============================================================
``pcs_tgc``      VDD and VSS straps on M7, vertical, 0.544 um wide,
                 4.32 um pitch per net, 0.128 um apart, 40 of each, the
                 first (VSS) from x = 0.214 um, over the core height. Below
                 them M6 straps at 4.32 um, M5 at 2.16 um, and M1 and M2
                 rails. The banks' M4 pins join the M5 straps
``pcs_lane``     10 VDD and 10 VSS straps on M6, horizontal, 0.288 um wide,
                 4.32 um pitch per net, across the core width; M5 straps at
                 2.16 um and M1 and M2 rails below
================ ============================================================

Each partition's M6 straps meet every M7 strap of the top that crosses it,
with a via array at each crossing. The chip must feed the top's M7 straps from
its M8 grid. Sign-off's IR check of release 1.1 feeds the top as
ideal sources over its 40 M7 supply pin shapes per net, so the chip grid
must reach each of those pins; a sparser feed adds its own drop, which
that check does not show.

The static IR limit is 2% per rail. It is shared out as 0.8% in the
partition (5.6 mV), from its M6 pins to its cells, and 1.2% at the top
(8.4 mV), from the feed points to its cells, its banks (3 mW each in the
analysis) and the partitions' M6 pins. The drops add, so the chip's own
drop to the M8 feed points comes on top of the block's 2%.

Static IR drop and power from the sign-off runs of release 1.1:

==================================== ====================== ====== =========
Release 1.1                          Figure                 Limit  Corner
==================================== ====================== ====== =========
``pcs_lane`` worst drop, VDD         0.115% (0.807 mV)      0.8%
``pcs_lane`` worst drop, VSS         0.105% (0.733 mV)      0.8%
``pcs_lane`` power at the workload   6.08 mW                none   TT
``pcs_tgc`` worst drop, VDD          0.49% (3.43 mV)        1.2%
``pcs_tgc`` worst drop, VSS          0.46% (3.24 mV)        1.2%
``pcs_tgc`` power at the workload    148.14 mW              none   TT
==================================== ====================== ====== =========

The partition's figures are from its sign-off run with the release bars
(its ``ir`` and ``power`` checks), with ideal supplies on its ten M6 pin
shapes per net. Its worst drops are at ``core_clk_delay02782`` (VDD) and
``clkbuf_1_0__f_core_clk_regs`` (VSS), and its power is that of the
bench's workload in func, of which 2.16 mW is in the clock tree.
The top's figures come from its sign-off run (``signoff run
signoff/pcs_tgc.toml --record``) on the final database of 7450ea6. Its
``ir`` check passed with ideal supplies on the 40 M7 pin shapes of each
net. Each partition counts with the 6.08 mW of its own run, and a bank's
power is only what its typical Liberty view and the 3 mW of the limits
state, so the top's figures are estimates. With the partition's drop
added, the block's worst drop on VDD is at most 0.61% of the 2%. Of the
148.14 mW at the workload, 118.35 mW is in the partitions and banks,
which the run counts as macros, and 12.35 mW in the top's clock tree.

Clocks
------

Every clock enters on a pin of ``pcs_tgc``. tx_clk is made inside and
leaves again as the forwarded clocks.

================== ===== ========= =================================== =======
Pin                Dir   Period ps Source                              Setup
                                                                       uncert.
================== ===== ========= =================================== =======
``core_clk``       in    969.697   chip line-rate PLL (line rate / 25) 30
tx_clk (internal)  none  1939.394  core_clk / 2 at the top, rising on  50
                                   every second core_clk edge
``tx_clk_out{k}``  out   1939.394  tx_clk inverted, one per lane,      50
                                   generated on the pin
``rx_clk{k}``      in    1939.2    PHY lane ``k``'s recovered clock,   50
                                   515.625 MHz +-100 ppm
``hclk``           in    2500      fabric, asynchronous                75
``scan_clk``       in    10000     tester, shift only                  100
================== ===== ========= =================================== =======

Hold uncertainty is 10 ps on every clock. The constraints assume a 50% duty
cycle on every clock they create.

core_clk
~~~~~~~~

No synchronous interface of the block is timed against core_clk at the
pins: the AHB port is on hclk, the PHY interfaces are on rx_clk and the
forwarded clock, and ``rst_n`` is asynchronous. The chip's core_clk may
therefore arrive at any phase against its other clocks. Its frequency is
fixed, because the transmit line rate is 25 times core_clk: 1.03125 GHz
within the +-100 ppm of 100GBASE-R. The constraints time core_clk at the
nominal 969.697 ps, and the fast end (969.600 ps) takes 0.1 ps of the
30 ps setup uncertainty. The source's jitter and the chip tree's skew must
fit in the rest of it and in the 10 ps hold uncertainty. The block's own tree
must place every core_clk and tx_clk sink at both levels in one window of
100 ps at SS, with core_clk's insertion within 595 ps. The deskew banks'
clock pins count as core_clk sinks. On release 1.6, flat at SS,
core_clk's insertion is 571.4 ps and the window is 88.3 ps in func and
134.0 ps in loopback, which is open (What is open, at the end). Without
the bank clock pins the window is 61.2 ps in func and 106.9 ps in
loopback. In func the scan ports are timed on core_clk with 242 ps
of the core period outside, counted from the registers' mean arrival,
though they carry data only in shift.

tx_clk_out and tx_data
~~~~~~~~~~~~~~~~~~~~~~

tx_clk leaves each partition as ``tx_clk_out{k}``, inverted, from the same
leaf branch as the ``tx_data{k}`` registers at the pins. The PHY samples
``tx_data{k}`` on the rising edge of ``tx_clk_out{k}``, in the middle of the
word, and needs 800 ps of setup and 60 ps of hold at the block's pins. The
forwarded clock and its 50 data bits must reach the PHY matched. Any skew
the chip adds between them comes out of the setup margin below. At the
top, the ECO puts up to four regular-Vt buffers ahead of each
``tx_clk_out{k}`` port buffer, so that the port follows the scan_clk
registers in shift (``flow/pcs_tgc/eco.tcl``). In func that delays the
forwarded clock against its data. On release 1.1 the ECO put two buffers
on each of the eight lanes and none ahead of the ``tx_data`` port buffers
(``6_eco_4.log``), and the worst ``tx_data`` setup margin was +59.0 ps at
SS, on ``tx_data3[33]``. On release 1.2 tx_clk reaches the partitions
about 52 ps later in shift (two delay cells at the tx_clk mux's scan
input), the ECO's shift round found nothing to repair, and no buffer
stands ahead of the ``tx_clk_out`` port buffers. The worst ``tx_data``
setup margin in func is then +16.4 ps at SS, on ``tx_data3[33]``. Releases
1.3 to 1.6 are built the same way, and release 1.6's scan clock ECO puts
its cells where func does not see them. Release 1.6 gives +20.3 ps at SS,
on ``tx_data4[43]`` (table below): any skew that the chip adds between a
forwarded clock and its data must stay within it.

rx_clk and rx_data
~~~~~~~~~~~~~~~~~~

``rx_data{k}`` must be valid 700 ps after the rising edge of ``rx_clk{k}``
at the block's pins and held 80 ps after it. The partition captures it on
the falling edge. The chip's route from the PHY must keep the skew between
``rx_clk{k}`` and its data inside the margins below.

hclk
~~~~

The AHB port is system-synchronous. Inputs arrive and outputs are taken
1250 ps from hclk at the slave's registers, counted from the registers'
mean clock arrival. The fabric must therefore balance its hclk to the
block's hclk insertion below. ``hresetn`` is timed as an input with the same
budget.

scan_clk
~~~~~~~~

In shift, muxes at the core_clk and hclk roots, after the tx_clk divider and
in each partition after the glitch-free mux hand every tree to scan_clk.
core_clk, hclk and every rx_clk must be held low while the chains shift.

Measured insertion of the partition alone, from its clock pins to its
registers, as the mean and the range of the late arrivals at SS
(``insertion.tcl`` and ``insertion_loopback.tcl`` of release 1.1, which
the top's tree is built to):

============================ ================== ================== =========
Release 1.1, ``pcs_lane``    core_clk           tx_clk             Registers
============================ ================== ================== =========
func                         222.7 ps (219.1 to 211.8 ps (202.6 to 293, 609
                             226.1)             227.4)
loopback                     222.7 ps (219.1 to 237.1 ps (201.4 to 293, 3,924
                             226.1)             266.7)
============================ ================== ================== =========

In loopback the receive registers join tx_clk through the glitch-free mux,
which moves the latest tx_clk register to 266.7 ps. The partition's
sign-off run of release 1.1 gives the mean clock arrival at its port
registers in func as 213.7, 157.5 and 125.0 ps for core_clk, 225.4, 164.6
and 131.5 ps for tx_clk and 266.0, 194.2 and 154.5 ps for rx_clk, at SS,
TT and FF.

The flat insertion, from the block's pins to the latest register, is
given at SS by ``make report-clocks`` on release 1.1
(``clocks_flat_func.log``). TT and FF were not run on release 1.1, and
those columns are from release 1.0 (``runs/release_1_0.rst``). There the
same script
(``flow/report/clock_tree.tcl``) was run at TT and FF on that build's
hand-off netlists and SPEF, and at SS on the same files it gave the same
figures as that build's ``make report-clocks``.

=================================== ========= ========= ========= ==========
Flat, func                          SS        TT        FF        Limit (SS)
Release                             1.1       1.0       1.0
=================================== ========= ========= ========= ==========
core_clk                            583.7 ps  448.4 ps  366.4 ps  595 ps
tx_clk (from the core_clk pin)      599.8 ps  447.7 ps  365.6 ps  715 ps
rx_clk{k}                           319.5 ps  236.6 ps  191.1 ps  350 ps
hclk                                624.0 ps  429.5 ps  326.0 ps  none
=================================== ========= ========= ========= ==========

In loopback at SS, tx_clk reaches 639.1 ps at the receive lockup latch of
``u_lane1`` (``clocks_flat_loopback.log``). The latest hclk sink is the
chain 19 lockup latch, and the latest hclk flop is at 553.0 ps at SS. The
TT and FF runs of release 1.0 used the SDC's derates at every corner, and
loopback was not run at TT and FF.

The margins at the pins, worst over each group of pins, come from the
hand-off trial's sessions (``flow/handoff/trial.tcl``), ``pcs_tgc`` in
func with the hand-off views. ``rx_data`` paths end at the partition's
pins, since the top times the partition by its view. The trial of
release 1.1 reports the worst path of each clock group, which gives the
``tx_data`` and ``rx_data`` rows; those of releases 1.2, 1.4 and 1.5 give
their ``tx_data`` rows (release 1.3's are release 1.4's, and release
1.6's are release 1.5's to the 0.1 ps), and the same
``rx_data`` figures. The AHB rows are from release 1.0,
whose trial session was run again with the worst path to or from each
group of ports added. On release 1.1 the worst hclk setup path starts at
``hresetn``, with +814.0, +929.2 and +992.5 ps at SS, TT and FF.

============================== ================ ================ ================
Setup / hold                   SS               TT               FF
============================== ================ ================ ================
``tx_data``, release 1.5       +20.3 / +893.3   +54.6 / +889.9   +71.8 / +888.8
``tx_data``, release 1.4       +17.2 / +896.5   +51.9 / +892.7   +69.0 / +891.6
``tx_data``, release 1.2       +16.4 / +896.3   +52.4 / +890.7   +70.4 / +889.4
``tx_data``, release 1.1       +59.0 / +847.4   +81.8 / +857.2   +92.0 / +865.0
``rx_data``, release 1.1       +421.0 / +750.5  +369.4 / +827.3  +341.4 / +868.4
AHB inputs, release 1.0        +816.7 / +55.8   +931.5 / +32.1   +994.6 / +15.9
AHB outputs, release 1.0       +1000.4 / +94.5  +1056.2 / +64.1  +1087.9 / +45.7
============================== ================ ================ ================

Resets
------

================ =========== =================================================
Reset            Assert and  Alone, it
                 release
================ =========== =================================================
``rst_n``        async       clears the core and tx_clk domains of the top and
                             every partition and the FIFO write sides. AHB
                             transfers get ERROR until at most 3 hclk edges
                             after core_clk edge ``E0 + 4`` (about 12.4 ns
                             after ``rst_n`` rises). ``tx_data`` reads 0 from
                             5 to 8 core cycles (4.9 to 7.8 ns) after
                             ``rst_n`` falls, by clock phase, until each
                             slot's first block after the release. Only a
                             pulse shorter than four core cycles takes the
                             eighth
``hresetn``      on hclk     clears the AHB slave and the hclk half of the
                             bridge. A NONSEQ transfer in the first cycle after
                             it rises is accepted
``rx_rst_n{k}``  async       clears lane ``k``'s receive domain and its FIFO.
                             The lane reports not locked and its port
                             realigns. Transmit carries on
================ =========== =================================================

The full effect of each reset is in ``doc/interface.rst`` and
``doc/spec.rst``. Each reset works alone, and no release order is required.
Every register resets synchronously from its domain's synchronized reset,
because the PDK's scan flops have no asynchronous clear. A domain's clock
must therefore run while its reset is held. ``rst_n`` and ``rx_rst_n{k}``
each release through a synchronizer on their own clock, and the top passes
the core reset to all partitions in the same cycle. The tx_clk divider runs
in reset and takes its phase at the first ``rst_n`` release after power-up.

At power-up the testbench asserts all resets with every clock running,
holds them for 10 core_clk cycles, then releases ``rx_rst_n`` of every lane,
``hresetn`` on a falling hclk edge and ``rst_n`` on a falling core_clk edge,
in that order. In shift, ``rst_n`` and every ``rx_rst_n`` are held high,
since scan_mode bypasses their synchronizers.

Modes
-----

========== ============================================ ========================
Mode       Entered by                                   Clocks
========== ============================================ ========================
func       ``scan_mode`` = 0, ``scan_en`` = 0,          core_clk, hclk, every
           LANE_CTRL.LOOPBACK = 0 in every lane         rx_clk
loopback   LANE_CTRL.LOOPBACK = 1 in the lane's         the lane's receive
           register window; LOOPBACK_ACTIVE in          logic on tx_clk through
           LANE_STATUS shows that the switch is done    its glitch-free mux
shift      ``scan_mode`` = 1, ``scan_en`` = 1           scan_clk alone
========== ============================================ ========================

Each lane switches alone, and a lane may enter or leave loopback in
mid-traffic or with its rx_clk stopped. The sequencer holds the lane's
receive logic in reset while the clock changes, and the port realigns
afterwards. func and loopback cover any mix of lanes, since a partition's
mux depends only on its own select. At the top the two modes have the same
constraints, because the partition's views do not depend on the mode.
Capture (``scan_mode`` = 1 with ``scan_en`` = 0) has no constraints of its
own in the set.

Port budgets and corners
------------------------

Budgets at the ``pcs_tgc`` pins, in ps. "mean" counts from the mean clock
arrival at the block's registers of that clock. In shift every budget
counts from the mean arrival of scan_clk. ``rx_data`` and ``tx_clk_out``
have a quarter of the scan period there, because the partitions capture
``rx_data`` on the falling edge and ``tx_clk_out`` carries scan_clk
inverted.

========================== ================================= ==================
Pins                       func and loopback                 shift
========================== ================================= ==================
``rx_data{k}``             in, max 700, min 80, on           in, max 1250,
                           rx_clk{k} at the pin              min 0
``tx_data{k}``             out, max 800, min -60, on         out, max 2500,
                           tx_clk_out{k} at the pin          min 0
``tx_clk_out{k}``          forwarded clock                   out, max 1250,
                                                             min 0
AHB inputs                 in, max 1250, min 0, hclk mean    in, max 2500,
                                                             min 0
AHB outputs                out, max 1250, min 0, hclk mean   out, max 2500,
                                                             min 0
``scan_in``                in, max 242, min 0, core_clk      in, max 2500,
                           mean                              min 0
``scan_out``               out, max 242, min 0, core_clk     out, max 2500,
                           mean                              min 0
``rst_n``                  asynchronous, held to 969.697     as in func
                           with no hold check
``rx_rst_n{k}``            asynchronous, held to 969.697 at  held to 10,000 at
                           the partition pins with no hold   the partition
                           check                             pins with no hold
                                                             check
``scan_en``, ``scan_mode`` held at 0                         held at 1
========================== ================================= ==================

- The AHB inputs are ``hsel``, ``haddr``, ``hwrite``, ``htrans``,
  ``hsize``, ``hwdata``, ``hready`` and ``hresetn``. The AHB outputs are
  ``hreadyout``, ``hresp`` and ``hrdata``.
- Every input is driven by a BUFx4_ASAP7_75t_R. The PHY outputs carry
  4 fF and the east outputs 10 fF.
- Setup and hold are checked in every mode at SS (0.63 V, 100 C), TT
  (0.7 V, 25 C) and FF (0.77 V, 0 C).
- OCV is 5% on cells and nets (derates 0.95 and 1.05). The banks have only
  a typical view and carry 10%, so slack on bank paths is an estimate.
- Clock uncertainty is as in the clock table, and the SDC files carry it.

DFT
---

The block has 20 scan chains, full scan and clock gating. Every chain runs
on scan_clk in shift. Bits 0 to 15 pass through the partitions: bit ``2k``
is partition ``k``'s chain 0 and bit ``2k+1`` its chain 1. Bits 16 to 19 are
the top's. ``NAME_scan.txt`` in the hand-off set lists each chain with its
domains, lockup latches and the flops kept out.

========================== ====== ====== ================================= =======
Release 1.1                Chain  Flops  Domains in chain order (flops)    Lockups
========================== ====== ====== ================================= =======
``pcs_lane``               0      2,104  tx_clk 305, rx_clk 1,654,         1
                                         core_clk 145
``pcs_lane``               1      2,103  tx_clk 304, rx_clk 1,653,         1
                                         core_clk 146
``pcs_tgc``                16     1,992  core_clk                          0
``pcs_tgc``                17, 18 1,991  core_clk                          0
``pcs_tgc``                19     1,991  hclk 144, core_clk 1,846,         2
                                         tx_clk 1
========================== ====== ====== ================================= =======

The table is read from ``scan_chains.rpt`` of each level in release 1.1,
which the placement stage writes when it stitches the chains. The
block holds 41,621 scan flops: 4,207 in each partition and 7,965 at the
top.

- A DLLx1 lockup latch stands where a chain changes clock between two
  rising-edge flops: rx_clk to core_clk in each partition chain, hclk to
  core_clk and core_clk to tx_clk in chain 19.
- The longest chains are the partitions'. A partition chain shifts in one
  cycle fewer than its flop count, because its first falling-edge flop
  takes its bit in the same cycle as the flop before it.
- Kept out of scan are the 11 flops of each partition's glitch-free mux,
  which run on the raw clocks, the 8 reset synchronizer flops of each
  partition and the 2 at the top, which keep their asynchronous clears, and
  the tx_clk divider, which drives the clock.
- Clock gates take their test enable from ``scan_en``.

Register port
-------------

The AHB-Lite port, its wait states, the register map, the outcome of
requests that meet on one register or resource, and what each reset does to
the registers are specified in ``doc/interface.rst``.

Timing with the hand-off views
------------------------------

The set is meant to be timed as an integrator would time it: the PDK
Liberty (SEQ edited as above), the banks' view and
``pcs_lane_CORNER.lib``, the top netlist linked as ``pcs_tgc``, each
mode's SDC and the SPEF. ``make handoff-trial`` does this in a plain
``sta`` session for every mode at SS, TT and FF from the hand-off folder
alone, and fails on a link warning or an SDC object that matches nothing.
The hand-off set of release 1.1 was written from the final databases of
7450ea6, and its trial passed in all nine sessions. ``manifest.tsv`` gives
the commit as ``7450ea6-modified``. The clone's only local change is
``runs/signoff.csv``, which the sign-off record rewrites. Link, Verilog,
SPEF and SDC read without a warning. Each session printed 30 warnings
while reading the PDK's SIMPLE libraries (Warning 1212, timing group from
output port), none from a hand-off file. The top's slack in the trial
against the flow's final timing (``6_timing.rpt``):

========== ====== ========================= =========================
Mode       Corner Trial, setup / hold       Final timing, setup / hold
========== ====== ========================= =========================
func       SS     +10.9 / +31.1 ps          +11.1 / +31.1 ps
func       TT     +81.8 / +21.1 ps          +81.8 / +21.1 ps
func       FF     +92.0 / +6.8 ps           +92.0 / +6.8 ps
shift      SS     +858.4 / +15.7 ps         +858.4 / +14.5 ps
shift      TT     +892.9 / +10.1 ps         +892.9 / +10.8 ps
shift      FF     +910.1 / +6.8 ps          +910.1 / +6.8 ps
========== ====== ========================= =========================

Loopback reads as func in both. The differences are at most 1.2 ps. On
the set of 8e98e7b, where they stayed within 0.5 ps of that build's
sign-off, they came from the register that ``-reference_pin`` names,
which the hand-off SDC chooses over all three corners. They were not
traced on release 1.1. ``check_setup`` reported the following on
the sets named:

- 450 drivers without parasitics on the set of release 1.1: the tree
  builder's dummy loads (``clkload*``) and ``htrans[0]``, none of which
  drives a load.
- ``rst_n``, ``rx_rst_n{k}``, ``scan_clk`` and ``tx_clk_out{k}`` without
  input or output delays in func and loopback. The resets are asynchronous
  and bounded by ``set_max_delay``, scan_clk is a clock only in shift, and
  ``tx_clk_out{k}`` is a clock.
- 16 unconstrained endpoints at the top in func and loopback on the
  set of release 1.1: the eight ``tx_clk_out{k}`` and the eight
  ``u_lane{k}/rx_rst_n`` pins, whose ``set_max_delay`` bound reaches the
  registers through the partition's view.
- 409 unconstrained endpoints at the top in shift on the same set: the 400
  ``u_lane{k}/rx_data`` pins, whose view relates them to rx_clk, which is
  stopped in shift, the eight ``u_lane{k}/rx_rst_n`` pins and the core
  reset's first pipeline flop, which ``rst_n`` reaches around its bypassed
  synchronizer. The partition views are written in func, so ``rx_data``
  in shift is timed only flat.
- In the partition, 3,315 receive registers "with multiple clocks" in func
  and loopback on the set of the second full pass (d7e04f8). The report
  lists them, but each has only its mode's clock in the timing reports.
  The project's own constraints give the same.
- Without the SEQ edit, 2,418 unconstrained endpoints at the top in shift
  and 2,456 in the partition on the same set, and shift hold misses behind
  the clock gates go unseen. On the set of ce4479b, which still missed
  there, the top's shift hold read -4.1 ps at SS without the edit and
  -5.5 ps with it.

What is open
------------

``signoff/pending`` is the full list. The project's own scripts ran on
release 1.6 (``make report-clocks``, ``make report-flat``, ``make
report-cells`` and the latency check), and the item below is their one
miss. Flat setup is met in every mode at SS, TT and FF (worst +4.2 ps,
func and loopback at SS), flat hold in func and loopback (+14.5, +11.6
and +6.5 ps at SS, TT and FF) and in shift (+25.3, +18.0 and +6.5 ps),
and the top's hold buffers take 7.50% of its cell area (limit 8%).

In shift the partitions' tx_clk pins must arrive within a window of the
core_clk pins. The paths from tx_clk registers into core_clk
synchronizers inside a partition need tx_clk late enough, and the paths
from core_clk registers into tx_clk registers (the ``txq_data`` hop, and
the receive synchronizers, which run on tx_clk in shift) need it early
enough. On release 1.6, flat at FF, the two sides keep +8.0 and
+7.7 ps. A chip that feeds the partitions' scan clocks by other trees
must keep them in that window, which neither level's own timing shows.

============================= ============================================= =================
Item                          Figure, release 1.6                           Effect on the chip
============================= ============================================= =================
core_clk and tx_clk window    loopback 134.0 ps with tx_clk (limit 100),    none at the pins
                              flat at SS with the deskew banks' clock pins
                              counted, from the rclk of
                              ``u_port1.u_deskew.u_bank2`` at 492.2 ps to
                              the receive lockup latch of ``u_lane1`` at
                              626.2 ps; 106.9 ps without the bank clock
                              pins, from a top register at 519.3 ps.
                              func met (88.3 ps, 61.2 ps without the bank
                              clock pins)
============================= ============================================= =================

Loopback moves the latest flat tx_clk register from 580.5 to 626.2 ps,
about the step seen in the partition alone, whose latest tx_clk register
moves from 252.7 to 292.2 ps when its receive registers join tx_clk
(``make report-clocks``). The banks are clocked about one tree buffer
ahead of the registers around them, to pay the macros' input hold. The
partition's ECO repairs hold between core_clk and tx_clk with 65 ps of
hold uncertainty in its loopback rounds and 55 ps in the others
(``flow/pcs_lane/eco.tcl``), which cover the top's 5% derates on the two
trees below their last common buffer.

The ECO of 8fc435b names forwarded-output buffers with underscores for a
bus index. The final stage of release 1.1 found no bracketed name to
rewrite (``6_final.log``), and the parasitics check that failed the top's
first sign-off run on release 1.0 passed.

The hand-off set itself leaves open:

- an abstract (LEF and Liberty) of ``pcs_tgc`` itself, which the chip's
  floorplan and timing would read instead of the full netlist and layout;
- the banks' layout, which the PDK does not have;
- per-corner extraction, since the PDK has one set of rules;
- capture-mode constraints.
