Kasama-PCS specification
========================

Kasama-PCS is a two-port 100GBASE-R PCS test-pattern generator and checker
for one side of an Ethernet retimer, built in ASAP7 for a 1.03125 GHz core
clock at the slow corner (SS, 0.63 V, 100 C). Each port sends scrambled idle
with alignment markers on 20 PCS lanes, bit-interleaved five at a time onto
four 25.78125 Gb/s PHY lanes, and checks the same pattern on receive.

The design has two levels. Eight copies of one hardened lane partition,
``pcs_lane`` (instances ``u_lane0`` to ``u_lane7``), each handle one PHY lane.
The top, ``pcs_tgc``, holds each port's generator, deskew memories,
descrambler and checker, and the AHB-Lite register port. Partitions 0 to 3
carry port 0 and partitions 4 to 7 carry port 1. Ports, registers and the
outcome of requests that meet on one resource are given in
``doc/interface.rst``. This document gives the structure, the rules and the
budgets behind them.

Rates
-----

====================== ======================================================
Quantity               Value
====================== ======================================================
PHY lane               25.78125 Gb/s, a 50-bit word at 515.625 MHz
PCS lane               5.15625 Gb/s, one 66-bit block every 12.8 ns
Port                   103.125 Gb/s, 1.5625 G blocks/s
core_clk               1.03125 GHz (969.697 ps), the line rate divided by 25
Port load on the core  1.515 blocks per core cycle, against 2 moved
Partition load         0.758 blocks per rx_clk cycle (0.379 per core cycle)
Round (20 blocks)      12.8 ns, which is 13.2 core or 6.6 tx_clk cycles
Marker period          AM_SPACING + 1 blocks per lane, 16,384 (209.7 us) at
                       reset and 64 (819.2 ns) at the smallest value, 63
====================== ======================================================

Bit ``i`` of a PHY word belongs to lane slot ``i mod 5``. Bit ``j`` of the 10
bits of slot ``s`` is therefore word bit ``5j + s``. On transmit, partition
``p`` of a port carries PCS lanes ``p``, ``p+4``, ``p+8``, ``p+12`` and
``p+16`` in its slots 0 to 4. On receive the lanes may arrive in any order and
on any slot. The receiver learns each lane's number from its markers.

Each unit moves more than its load:

- A partition's receive queue delivers at most one block every two core
  cycles, against 0.379 produced, which leaves 32% headroom at +100 ppm.
- Each bank takes one write per core cycle, against the 0.379 that its five
  lanes bring.
- The deskew reads two blocks per core cycle and the generator makes two,
  against 1.515 needed, and both run at a duty of 25/33.

Units and pipeline
------------------

Every register-to-register path is designed for 969.7 ps at SS. The
515.625 MHz receive and transmit domains are cut to the same depth, so a
half-cycle path such as the one after the falling-edge capture still fits.

pcs_lane
~~~~~~~~

Receive runs from the west pins to the crossing FIFO on the receive clock
(``rx_lane_clk``, the glitch-free mux output). Transmit runs from the east
edge to the west pins on tx_clk. The configuration block and the FIFO read
side are on core_clk.

=================== ===== ====================================================
Unit                Clock Job and pipeline stages
=================== ===== ====================================================
RX capture          rx    Input register on the falling edge, then the word
                          register on the rising edge behind the loopback
                          data mux, which selects the partition's own
                          tx_data register in loopback. The de-interleave
                          into five 10-bit slots is wiring. 2 stages
Gearbox, x5         rx    10-to-66 with a one-bit slip. Accumulator and block
                          register. 2 stages
Block lock, x5      rx    Lock after 64 consecutive valid headers, loss after
                          65 invalid headers in a window of 1024, one-bit
                          slip on an invalid header while unlocked (as in the
                          lock state diagram of IEEE 802.3 Clause 82).
                          Counts SH_ERRORS while locked. 1 stage
Marker lock, x5     rx    Compares the block with the 20 marker encodings and
                          takes the lane number. Locks on two markers
                          AM_SPACING + 1 blocks apart and loses lock after 4
                          consecutive bad markers at the expected position.
                          A marker that fails as the second is not taken as
                          a new first, so lock returns at the second good
                          marker after it or one period later. A change of
                          AM_SPACING restarts the lock without counting.
                          Counts AM_INVALID. 3 stages (match flags, lane
                          number and position, state)
BIP-8, x5           rx    BIP3 as in IEEE 802.3 82.2.8, sync header bits
                          included. Parity fold and accumulator, compared at
                          each marker. 2 stages
Arbiter             rx    One-block holding register per slot and a 5-to-1
                          round robin, one FIFO write per rx cycle. 2 stages
Crossing FIFO       rx,   FIFO_DEPTH entries of 71 bits (payload, header-ok,
                    core  lane number, marker flag), Gray pointers. Write
                          register, storage, then the head registers
                          (``rxq_*``) on core_clk
TX                  tx    Block capture (``txq_data``), one pending block per
                          slot, five 66-to-10 gearboxes (slot ``g`` runs
                          ``g`` cycles behind slot 0), interleave and PRBS mux,
                          output register at the pins. 4 stages
PRBS                tx,   Generator of 50 bits per tx_clk cycle. Checker with
                    rx    compare, bit count and counters, 3 stages
Configuration       core  ``cfg_*`` decode, LANE_CTRL, LANE_STATUS, OVERFLOWS,
                          snapshot requests with their timeout. 2 stages
Clocking and resets rx,   Glitch-free clock mux, reset synchronizers
                    core
=================== ===== ====================================================

pcs_tgc
~~~~~~~

Everything below runs on core_clk except the AHB slave, which runs on hclk.
Each port has a copy of the first five units.

================== ===========================================================
Unit               Job and pipeline stages
================== ===========================================================
Generator          The schedule picks the lane group and marks marker rounds.
                   Two idle payloads, with a kind 0 injection, go to the
                   first register. The 128-bit scrambler (x^58 + x^39 + 1,
                   state updated in one cycle) feeds the second, where markers
                   replace data blocks without advancing the scrambler. The
                   third stage updates the per-lane BIP-8, fills the BIP3
                   field of markers and then applies kind 1 and 2
                   injections, so that BIP3 does not include them. The
                   staging register and the 4 x 66-bit output register
                   follow, loaded on the mid edge. 3 stages and the output
                   register
Write crossbar     Takes a partition's head (the partition's head register
                   is the first stage), routes it to bank ``lane mod 4`` with
                   one write per bank per cycle, round robin among the four
                   partitions. Crossbar register, then the bank input
                   register with the row ``25 * (lane div 4)`` plus the
                   lane's write pointer. 2 stages
Banks              Four ``deskew_ram`` wrappers on fakeregfile_128x64
                   (``u_bank0`` to ``u_bank3``), each with a 128 x 1 header-ok
                   register array beside it
Deskew and reorder Marker addresses, alignment window, read pointer and
                   line-up check. Reads two lanes per cycle. Read address
                   register, macro read (218 ps clock to data), read data
                   register, reorder register. 3 stages
Descrambler and    128-bit feed-forward descrambler, compare with the idle
checker            block, bit count and counters. 3 stages
AHB slave          AHB-Lite on hclk, all outputs from registers
Bridge and         hclk-to-core bridge, register decoder with the global
registers          registers, ``preg_*`` and ``cfg_*`` buses
Clocking           tx_clk divider, ``tx_mid``, the 33-state tx frame
                   counter, scan clock muxes, reset synchronizers
================== ===========================================================

Transmit schedule and latency
-----------------------------

