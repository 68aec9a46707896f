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
constraints are design values. Measured figures stand in tables that name
their run, here the second full pass (d7e04f8) with the partition of
cd331bb, as ``runs/second_full_pass.rst`` records it. The partition was
rebuilt in the third and fourth passes, and the fourth pass routed the
top with the 04d7335 partition (``runs/fourth_pass.rst``). The fifth pass
rebuilt the partition at ec1f6ca, which passes sign-off
(``runs/fifth_pass.rst``). Only the IR-drop table and the open items carry
the later passes' figures so far. The top is not signed off, and what is
open is listed at the end.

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
Partition ``k`` origin       x = 1.152 um, y = 1.152 + 49.536 k um, R0
Channel between partitions   4.176 um
Banks                        8.36 x 33.6 um, R0, flush with the core's east
                             edge; port 0 at y = 29.376, 64.128, 98.688,
                             133.44 um, port 1 at y = 227.52, 262.272,
                             296.832, 331.584 um
============================ ===============================================

Measured outline:

==================================== ======================================
Second full pass (d7e04f8)           Value
==================================== ======================================
``pcs_tgc`` die                      168.156 x 394.47 um (66,333 um2), strip
                                     32.02 um
Top strip utilization after routing  69.7% (band 58 to 66%, open)
==================================== ======================================

The second full pass sized the strip from the synthesized cells. The next
build sizes it from that pass's routed cells, so the die width will change.

Pins
----