A lane's transmit gearbox takes 10 bits per tx_clk cycle, so five blocks
fill 33 cycles exactly. Block ``k`` of a 33-cycle frame starts at word
``w(k)`` = 0, 6, 13, 19, 26 and bit offset 0, 6, 2, 8, 4 of the lane's 10 bits.

- The generator makes one round per block start, five rounds a frame. In the
  round that starts at word ``w(k)``, lane group ``g`` (lanes ``4g`` to
  ``4g+3``, one per partition) is loaded in tx_clk cycle ``w(k) + g``.
- A lane group is made in the two core cycles of one tx_clk cycle. The first
  pair waits in the staging register, and all four blocks load together into
  the output register on the mid edge (the core edge between two tx_clk
  rising edges).
- ``tx_mid`` is a core-domain signal that is high in the core cycle that ends
  on a mid edge. The output register loads only when ``tx_mid`` is high.
- The 33-state tx frame counter in the top drives the schedule. Every
  partition leaves reset in the same cycle, and their gearboxes follow the
  same frame.
- The first round after reset carries markers on all 20 lanes. Then
  AM_SPACING data rounds follow each marker round.
- The generator takes AM_SPACING from the register at each marker round.
  Round 0 is one, so the first marker period after a core reset always has
  the reset value (16,384 blocks, 210 us). A value written during that
  period takes effect at the second marker.

Relative to the first load ``L0`` of the output register after reset, the
block of round ``r`` for lane group ``g`` is loaded on core edge::

    L0 + 2 * (33 * (r div 5) + w(r mod 5) + g)

The first bit of a block appears on ``tx_data[5 * o + s]``, where ``s`` is the
lane's slot and ``o`` the block's bit offset. Transmit latency runs from the
load of the output register to the core edge that launches that first bit at
the pin. It must be equal on all 20 lanes of a port and at most 16 core cycles.
The pipeline gives 5 core cycles on every lane, and the workload run
measures that (``FIGURE max_tx_latency_cycles 5``). The partition captures the
block one core cycle after the load, and its gearbox takes it at the next
tx_clk edge, with the first bit in the word then due. The pin register
launches that word one tx_clk cycle later. Lane groups leave up to four tx_clk
cycles (7.8 ns) apart, a fixed skew well inside what a 100GBASE-R receiver
deskews.

Schedule after reset
~~~~~~~~~~~~~~~~~~~~

Edge ``E0`` is the first core_clk rising edge at which the top's reset
synchronizer samples ``rst_n`` high. The testbench releases ``rst_n`` at a
known edge and uses this table to find the load of each lane's first block.
The entries follow the registers of the top and partition RTL, and a change
to either pipeline must update them. The workload measures the latency.

============================================== ================================
Event                                          Core edge
============================================== ================================
Top core reset released (reset_sync output)    after ``E0 + 1``
Divider forced high (tx_clk phase set)         ``E0 + 2``
``core_rst_n`` released at the partition pins  after ``E0 + 3``, a mid edge
Partition core logic out of reset              from ``E0 + 4``
``tx_rst_n`` released                          tx_clk rising edge at
                                               ``E0 + 4``
tx frame counter at word 0 of its first frame  tx_clk cycle from ``E0 + 4``
First output register load ``L0`` (round 0,    ``E0 + 9``
lanes 0 to 3, markers)
First block of lane ``l`` loaded               ``L0 + 2 * (l div 4)``
Its first bit launched at ``tx_data``          ``L0 + 2 * (l div 4) + 5``
Scrambler state at reset                       all zeros
============================================== ================================

The divider keeps running in reset, so that the tx_clk domains see their
reset. When ``tx_data`` reads 0 after ``rst_n`` falls is given under
Resets. At the release it is set
high on ``E0 + 2`` whatever its state, so that ``core_rst_n`` always releases
on a mid edge. If it was low, ``E0 + 2`` is a tx_clk rising edge. If it was
already high, ``E0 + 2`` is no rising edge and that tx_clk cycle is one core
cycle longer. Until the first release after power-up the divider has no
defined phase.

Receive alignment
-----------------

A partition writes all blocks, markers included, into its crossing FIFO.
The top's write crossbar stores data blocks in the port's banks and records
each lane's write address at its marker (the row that will hold the first
data block after the marker). Markers are not stored.

Bank ``b`` holds PCS lanes ``b``, ``b+4``, ``b+8``, ``b+12`` and ``b+16``, and
lane ``l`` uses the 25 rows from ``25 * (l div 4)``. Each lane's rows form a
ring of 25 blocks (320 ns).

Alignment window
~~~~~~~~~~~~~~~~

- Once all 20 lanes of the port are locked, a window opens at the first
  marker of a round, which is the first marker after 320 core cycles
  (about 24 blocks) without one. The markers of a round that aligns come
  within 21 blocks (277 core cycles) of each other, and at AM_SPACING = 63
  the next round starts at least 43 blocks (568 core cycles) after the last
  of them. A window therefore never opens in mid-round and never mixes
  rounds.
- A round spread so widely that no gap of 320 cycles is left would never
  open a window. After 4,095 core cycles with all lanes locked and no
  window, any marker therefore opens one. Such a round spans more than the
  window limit from any of its markers, so the window fails.
- The port aligns when all 20 lanes have recorded a marker while no lane
  that already has its marker has written 21 data blocks past it. The
  accepted skew at the banks is therefore just under 21 blocks (about
  260 ns), which leaves 4 rows of the ring for the read pipeline.
- If a lane reaches 21 blocks first, or a lane brings a second marker, the
  recorded markers are discarded, PORT_STATUS.SKEW_ERROR is set and a new
  window opens at a later round. A failed window completes no alignment,
  and ALIGNMENTS and LANE_LOSSES stay as they are.
- Queueing in the partitions and the crossbar moves a lane's blocks by up to
  about two block times. At the PHY pins a skew of up to about 18 blocks
  (230 ns) therefore always aligns, and one of 23 blocks (294 ns) or more
  sets SKEW_ERROR. The skew run aligns with 17 blocks and a PHY lane swap,
  and sets SKEW_ERROR without ever aligning at 23 and 30 blocks.
- Markers carry no round number. A lane late by more than a marker period
  less the window limit is taken for an early lane of the next round. At
  AM_SPACING = 63 a skew of 44 blocks or more at the banks therefore aligns
  one round apart and counts errors in every round. The reference model
  shows this limit, and the testbench stays below it.

Reading
~~~~~~~

- Reading starts when the window succeeds and PORT_STATUS.ALIGNED is set. The
  deskew reads lanes 0 to 19 in order, two per cycle. Lanes ``n`` and ``n+1``
  lie in different banks.
- A row is read only in a later cycle than the one in which it was written.
  A pair waits until both of its rows have been written.
- The first block read after each alignment only loads the descrambler's
  history. It is neither checked nor counted in CHECKED, but it counts in
  SLOTS like all block slots that leave the deskew, markers included.
- At every marker round the read side checks that each lane's recorded marker
  address is the row from which it will read that lane's first block after
  the marker. If any lane does not line up, the port drops ALIGNED, counts a
  lane loss and opens a new window. A lane whose next marker arrives before
  the read side has reached its previous one fails in the same way.
- A write into a row that has not yet been read is an overrun. It sets
  SKEW_ERROR, and the port drops ALIGNED, counts a lane loss and realigns.

Realignment
~~~~~~~~~~~

The port drops ALIGNED and opens a new window when any ``lane_locked`` bit of
the port falls, when a partition reports a FIFO overflow, when the line-up
check fails, on an overrun, or when REALIGN is written. Each of these ends an
alignment, and all but REALIGN count in LANE_LOSSES. The two Murphi models of
deskew and reorder (``make model``) check these rules for order, data,
ownership of rows and deadlock.