All signal pins are on the west and east edges. The pin map is generated
from the port tables of ``doc/interface.rst`` (``flow/pins/*.csv``), and
``NAME_pins.csv`` in the hand-off set gives each pin's edge, order, layer,
centre and size as placed in the final database. The order runs south to
north, so on the west edge it is the PHY's bit order.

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

A west pin of ``pcs_tgc`` is a stub to its partition's pin. The port nets
carry no buffer, so each PHY pin sees the partition's pin and its wire.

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
pins are the top's M7 straps, which run the full height of the die.

================ ============================================================
Level            Supply pins and grid
================ ============================================================
``pcs_tgc``      VDD and VSS straps on M7, vertical, 0.544 um wide,
                 4.32 um pitch per net, 0.128 um apart, the first from
                 x = 2.968 um, over the core height. Below them M6 straps at
                 4.32 um, M5 at 2.16 um, and M1 and M2 rails. The banks' M4
                 pins join the M5 straps
``pcs_lane``     10 VDD and 10 VSS straps on M6, horizontal, 0.288 um wide,
                 4.32 um pitch per net, across the core width; M5 straps at
                 2.16 um and M1 and M2 rails below
================ ============================================================

Each partition's M6 straps meet every M7 strap of the top that crosses it,
with a via array at each crossing. The chip must feed the top's M7 straps from
its M8 grid. The top's IR analysis puts its sources where a chip M8 grid of
50 um pitch crosses the M7 straps, so the chip grid must be at least that
dense.

The static IR limit is 2% per rail. It is shared out as 0.8% in the
partition (5.6 mV), from its M6 pins to its cells, and 1.2% at the top
(8.4 mV), from the feed points to its cells, its banks (3 mW each in the
analysis) and the partitions' M6 pins. The drops add, so the chip's own
drop to the M8 feed points comes on top of the block's 2%.

===================================== =========== ====== ======================
Second full pass (d7e04f8)            Worst drop  Limit  Note
===================================== =========== ====== ======================
``pcs_lane``                          0.093%      0.8%   partition of cd331bb
``pcs_tgc`` VSS (M7 at 8.64 um)       1.21%       1.2%   at ``u_port0`` bank 2
                                      (8.47 mV)          (open)
``pcs_tgc`` power at the workload     95.8 mW     none   69.7 mW in the banks
===================================== =========== ====== ======================

===================================== =========== ====== ======================
Fourth to seventh passes              Worst drop  Limit  Note
===================================== =========== ====== ======================
``pcs_lane`` (ec1f6ca, signed off)    0.112%      0.8%   VDD; VSS 0.087%
``pcs_tgc`` (M7 at 4.32 um)           0.53%       1.2%   VSS; VDD 0.46%, fourth
                                                         pass, 04d7335
                                                         partition
``pcs_tgc`` (M7 at 4.32 um)           0.489%      1.2%   VDD (3.43 mV at
                                                         ``u_port1`` bank 1);
                                                         VSS 0.463%; sixth
                                                         pass, ce4479b, on the
                                                         ec1f6ca partition
``pcs_tgc`` (M7 at 4.32 um)           0.489%      1.2%   VDD; VSS 0.463%;
                                                         seventh pass, whole
                                                         run of 5519a70
``pcs_tgc`` (M7 at 4.32 um)           0.489%      1.2%   VDD; VSS 0.463%;
                                                         eighth pass, whole
                                                         run of 8e98e7b
``pcs_tgc`` power at the workload     147.7 mW    none   TT, the partitions at
                                                         6.04 mW each; 8e98e7b
===================================== =========== ====== ======================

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
100 ps at SS, with core_clk's insertion within 595 ps. In the build of
8e98e7b the window spans 516.2 to 603.9 ps in func (87.7 ps) and 516.2 to
643.0 ps in loopback (126.8 ps, open). In func the scan ports are timed on core_clk with 242 ps of the
core period outside, counted from the registers' mean arrival, though they
carry data only in shift.

tx_clk_out and tx_data
~~~~~~~~~~~~~~~~~~~~~~

tx_clk leaves each partition as ``tx_clk_out{k}``, inverted, from the same
leaf branch as the ``tx_data{k}`` registers at the pins. The PHY samples
``tx_data{k}`` on the rising edge of ``tx_clk_out{k}``, in the middle of the
word, and needs 800 ps of setup and 60 ps of hold at the block's pins. The
forwarded clock and its 50 data bits must reach the PHY matched. Any skew
the chip adds between them comes out of the setup margin below. At the
top, each ``tx_clk_out{k}`` passes one regular-Vt buffer ahead of its port
buffer (two for lanes 4 to 7), which the ECO adds so that the port follows
the scan_clk registers in shift. In func that delays the forwarded clock
against its data and raised the worst ``tx_data`` setup margin from
+16.4 ps to +39.0 ps at SS (build of 5519a70).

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

Measured insertion, from the pin to the latest register, in func:

=================================== ========= ========= ========= ==========
Build of 5519a70, flat              SS        TT        FF        Limit (SS)
=================================== ========= ========= ========= ==========
core_clk                            577.9 ps  437.6 ps  356.7 ps  595 ps
tx_clk (from the core_clk pin)      603.7 ps  454.8 ps  372.8 ps  715 ps
rx_clk{k}                           319.5 ps  236.8 ps  191.2 ps  350 ps
hclk                                624.3 ps  429.7 ps  326.1 ps  none
=================================== ========= ========= ========= ==========

SS is from ``make report-clocks``; on the build of 8e98e7b, whose last ECO
round changed no clock net, it reads the same except tx_clk at 603.9 ps.
TT and FF come from the same script
(``flow/report/clock_tree.tcl``) run at those corners on the same
databases, with the SDC's derates at every corner. The latest hclk sink is
the chain 19 lockup latch; the latest hclk flop is at 553.9 ps at SS.

Measured margins at the pins, ``pcs_tgc`` in func with the hand-off views,
worst over each group of pins:

============================== ================ ================ ================
Build of 5519a70, setup / hold SS               TT               FF
============================== ================ ================ ================
``tx_data``                    +39.0 / +847.7   +69.3 / +857.9   +82.8 / +865.8
``rx_data``                    +421.0 / +750.5  +369.3 / +827.3  +341.3 / +868.5
AHB inputs                     +815.7 / +56.9   +930.3 / +31.7   +993.3 / +15.7
AHB outputs                    +1003.2 / +94.7  +1057.5 / +64.3  +1088.6 / +45.8
============================== ================ ================ ================

On the build of 8e98e7b the trial reads setup and hold within 0.5 ps of
that build's sign-off in every mode and corner; the margins by group of
pins below were not read again on it (its last ECO round touched no port
path).
The margins come from the hand-off trial's session (``flow/handoff/trial.tcl``)
with the worst path to or from each group of ports added. ``rx_data``
paths end at the partition's pins, since the top times the partition by
its view.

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
                             after ``rst_n`` rises). ``tx_data`` is 0 while it
                             is held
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
``rst_n``, ``rx_rst_n{k}`` asynchronous, held to 969.697     as in func
                           with no hold check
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

========================== ====== ====== ============================ =======
Second full pass (d7e04f8)  Chain  Flops  Domains in chain order       Lockups
========================== ====== ====== ============================ =======
``pcs_lane``               0      2,104  tx_clk, rx_clk, core_clk     1
``pcs_lane``               1      2,103  tx_clk, rx_clk, core_clk     1
``pcs_tgc``                16     1,992  core_clk                     0
``pcs_tgc``                17, 18 1,991  core_clk                     0
``pcs_tgc``                19     1,991  hclk, core_clk, tx_clk       2
========================== ====== ====== ============================ =======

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

We tried the set as an integrator would, in a plain ``sta`` session and in
``openroad`` with the LEF: the PDK Liberty (SEQ edited as above), the banks'
view and ``pcs_lane_CORNER.lib``, the top netlist linked as ``pcs_tgc``,
each mode's SDC and the SPEF. ``make handoff-trial`` repeats the ``sta``
half for every mode at SS, TT and FF from the hand-off folder alone. Every
hand-off file reads without a warning. On the set of 8e98e7b the top's
slack matches sign-off's to within 0.5 ps in every mode and corner (func
at SS: setup +13.3 ps, hold +23.4 ps; shift at FF: hold +6.1 ps), and the
partition's to within 0.7 ps. The difference comes from the register that
``-reference_pin`` names, which the hand-off SDC chooses over all three
corners. ``check_setup`` then reports:

- 450 drivers without parasitics: the tree builder's dummy loads
  (``clkload*``) and ``htrans[0]``, none of which drives a load.
- ``rst_n``, ``rx_rst_n{k}``, ``scan_clk`` and ``tx_clk_out{k}`` without
  input or output delays in func and loopback. The resets are asynchronous
  and bounded by ``set_max_delay``, scan_clk is a clock only in shift, and
  ``tx_clk_out{k}`` is a clock.
- 16 unconstrained endpoints at the top in func and loopback: the eight
  ``tx_clk_out{k}`` and the eight ``u_lane{k}/rx_rst_n`` pins, whose
  ``set_max_delay`` bound reaches the registers through the partition's
  view.
- 409 unconstrained endpoints at the top in shift: the 400
  ``u_lane{k}/rx_data`` pins, whose view relates them to rx_clk, which is
  stopped in shift, the eight ``u_lane{k}/rx_rst_n`` pins and the core
  reset's first pipeline flop, which ``rst_n`` reaches around its bypassed
  synchronizer. The partition views are written in func, so ``rx_data``
  in shift is timed only flat.
- In the partition, 3,315 receive registers "with multiple clocks" in func
  and loopback. The report lists them, but each has only its mode's clock
  in the timing reports. The project's own constraints give the same.
- Without the SEQ edit, 2,418 unconstrained endpoints at the top in shift
  and 2,456 in the partition, and shift hold misses behind the clock gates
  go unseen. On the set of ce4479b, which still missed there, the top's
  shift hold read -4.1 ps at SS without the edit and -5.5 ps with it.

What is open
------------

From the eighth pass (``runs/eighth_pass.rst``: the build of 8e98e7b on
the signed-off partition of ec1f6ca, whole sign-off run SIGNOFF PASS),
with ``signoff/pending`` as the full list. Nothing that sign-off judges is
open at either level; the items below are the project's own flat checks.

============================= ============================================= =================
Item                          Figure                                        Effect on the chip
============================= ============================================= =================
core_clk and tx_clk window    loopback 126.8 ps with tx_clk (limit 100),    none at the pins
                              flat at SS; func met (87.7 ps)
Flat hold inside partitions   -4.9 ps at SS, -21.5 ps at FF in func and     none at the pins
                              loopback; -115.9 ps at SS in shift; the
                              synchronizers between core_clk and tx_clk
============================= ============================================= =================

The hand-off set itself leaves open:

- an abstract (LEF and Liberty) of ``pcs_tgc`` itself, which the chip's
  floorplan and timing would read instead of the full netlist and layout;
- the banks' layout, which the PDK does not have;
- per-corner extraction, since the PDK has one set of rules;
- capture-mode constraints.