Counters and snapshot reads
---------------------------

The BIP-8, sync header, marker and PRBS counters live in the receive domain
of each partition and are read through a snapshot, so a read never tears.

- The configuration block sends the word address and a request toggle with a
  one-bit tag to the receive domain.
- The receive domain copies the addressed counter into a 32-bit holding
  register and answers with an acknowledge toggle. A read of PRBS_ERRORS also
  copies the 48-bit timer into a second holding register for PRBS_TIME_LO and
  PRBS_TIME_HI.
- The core side takes the holding register once the acknowledge is
  synchronized, and answers with ``cfg_ack``.

A snapshot takes 10 to 11 core cycles at the partition port: up to 3 rx_clk
cycles for the request, one for the copy and 3 core cycles for the
acknowledge. If no acknowledge arrives within 256 core cycles (248 ns), the
access ends with ``cfg_err``. An acknowledge whose tag does not match the
open request is discarded. If the core side sees ``rx_rst_n`` asserted, the
access ends with ``cfg_err`` at once. A request that finds the receive
domain still leaving its reset waits until it is out, within the same 256
cycles, and then reads the reset value. The longest AHB wait is the timeout and the bridge
crossing, about 260 ns.

A write of a CLEAR bit for a receive counter is carried to the receive
domain by a toggle and completes at once. If an increment meets a clear in
the same cycle, the counter is cleared. If it meets a snapshot, the snapshot
holds the value before the increment.

BIP3 is compared at the marker that declares marker lock, and then at every
expected marker position while marker-locked, the one at which lock is lost
included. The accumulator restarts at each marker found, so the first
compared period is complete. A mismatch counts once per marker however many
bits differ. BIP7 is not checked.

Receive clock stopped
~~~~~~~~~~~~~~~~~~~~~

The PHY may stop rx_clk without asserting ``rx_rst_n``. The receive flops
then hold their lock flags, so the receive domain toggles a heartbeat every
two rx_clk cycles. If the core side sees no change for 64 core cycles, it
reports the lane's five slots unlocked and clears PRBS_LOCK. About 95 ns
after rx_clk stops the port drops ALIGNED and counts a lane loss. It
realigns once the clock returns. If bits were lost while the clock was
stopped, the port may align once on the held lock and count a second lane
loss. Snapshot reads end with ``cfg_err`` after the timeout above, and the
lane's core-domain registers answer as usual.

PRBS
----

Each partition has one PRBS generator and one checker. PRBS31
(x^31 + x^28 + 1) or PRBS9 (x^9 + x^5 + 1) is chosen by LANE_CTRL.PRBS9 for
both. The pattern is not inverted: bit ``n`` is bit ``n-28`` xor bit
``n-31`` for PRBS31, and bit ``n-5`` xor bit ``n-9`` for PRBS9.

- The generator makes 50 bits per tx_clk cycle, bit 0 first in the sequence,
  and replaces ``tx_data`` while LANE_CTRL.TX_PRBS is set. Its LFSR resets to
  all ones, and restarts from all ones if a change of polynomial leaves it
  at zero.
- A PRBS_INJECT write flips bit 0 of the next PRBS word without touching
  the LFSR. While TX_PRBS is 0 the write flips nothing. A write while one
  is pending is dropped.
- The checker runs on the receive word after the loopback mux while
  LANE_CTRL.RX_PRBS is set. Like the checker in "Debug and testability
  features for multi-protocol 10G Serdes", section 3.1, it has a 32-bit error
  counter and a 48-bit timer.

Lock rules:

- A seed is the 31 (PRBS9: 9) most recent bits of one received word. An
  all-zero seed is the LFSR's lock-up state. It is rejected, and the checker
  seeds again from the next word. A lane stuck at 0 therefore never locks,
  and one stuck at 1 fails the first prediction every time.
- After seeding, the LFSR predicts each following word. Lock is declared
  after 64 consecutive words (3,200 bits) without a mismatch. Any mismatch
  before that starts a new seed.
- Once locked, the LFSR runs free from its own state and never reseeds by
  itself. Each mismatching bit counts one error, and one injected bit
  counts once. The timer counts receive cycles while locked.
- The error counter and the timer are cleared when lock is declared. A
  counter clear, RX_PRBS = 0, a change of LANE_CTRL.PRBS9 or a reset of the
  receive datapath restarts acquisition. A restart alone keeps the counts.
  LANE_STATUS.PRBS_LOCK shows lock. Software must read it with the counter,
  since a lane that never locks counts no errors.

Error injection
---------------

The exact effect of each injection kind is given in ``doc/interface.rst`` and
is computed by the reference model. The generator holds a taken request until
both spacing rules hold, so that injections cannot cancel in BIP-8 or share
an errored block:

- A kind 1 or kind 2 injection goes at most once per lane in a marker period,
  whichever kind it is. Two flips in one period could otherwise hit the same
  BIP3 bit and cancel.
- Each injection lands at least two blocks (128 payload bits) after the
  previous one on the port, counted in port order. One scrambled bit spoils
  its block and, for bits 6 to 63, the next block. Two injections in adjacent
  blocks would share an errored block.

Clocks and modes
----------------

Times are in ps, as in the SDC.

================= ========================================= ========= ========
SDC name          Source                                    Period    Setup
                                                                      uncert.
================= ========================================= ========= ========
core_clk          port ``core_clk`` (east)                  969.697   30
tx_clk            generated, core_clk divided by 2, on the  1939.394  50
                  gate after the divider (top). Port
                  ``tx_clk`` in the partition, rising on
                  every second core_clk edge
tx_clk_out0..7    generated on port ``tx_clk_out{k}``,      1939.394  50
(partition:       tx_clk inverted
tx_clk_out)
rx_clk0..7        port ``rx_clk{k}`` (west), the fast end   1939.2    50
(partition:       of +-100 ppm
rx_clk)
hclk              port ``hclk`` (east)                      2500      75
scan_clk          port ``scan_clk`` (east). Partition:      10000     100
                  ports ``core_clk`` and ``tx_clk``, shift
                  mode only
================= ========================================= ========= ========

Hold uncertainty is 10 ps on all clocks. Both levels have three modes:

- func: ``scan_mode`` = 0. Each partition's receive logic runs on its
  rx_clk.
- loopback: ``scan_mode`` = 0. Each partition's receive logic runs on tx_clk
  through its glitch-free mux and takes its data from its own tx_data
  register. A mux depends only on its own select, so these two modes cover
  any mix of lanes.
- shift: ``scan_mode`` = 1 and ``scan_en`` = 1. All trees run from
  scan_clk, through muxes at the core_clk root, after the divider, at the
  hclk root, and in each partition through the glitch-free mux, which scan
  mode forces to its tx_clk input. Only scan_clk is defined.

The glitch-free mux selects are internal flops. Case analysis sits on their
outputs at the partition level and in the flat timing script. The top sees a
partition through its abstract, whose interface does not depend on the mode.

In loopback the input register samples ``rx_data`` on tx_clk and the loopback
data mux ignores it. The ``rx_data`` pins keep their budget against rx_clk,
and the path into the tx_clk register is bounded as a crossing.

Loopback switch
~~~~~~~~~~~~~~~

The mux selects rx_clk or tx_clk. Its control flops run on the raw clocks,
have asynchronous clears and stay out of scan. A sequencer on core_clk
switches the lane when LANE_CTRL.LOOPBACK changes. Its waits are fixed
counts of core cycles.

Entering loopback:

1. The receive datapath is put in reset asynchronously, through a reset
   synchronizer whose input is ``rx_rst_n`` and not switching. A request
   synchronized into the receive domain would not do, since rx_clk may be
   stopped. At the same time the rx side is told to let go, which it does
   on rx_clk edges if rx_clk runs.
2. After 16 core cycles the rx side is forced off asynchronously, so a
   stopped rx_clk cannot hold it. The wait keeps a running rx_clk from being
   cut short.
3. Once the rx side reads off, the tx side is enabled on tx_clk edges.
4. 16 core cycles after the tx side reads on, the datapath reset is
   released and LOOPBACK_ACTIVE is set.

Leaving loopback:

1. The datapath is put in reset, and LOOPBACK_ACTIVE is cleared.
2. After 16 core cycles the tx side is cleared on tx_clk edges.
3. Once the tx side reads off, the rx side is enabled on rx_clk edges. If
   rx_clk is stopped the rx side stays off, which is harmless.
4. 32 core cycles later the datapath reset is released, whether or not
   rx_clk runs.

``rx_rst_n`` low also clears the rx side asynchronously. After a switch the
lane locks again on the new source and its port realigns. The switch does
not clear the receive counters.

Resets
------

``rst_n`` and ``rx_rst_n{k}`` assert asynchronously and each releases on its
own clock through a ``reset_sync``. ``hresetn`` is released by the fabric on
hclk, as AHB-Lite requires, and the AHB slave uses it directly as a
synchronous reset. Registers reset synchronously from their domain's
synchronized reset, because ASAP7's scan flops have no asynchronous reset.
In scan mode the synchronizers are bypassed.

The top synchronizes ``rst_n`` once and pipes it through two flops to the
partitions as ``core_rst_n``. ``tx_rst_n`` is the AND of the two flops,
retimed on tx_clk at the top. That AND stays low for at least three core
cycles after any core reset, however short, so a tx_clk rising edge always
samples it low. ``tx_rst_n`` releases one core cycle after ``core_rst_n``.
Each partition registers both once more at its east edge and synchronizes
``rx_rst_n`` on ``rx_lane_clk``.
The receive datapath's reset synchronizer has four stages instead of two,
so that the words taken while the clock mux settles after power-up have
left the input and loopback registers before the datapath leaves reset.
In a core reset the loopback sequencer chooses its state from tx_enabled
alone, so that reset gives one state whatever the sequencer held before.

================ =============================================================
Reset alone      Effect
================ =============================================================
``rst_n``        Clears the core and tx_clk domains of the top and every
                 partition: generators, deskew, checkers, register file, FIFO
                 read sides, transmit paths. The FIFO write sides are cleared
                 too. tx_data reads 0 from the sixth to eighth core_clk
                 edge after ``rst_n`` falls (below), and after the release
                 each slot sends 0 until its first block. LANE_CTRL returns
                 to 0, and a lane in loopback leaves it through the switch
                 above, which may end after the release. AHB transfers get
                 ERROR until the core half of the bridge is out of reset
                 and the hclk half has seen it, at most 3 hclk edges after
                 ``E0 + 4`` (about 12.4 ns after ``rst_n`` rises). The
                 receive domains keep their counters. AM_SPACING returns to
                 16,383. Where that changes it, every lane restarts marker
                 lock without counting and relocks. The ports realign in
                 any case
``hresetn``      Clears the AHB slave and the hclk half of the bridge at
                 once, and the core half through a synchronizer. A request
                 already handed to the core half either completes or is
                 dropped, not half done. The hclk half starts no request
                 until the core half reports idle. A NONSEQ transfer in the
                 first cycle after ``hresetn`` rises is accepted. Nothing else
                 changes
``rx_rst_n{k}``  Clears lane ``k``'s receive domain: capture, gearboxes, locks,
                 counters, PRBS checker and the FIFO write side. The FIFO
                 read side is cleared too. The lane reports not locked, so
                 its port realigns. Accesses to the lane's rx registers get
                 ERROR until the core side sees the release (2 core
                 cycles), then wait for the receive domain and read reset
                 values. Transmit and the core-domain registers of the
                 lane, OVERFLOWS included, carry on
================ =============================================================

A falling ``rst_n`` clears the pipe's first flop at the next core_clk edge,
and the tx_clk rising edge after that takes ``tx_rst_n`` low. The
partition's register and the pin registers follow on the next two tx_clk
rising edges, so ``tx_data`` reads 0 from the sixth or seventh core_clk
edge after the fall (4.9 to 6.8 ns), by the phase of tx_clk. In a
zero-delay simulation a tx_clk register takes a core_clk register's new
value at a shared edge, and ``tx_data`` reads 0 from the fifth or sixth
edge. A pulse that ends before the transmit reset reaches the pins can take
one edge more (the eighth, the seventh in a zero-delay simulation), because
the release's phase alignment then lengthens the tx_clk cycle in which the
pin registers clear.

While ``rx_rst_n`` is low the rx side of the mux is off, so the receive flops
get no clock and may hold old values. The core side therefore masks
``lane_locked``, PRBS_LOCK and ``rxq_valid`` with a synchronized copy of the
reset. The receive flops are cleared on the first edges after the rx side
is enabled again, while the synchronizer still holds the reset.

The crossing FIFO is cleared on both sides when either side is reset, and
neither side accepts until both are out of reset. A reset on either side
drops a handshake level to the other side, both sides clear their pointers,
and neither runs again until each has seen the other cleared. A pointer
passes one register stage more than the handshake level, so a cleared
pointer never reaches the other side before the notice of its reset.
After ``rst_n``, blocks already in the receive pipeline ahead of the FIFO
may enter it after the release.

Sizes
-----

Cell counts and areas in the first tables below are estimates from the
kit's cell sizes (``asap7sc7p5t_28_R_1x_220121a.lef``, row height 0.27 um).
They are the basis of the outline derivations, the hold-buffer allowances
and the scan chains in this document. The sizes measured by synthesis
follow them, and those are the planned sizes of both levels.

=================================== ========= ================================
Cell                                Area um2  Use
=================================== ========= ================================
SDFHx1                              0.3645    every flop (scan flop)
DLLx1                               0.2187    lockup latch
ICGx1                               0.2624    clock gate
BUFx2                               0.0729    buffer, hold buffer
NAND2xp5, INVx1                     0.0583,   logic
                                    0.0437
AO22x1, XOR2xp5                     0.131     logic
FAx1                                0.204     counters, bit counts
mean logic cell (estimate)          0.095     every cell other than a flop
fakeregfile_128x64                  280.9     bank, 8.36 x 33.6 um
=================================== ========= ================================

pcs_lane, with FIFO_DEPTH = 8:

=============================================== ====== ======
Unit                                            Flops  Cells
=============================================== ====== ======
RX capture, loopback mux, de-interleave            150    500
5 x gearbox with bit slip                          750  5,000
5 x block lock, marker lock, BIP-8, counters       620  3,700
Holding registers and arbiter                      360  1,000
Crossing FIFO, pointers, head registers            680  1,700
TX capture, 5 x gearbox, interleave, output        870  5,000
PRBS generator and checker                         170  1,600
Configuration, snapshot, clock mux, resets         300  1,100
Buffers and inverters from synthesis                 0  2,400
Total                                            3,900 22,000
=============================================== ====== ======

The area is 3,900 x 0.3645 um2 for the flops and 18,100 x 0.095 um2 for the
rest, 3,150 um2 in all. One FIFO entry is 71 flops and about 160 cells
(35 um2), so the accepted depths of 6 to 12 move the partition by -320 to
+640 cells.

pcs_tgc, standard cells only:

=============================================== ====== ======
Unit                                            Flops  Cells
=============================================== ====== ======
2 x generator                                    1,640  4,200
2 x write crossbar and write pointers            1,560  3,000
2 x 4 header-ok arrays of 128 x 1                1,024  2,000
2 x deskew read and alignment                      700  2,000
2 x descrambler, checker, port registers           900  3,200
AHB slave, bridge, register decoder, clocking      400  1,600
Buffers and inverters from synthesis                 0  1,900
Total                                            6,224 17,900
=============================================== ====== ======

The area is 6,224 x 0.3645 + 11,676 x 0.095 um2, about 3,380 um2, beside
eight macros of 280.9 um2. The design then holds about 194,000 cells.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These counts come from the first synthesis of each level with the project
flow at SS, on the RTL of commit 17f8abb and its parent.

========= ========== ====== ========
Level     FIFO_DEPTH Cells  Estimate
========= ========== ====== ========
pcs_lane  6          16,653 22,000
pcs_lane  8          16,815 22,000
pcs_lane  12         17,445 22,000
pcs_tgc   --         38,003 18,000
========= ========== ====== ========

- FIFO_DEPTH was meant to bring the partition nearest 22,000 cells. Even
  the deepest accepted value leaves it about 21% below, so it is set to 12.
  Nothing was added to reach a size.
- pcs_tgc came out at more than twice its estimate, and the top strip
  grows accordingly. Its units are counted below.
- The flow derives its outlines from these areas. It gave a ``pcs_lane``
  core of 119.124 x 39.690 um in a die of 121.284 x 41.850 um (at
  FIFO_DEPTH 8), and a ``pcs_tgc`` die of 160.110 x 365.310 um with 4.1 um
  channels between partitions and a 34.55 um strip east of them.
- The final outline is fixed at RTL freeze, from the measured areas at
  60% utilization.

Planned sizes
~~~~~~~~~~~~~

We plan each level at the cell count of its flow synthesis with
FIFO_DEPTH at 12 (``make pcs_lane-synth`` and ``make pcs_tgc-synth``, from
``synth_stat.txt``). The RTL is that of 5b84863, which is the RTL frozen at
a1922eb with the transmit gearbox's simulation check qualified by reset.
Synthesis drops simulation checks, but that change maps the partition
slightly differently, to 17,448 cells against 17,511 at a1922eb, with the
same flops. The top reads the partition as a black box and gives the same
netlist from both.

========= ====== ===== =========== ======== ========
Level     Cells  Flops Clock gates Area um2 Estimate
========= ====== ===== =========== ======== ========
pcs_lane  17,448 4,226 38          2,948    22,000
pcs_tgc   38,096 7,968 13          5,777    18,000
========= ====== ===== =========== ======== ========

- The top's count leaves out the eight partitions and the eight banks,
  which ``synth_stat.txt`` adds to give 38,112. The banks take another
  2,247 um2.
- Areas count every flop at the area of its scan twin (SDFHx1 or SDFLx1,
  0.3645 um2, against 0.2916 um2 for the mapped flop), since the flow swaps
  them after the floorplan. Synthesis itself reports 2,641 and 5,196 um2.
- The block then holds 8 x 17,448 + 38,096 = 177,680 cells before the clock
  trees, scan and hold repair.
- The ``cells`` entries of ``signoff/pcs_lane.limits.toml`` (35,000) and
  ``signoff/pcs_tgc.limits.toml`` (76,000) are about twice these counts.

Top cells by unit
~~~~~~~~~~~~~~~~~

The top is about twice its estimate of 17,900 cells. The table shows where
its cells go, by the RTL's modules, each row summed over its instances (both
ports where each port has its own). It comes from ``make report-units``
(``flow/report/synth_units.tcl``) on the RTL of 5b84863. That runs the
flow's synthesis steps and settings but keeps every module, and counts each
module's own cells.

================== ============================== ====== ===== ========
Unit               RTL module (instances)          Cells Flops Estimate
================== ============================== ====== ===== ========
Generator          ``port_generator`` (2)          5,611 1,498    4,200
Transmit schedule  ``port_tx_schedule`` (2)          874   168
Scrambler          ``port_scrambler`` (2)          1,466   372
Write crossbar     ``port_crossbar`` (2)           2,930   616    3,000
Deskew and reorder ``port_deskew`` (2)            11,464 2,330    2,000
Header-ok arrays   ``port_header_array`` (8)       6,736 1,032    2,000
Banks              ``deskew_ram`` (8)                  0     0       --
Descrambler        ``port_descrambler`` (2)        1,446   380    3,200
Checker            ``port_checker`` (2)            1,918   112
Counters           ``port_counter`` (12)           2,532   384
Port registers     ``port_registers`` (2)          2,184   400
Register decoder   ``tgc_regs``                    2,412   500    1,600
Bridge             ``tgc_bridge_hclk``,              357   146
                   ``tgc_bridge_core``,
                   ``sync_bit`` (5)
AHB slave          ``ahb_slave``                     233    53
Clocking           ``tgc_clocks``,                    28     7
                   ``clock_mux_scan`` (3),
                   ``reset_sync``
Wiring             ``pcs_tgc``, ``pcs_port`` (2)       5     0
Buffers            in the rows above                  --    --    1,900
Total                                             40,196 7,998   17,900
================== ============================== ====== ===== ========

- An estimate covers its row and the rows below it that have none, as the
  estimate table above groups them. The rows include 1,354 buffers.
- Deskew and reorder with its header-ok arrays holds 18,200 cells, 45% of
  the top, against 4,000 estimated. Each header-ok array is 128 flops and
  a read register, with their write decode and a 128-to-1 read mux, about
  840 cells.
- The generator, its schedule and its scrambler hold 7,951 cells against
  4,200. The counters of checker and port registers, six per port from 16
  to 48 bits, hold 2,532.
- The total is 2,100 cells (5.5%) above the flow's 38,096, because here
  every module is synthesized alone. Flattening this netlist and removing
  the cells whose outputs nothing reads takes out 120, among them 30 flops,
  which leaves the flow's 7,968 flops. The rest is 80 more buffers and 12
  more tie cells, since each module buffers its own fanout and ports and
  gets its own ties, and about 1,890 logic cells that each module maps
  without the constants and sharing of its neighbours. The rows therefore
  read about 5% high on average.

Partition outline
~~~~~~~~~~~~~~~~~

At 60% utilization a partition needs 3,150 / 0.6 = 5,250 um2. An aspect
of about 1:3 gives a short edge of 41.8 um. On the row and site grid
(0.27 x 0.054 um) we take 42.12 x 124.74 um (156 rows, 2,310 sites), 5,254 um2
at 60.0% and 1:2.96. The short edge faces west. Utilization counts the
standard-cell area of the placed design. The clock tree, hold buffers and
timing repair add about 10% to it later.

Die outline
~~~~~~~~~~~

- Height: eight partitions and seven channels of 4.32 um (16 rows) make
  8 x 42.12 + 7 x 4.32 = 367.2 um of core.
- Macros: two stacks of four, 2.16 um apart, each 4 x 33.6 + 3 x 2.16 =
  140.88 um tall. The column east of the strip has 367.2 - 2 x 140.88 =
  85.44 um free of macros.
- Strip: the top needs 3,380 / 0.6 = 5,633 um2. The macro column gives
  85.44 x 10.52 = 899 um2 (macro and its 2.16 um halo), and the strip
  needs 4,734 / 367.2 = 12.9 um. We take 12.96 um, which puts the top at
  59.7%.
- Width: 124.74 (partition) + 1.08 (partition halo) + 12.96 (strip) + 2.16
  (macro halo) + 8.36 (macro) = 149.30 um of core.
- With a 2.16 um margin all round, the die is 153.62 x 371.52 um
  (0.057 mm2).

The die derived here is the planning estimate. The flow's measured
outline above replaces it, and the final one is fixed at RTL freeze.

Floorplan
---------

- The eight partitions are stacked south to north along the west edge,
  ``u_lane0`` lowest, each with its short edge 2.16 um from the die edge, so
  that a top pin to its partition pin is a stub. Partition ``k`` starts at
  ``y = 46.44 k`` um in the core.
- The top logic strip runs east of the partitions. Each port's generator
  output register, crossbar and deskew read sit beside that port's four
  partitions (port 0 south, port 1 north).
- The banks stand in two stacks at the east edge, in orientation R0, so that
  their pins face west toward the strip. Each stack is centred on its port's
  partitions (port 0 from ``y`` = 20.28 um, port 1 from 206.04 um), with bank
  ``b`` the ``b``-th from the south, next to partition ``b``. Their clock pins
  are near the north end of the west edge.
- The gap of 44.88 um between the stacks holds the AHB slave, register file,
  core_clk root, tx_clk divider and scan ports, which all enter on the east
  edge. The top has 133 pins there and 824 on the west edge.
- Inside a partition, receive flows west to east (pins, capture, lanes, FIFO
  write, FIFO read at the east end) and transmit east to west (block capture
  at the east end, gearboxes, output register at the pins). The glitch-free
  mux sits in the middle of the receive logic.
- A partition has 103 pins on its west edge, in the PHY's bit order from the
  pin map in ``flow/pins/``, and 243 on its east edge, on M4 and M6.
- Channels between partitions are 4.32 um, within the 10 um limit. Keep-outs
  are 1.08 um around partitions and 2.16 um on the pin side of each macro.

Partitions route to M6 and the top to M7. The power grid has M1 rails and
straps up to M6 in the partitions, with their supply pins on M6, and M7 straps
at the top.

Clock trees
-----------

The required limits at SS are 595 ps of insertion for core_clk, 715 ps for
tx_clk and 350 ps for rx_clk. Skew is limited to 80 ps per clock in a
partition, and to 100 ps for core_clk and tx_clk across the hierarchy and
between the two.

tx_clk reaches its sinks through the core_clk root, the divider flop (about
90 ps clock to output at SS) and the gate on which tx_clk is generated, about
180 ps before its tree starts. The core_clk sinks are therefore delayed
to meet the tx_clk sinks. All core_clk and tx_clk sinks at both levels land
in one window, 480 to 560 ps after the core_clk port edge at SS. The window
is 20 ps narrower than the skew limit and ends 35 ps under the core_clk
insertion limit.

======== ========= ============================================ ==========
Clock    Level     Segment                                      Budget ps
======== ========= ============================================ ==========
core_clk top       port to partition ``core_clk`` pins          400 to 440
core_clk partition pin to sinks (east end only)                 80 to 120
core_clk top       port to top sinks                            480 to 560
tx_clk   top       core_clk port to partition ``tx_clk`` pins   330 to 360
                   (root, divider, gate, tree)
tx_clk   partition pin to TX sinks                              150 to 200
tx_clk   partition pin to RX sinks in loopback (branch, mux,    150 to 200
                   RX tree)
rx_clk   top       port to partition pin                        at most 20
rx_clk   partition pin to mux                                   at most 60
rx_clk   partition mux and RX tree to RX sinks                  100 to 140
======== ========= ============================================ ==========

- The mux's tx_clk input is a dedicated branch from the partition pin (at
  most 60 ps), and the RX tree after the mux (70 to 110 ps) is built so that
  the RX sinks in loopback land with the TX sinks. rx_clk insertion in func
  is then at most 220 ps, 130 ps under its limit.
- Insertion and skew are measured in loopback as well as func.
- Every clock gate's registers are split by location into groups of at most
  12, each with its own copy of the gate (ICGx3) at the group's centre, and
  the tree builder skips the gated nets. Each gate then sits at leaf depth.
  Left to the tree builder, a gated net got two more levels than the free
  registers and the partition's RX skew was 124 ps.
- The partition's TX tree root is delayed by two BUFx4 cells at the tx_clk
  pin, so that the RX sinks in loopback land with the TX sinks. This puts
  the TX sinks at about 190 to 260 ps from the pin, above the 150 to 200 ps
  of the table, and the top's tx_clk tree is balanced to that.
- The partition's tx_clk inputs of the glitch-free mux and of the scan mux
  leave the TX tree and take a branch buffer of their own, so that the RX
  tree starts early in loopback and in shift alike.
- The macro clock pins are taken off the macro tree and hung on the register
  tree, about 50 ps ahead of the flops around them at SS (about 25 ps at FF).
  Each pin has a buffer of its own beside it, fed from the net two levels
  above the leaf of the register that writes the bank's data. This pays most
  of the macros' 50 ps of hold without buffers. Their read data arrives
  earlier too, which helps the read path.
- Each partition clock pin at the top has a buffer of its own beside it. The
  tree builder's macro tree drove up to four partition pins from one buffer,
  with 247 ps of slew at a pin at SS.
- The top's core_clk tree, all of it but the divider, is delayed at its root
  by a chain of BUFx4 cells. The flow adds one at a time until the mean of
  the core_clk sinks (the top's registers, and each partition pin plus the
  partition's own mean insertion) meets the mean of the tx_clk sinks at SS,
  or until a further cell would take the latest top register past 575 ps.
- The forwarded clock leaves from the same leaf branch as the tx_data
  registers, through the inverter and buffers (see TX below).

Core-to-tx hop
~~~~~~~~~~~~~~

The generator output register (4 x 66 bits and the valid bit, per port)
launches on a mid edge, and each partition captures its 66 bits at the next
tx_clk rising edge, 969.7 ps later. Setup therefore has one core period:
969.7 - 50 (uncertainty) - 100 (skew) - 90 (clock to output) - 40 (setup)
leaves about 690 ps for the route. The tx_clk tree is balanced to the core_clk
tree at the hop.

The timer's default hold check assumes a launch on the core edge that
coincides with the capture edge, which never happens. We add, at the top and
for the ``txq_*`` inputs of the partition:

- ``set_multicycle_path -hold 1 -start`` from core_clk to tx_clk on these
  paths. Its reason is that the output register loads only on mid edges
  (enable ``tx_mid``). After a capture the register next changes one core
  cycle later, and the hold check is moved to that edge.
- A testbench assertion in the generator that the output register never
  changes on a core edge that coincides with a tx_clk rising edge.

Hold then has about 900 ps of margin at FF, and the hop needs no hold
buffers.

Port budgets
------------

Port budgets count from the mean clock arrival at the port's registers
(``at_mean_arrival``), except ``rx_data`` and ``tx_data``, which are timed at
the pin. The estimates below use SDFHx1 at about 90 ps clock to output and
40 ps setup at SS, and 45 ps clock to output at FF.

RX
~~

``rx_data`` is valid 700 ps after the rising edge of rx_clk at the pin and
held 80 ps after the next one. It is captured on the falling edge of
``rx_lane_clk`` (period 1939.2 ps at the fast end).

- At the pin the falling edge comes 969.6 - 700 = 269.6 ps after the data is
  valid and 1939.2 + 80 - 969.6 = 1049.6 ps before it changes.
- The clock reaches the capture flops 180 to 220 ps after the pin, and the
  data 40 to 60 ps, which moves the capture later by about 150 ps.
- Setup slack at SS is 269.6 + 150 - 40 - 50 (uncertainty), about 330 ps.
- Hold slack at FF is 1049.6 - 85 - 10 (uncertainty), about 950 ps. The 400
  ``rx_data`` bits need no hold delay.
- The next stage, on the rising edge, has a half period: 969.6 - 50 - 90 - 40
  leaves 790 ps for the loopback mux.

TX
~~

``tx_data`` is launched by rising-edge tx_clk registers at the pins. The PHY
samples on the rising edge of ``tx_clk_out``, which is tx_clk inverted, in
the middle of the word. The PHY needs 800 ps of setup and 60 ps of hold.

- At the pin the data window has 969.7 - 800 = 169.7 ps for setup and
  969.7 - 60 = 909.7 ps for hold.
- The data leaves the pin about 130 ps after its register's clock (clock to
  output and output buffer). The register clocks lie within 30 ps of their
  mean.
- The forwarded clock is taken from the same leaf branch, through the
  inverter and a delay, and leaves its pin 100 to 140 ps after the registers'
  clock.
- Setup slack at SS is 169.7 - 50 - 130 - 30 + 100, about 60 ps at worst.
  This is the tightest port budget, and the output registers sit within
  10 um of their pins.
- Hold slack at FF is about 860 ps. The 60 ps PHY hold is met by the
  forwarded clock alone, with no buffers on the 50 bits.

AHB-Lite
~~~~~~~~

Inputs and outputs have 1,250 ps of delay on hclk (2,500 ps), and
``hresetn`` is timed as an input with the same budget. The AHB outputs come
from registers, since 1.25 ns in and 1.25 ns out fill the period.

- Inputs: 2500 - 1250 - 75 - 40 = 1,135 ps from pin to register, against
  about 200 ps of buffer and decode, about 930 ps of slack.
- Outputs: 2500 - 1250 - 75 = 1,175 ps from clock to pin, against about
  150 ps, about 1,025 ps of slack.

Partition east edge
~~~~~~~~~~~~~~~~~~~

Each east-edge data pin is registered inside the partition. The top takes
60% of the period (clock to output, its logic and the route to the pin),
which is the SDC's ``-max``. The partition takes the other 40% (pin to
register with setup and the clock uncertainty).

==================================== ============= ========== ==========
Pins                                 Timed against SDC -max   Partition
==================================== ============= ========== ==========
core inputs and outputs (``cfg_*``,  core_clk      582        388
``rxq_*``, ``lane_*``,
``core_rst_n``)
``txq_data``, ``txq_valid`` (hop)    core_clk      582        388
``tx_rst_n``                         tx_clk        1,164      776
==================================== ============= ========== ==========

``-min`` is 0 on all east-edge pins, since the top times the real hold on
the partition's views. The partition's paths need about 100 to 130 ps. The
top's longest is the crossbar path from ``rxq_*``, about 250 ps.
``cfg_am_spacing`` is static and crosses as such.

Scan ports
~~~~~~~~~~

In shift mode ``scan_in`` has an input delay and ``scan_out`` an output
delay against scan_clk of 2,500 ps at the top, a quarter of the scan period
for the tester, and 5,000 ps in the partition, half of it for the tester
and the route across the top. ``-min`` is 0. ``scan_en`` and ``scan_mode``
are held by case analysis in every mode, at 1 in shift and at 0 in func
and loopback.

Drivers and loads
~~~~~~~~~~~~~~~~~

==================================================== =======================
Ports                                                Driver or load
==================================================== =======================
every input at both levels, clocks included          BUFx4_ASAP7_75t_R
PHY outputs (``tx_data``, ``tx_clk_out``)            4 fF
partition east outputs                               4 fF
top east outputs (AHB and ``scan_out``)              10 fF
==================================================== =======================

Hold buffers
------------

Each level keeps its hold buffers under 8% of its standard-cell area. We
count BUFx2 at 0.0729 um2. The platform bars the smaller HB cells by default.
The flow repairs hold inside a partition with 15 ps of margin, since flat
timing reads 4 to 6 ps worse than the partition alone.

pcs_lane (allowance 8% of 3,150 um2 = 252 um2):

===================================================== ======= =====
Source                                                Buffers um2
===================================================== ======= =====
Scan shift, Q to scan input, up to 80 ps of skew          600    44
Short functional paths at FF                              400    29
Loopback path, own tx_data register to word register      100     7
East-edge inputs at ``-min`` 0 (56 pins)                   80     6
``rx_data`` (falling-edge capture)                          0     0
``txq_*`` (multicycle hold)                                 0     0
Planned (2.7% of cell area)                             1,180    86
Reserve                                                         166
===================================================== ======= =====

pcs_tgc (allowance 8% of 3,380 um2 = 270 um2):

===================================================== ======= =====
Source                                                Buffers um2
===================================================== ======= =====
Macro inputs (640 nets), one each                         640    47
Scan shift                                                900    66
Short functional paths at FF                              600    44
Outputs to partition east-edge inputs (448 nets)          450    33
AHB inputs at ``-min`` 0 (53 pins)                        100     7
Core-to-tx hop (528 bits, multicycle hold)                  0     0
Planned (5.8% of cell area)                             2,690   196
Reserve                                                          74
===================================================== ======= =====

A macro input needs 50 ps of hold, 55 ps with the 10% derate on the typical
view, plus 10 ps of uncertainty. At FF the 50 ps clock advance of the macro
shrinks to about 25 ps, which with about 40 ps of clock to output leaves no
margin. We therefore allow one buffer on each of the 640 macro input nets (64
data, 14 address and 2 enable nets per macro, with the write mask driven from
the write enable).

Power grid and IR drop
----------------------

The static IR limit is 2% per rail. It is split 0.8% in the partition and
1.2% at the top, so that the drops, which add, stay within 2%. At the
0.7 V typical supply that is 5.6 mV and 8.4 mV of a 14 mV total.

- The partition's share runs from its M6 supply pins to the cells.
- The top's share runs from the feed points to its cells, its macros
  (3 mW each) and the partitions' M6 pins.
- The feed points of the top are where a chip M8 grid of 50 um pitch
  crosses our M7 straps. We analyse the top with sources there, and the
  chip must feed the block at least that densely.

Scan
----

The design has full scan and clock gating. The RTL holds no clock gate, and
registers load through enables on their own clock. Synthesis infers an
ICGx1 for each enable that loads eight or more flops and connects its test
enable to ``scan_en``. The RTL declares the scan ports, connects the
partitions' chain ports straight through and ties the scan outputs low. The
flow swaps every flop for its scan twin after the floorplan and stitches the
chains by location after global placement, which replaces the ties
(``flow/lib/scan.tcl``, with the chain plan of each level in its
``setup.tcl``).

The chains below were measured on the placed databases of both levels
(``make pcs_lane-place`` and ``make pcs_tgc-place`` at commit 7d10f07, from
each level's ``scan_chains.rpt``).

========= ============ ====== ================================= =======
Level     Chain        Flops  Clock domains in chain order      Lockups
========= ============ ====== ================================= =======
pcs_lane  0            2,104  tx_clk 305, rx_clk 1,654 (15 on   1
                              the falling edge), core_clk 145
pcs_lane  1            2,103  tx_clk 304, rx_clk 1,653 (35 on   1
                              the falling edge), core_clk 146
pcs_tgc   0 to 15      --     bits 2k and 2k+1 are partition    --
                              k's chains 0 and 1
pcs_tgc   16           1,992  core_clk                          0
pcs_tgc   17, 18       1,991  core_clk                          0
pcs_tgc   19           1,991  hclk 144, core_clk 1,846,         2
                              tx_clk 1
========= ============ ====== ================================= =======

- Each chain takes its share of the domains listed for it, in that order,
  so that the chains of a level differ by at most one flop. A domain that
  several chains share is split among them south to north. Inside a domain
  the falling-edge flops come first, and each group runs in columns of
  2.16 um (eight rows), up one and down the next.
- A partition's chains begin on tx_clk flops at the east edge, run west
  through them, come back east through the receive domain and end on
  core_clk flops at the east edge. Its timing view therefore relates
  ``scan_in`` and ``scan_out`` to tx_clk and core_clk, which both carry
  scan_clk in shift.
- A DLLx1 lockup latch, open while its clock is low, stands where a chain
  changes clock between two rising-edge flops. It takes the launching flop's
  clock net. That is rx_clk to core_clk in each partition chain, and hclk to
  core_clk and core_clk to tx_clk in chain 19.
- A partition chain enters the receive domain on the capture register,
  which samples on the falling edge. Launch on the tx_clk rising edge and
  capture on the falling edge are already half a period apart in shift, and
  a latch opening on that falling edge would race the capture, so this
  change has no latch. The first falling-edge flop takes its bit in the same
  cycle as the flop before it, so a partition chain shifts in one cycle
  fewer than its flop count. Shift then takes 2,103 cycles, 21.0 us at
  100 MHz.
- Kept out of scan are the 11 flops of each partition's glitch-free mux
  (``u_clock_mux``), which run on the raw clocks, the flops of the reset
  synchronizers, which keep their asynchronous clears (8 in a partition, 2
  at the top), and the tx_clk divider, which drives the clock. The floorplan
  check accepts a flop kept out only if it drives a clock or an asynchronous
  clear.
- No chain leaves a synchronizer's first stage through a lockup latch or
  ``scan_out``, since the crossing check counts either as a second load on
  it. The flow finds a first stage by its data from another clock and its
  single load. An SI pin after it is allowed, because ``scan_en`` deselects
  it in func.
- Each run of 32 flops along a chain takes ``scan_en`` from a buffer of its
  own, placed among them, which keeps the ``scan_en`` tree shallow.
- ``make check-floorplan`` holds the placed partition to these rules:
  every scan flop on exactly one chain from its ``scan_in`` to its
  ``scan_out``, lengths within 1%, the lockups, and the chain ends.
- The project's scan shift simulation flushes a pattern through each chain.

Verification
------------

The self-checking testbench is written from this document and
``doc/interface.rst``, with expected values from the Python reference model.
Its runs are:

=========== =================================================================
Run         Checks
=========== =================================================================
workload    Both ports at line rate with nominal rx_clk. Reset values and
            ERROR responses, ``FIGURE min_port_gbps`` over 10 marker
            periods, two REALIGN rounds with zero errors, CHECK_EN low, and
            ``FIGURE max_tx_latency_cycles`` with equal latency on a port's
            20 lanes
ppm         Port 0 at +100 ppm with its PHY lanes in reverse order, port 1
            at -100 ppm with its PCS lanes placed anew. Then port 1's rx_clk
            45% fast until its FIFOs overflow, and its recovery
skew        Port 0 with skew spread up to 17 blocks and PHY lanes swapped
            aligns with zero errors. Port 1 with one partition 23 blocks
            late, and later 30 blocks late, sets SKEW_ERROR and never aligns
resets      One corrupted marker, then ``hresetn``, ``rx_rst_n`` and
            ``rst_n`` each alone in mid-traffic, with an access in the first
            cycle after each reset ends
prbs        PRBS31 and PRBS9 looped at the pins, injection, the timer, lanes
            stuck at 0 and at 1, and a bit error while the checker seeds
markers     A receive register read with rx_clk stopped and ``rx_rst_n``
            high, the first marker distance at the reset value (IEEE 802.3
            Clause 82), loopback entered and left with rx_clk stopped and in
            mid-traffic, and each injection kind with the spacing cases,
            among them lane 19 in the last data round before a marker round
            and lane 0 requested just after it, whose next data block in
            port order follows the marker round
murphi      The counterexamples of the deskew models: a partition that locks
            a marker period late, a lane that drops lock one block after its
            marker, and REALIGN at five points of a marker period
counters    AHB transfers that must start nothing (IDLE, BUSY, deselected),
            sync header and marker faults on every slot with exact BIP-8,
            sync header, marker and errored-block counts, each CLEAR bit
            alone, rx_rst_n on all partitions, loopback with port 1's
            receive clocks stopped
locks       Three and four bad markers in a row, and 64 and 65 invalid
            headers in a window of 1,024. Then partition 0 relocks from a
            receive reset among invalid headers 96 data blocks apart on one
            slot, which places that slot's windows. 65 invalid headers
            across a window boundary keep lock and read 65 in SH_ERRORS
            with no lane loss, and 65 inside one window lose it once
spacing     All eight partitions in loopback at AM_SPACING 280, then port
            1's AM_SPACING written to 63 and back 24 times, each at its own
            point of the marker period. No lane counts a BIP-8 error or an
            invalid marker, and both ports end aligned with no errors
clears      CLEAR bits toggled in every lane window, errors counted on every
            slot, then ``rst_n`` held for 4 and for 40 core cycles with no
            ``rx_rst_n``. Every receive counter keeps its value, just after
            the release and after the lanes relock
reset_pulse ``rst_n`` low for 300 ps from 0.1 ns after 14 consecutive core
            edges, seven at which tx_clk rose and seven at which it fell.
            After each pulse every tx_data lane sends a zero word, and every
            PCS lane its first marker on its own slot. ``make bench-timed``
            runs it on a build in which the core reset pipe switches 30 ps
            after the edge, as in the layout, since zero delay hides a
            reset that misses the tx_clk domain
=========== =================================================================

The generator's hop assertions are checked in every run. Every run except
prbs also checks the scrambled stream at the tx pins with the testbench's
own monitor. ``make bench`` runs all twelve.

The partition has a bench of its own, ``tb/pcs_lane_tb.sv`` (``make
bench-lane``, one run, ``queue``), on ``pcs_lane`` alone with a far end on
its PHY lane and the top's handshake on ``rxq_pop``. It checks the receive
queue at the partition's ports: each PCS lane's first entry after a reset,
a lock loss or an AM_SPACING change is the marker that declares marker
lock, a marker entry follows every AM_SPACING data entries, each data entry
carries the payload that the far end sent, and no entry arrives while
AM_SPACING differs from the far end's. Its steps are reset and lock, four
bad markers in a row on every lane and the relock, AM_SPACING one above the
far end's for three periods, and the return to it. The top's bench does not
see a block that a slot writes before marker lock: the slot's
``lane_locked`` bit is already low, so the deskew is hunting when the block
arrives, and a row written while it hunts is never read.

Faults that the benches must catch are kept as patches in
``tests/cases/faults/``, and the sign-off check ``faults`` plants each in a
copy of the project: a block written to the receive queue before marker
lock (caught by ``make bench-lane``) and an injection spacing flag that
never holds (caught by the ``markers`` run).

The throughput figure counts all block slots that leave the deskew,
markers included, times 66 bits, over a window that starts at a marker slot
after the first checked block once both ports are aligned. The window spans
whole marker periods and at least 10,000 block slots per port (the workload
run takes 10 periods at AM_SPACING = 63, 12,800 slots). Line rate reads 103.125 Gb/s.
