Interface
=========

The block is one instance of ``pcs_tgc``. It holds two ports of 20 PCS lanes
each and eight lane partitions (``pcs_lane``, instances ``u_lane0`` to
``u_lane7``). Partitions 0 to 3 carry port 0, partitions 4 to 7 carry port 1.
All times are at the pins, all registers are 32 bits wide and reset to the
value given.

Bit and block order
-------------------

- A PHY word is 50 bits. Bit 0 is sent and received first. Bit ``i`` belongs
  to the partition's lane slot ``i mod 5``, so each slot gets 10 bits a word.
- A 66-bit block is sent bit 0 first. Bits 0 and 1 are the sync header
  (control: bit 0 = 1, bit 1 = 0; data: bit 0 = 0, bit 1 = 1). Bits 2 to 65
  carry payload bits 0 to 63.
- The idle control block has payload ``0x000000000000001E`` (block type 0x1E in
  payload bits 7:0, eight idle characters of value 0).
- Alignment markers follow IEEE 802.3 Clause 82 (Table 82-2 encodings, BIP3
  as in 82.2.8). They are control blocks and are not scrambled. The markers
  of round 0 after a core reset carry BIP3 0x00 and BIP7 0xFF.
- The aggregate stream of a port is block ``n`` on PCS lane ``n mod 20``. A
  round is the 20 blocks of one value of ``n div 20``.
- On transmit, partition ``p`` of a port (``u_lane{p}`` of port 0,
  ``u_lane{p+4}`` of port 1) sends PCS lanes ``p``, ``p+4``, ``p+8``,
  ``p+12`` and ``p+16`` on its slots 0 to 4. On receive, any lane may arrive
  on any slot of any partition of the port. LANE_MAP shows where each one
  was found.
- PRBS patterns are sent in the non-inverted form: bit ``n`` is bit
  ``n-28`` xor bit ``n-31`` for PRBS31, and bit ``n-5`` xor bit ``n-9`` for
  PRBS9.

Receive skew
------------

Skew is measured between the PCS lanes of a port at the ``rx_data`` pins.

======================== ======================================================
Skew                     Outcome
======================== ======================================================
up to about 18 blocks    the port aligns
(230 ns)
19 to 22 blocks          either outcome, depending on queueing in the
                         partitions
23 blocks (294 ns) or    SKEW_ERROR is set and the port never aligns. Markers
more                     carry no round number, so this holds below a marker
                         period less 21 blocks (about 43 blocks at
                         AM_SPACING = 63). Beyond that a late lane is taken
                         for an early one of the next round, and the port
                         aligns one round apart and counts errors
======================== ======================================================

Top-level ports
---------------

West edge, for each partition ``k`` = 0 to 7, in PHY lane order.

================== ===== ========= ===========================================
Port               Dir   Clock     Description
================== ===== ========= ===========================================
rx_clk{k}          in    --        recovered clock, 515.625 MHz +-100 ppm
rx_rst_n{k}        in    async     receive reset from the PHY, active low
rx_data{k}[49:0]   in    rx_clk{k} received word, valid 700 ps after the
                                   rising edge and held 80 ps after the next
tx_data{k}[49:0]   out   tx_clk    transmit word
tx_clk_out{k}      out   --        forwarded clock, tx_clk inverted, so the
                                   PHY samples on its rising edge in the
                                   middle of the word
================== ===== ========= ===========================================

East edge.

================== ===== ========= ===========================================
Port               Dir   Clock     Description
================== ===== ========= ===========================================
core_clk           in    --        1.03125 GHz
rst_n              in    async     core and tx_clk domain reset, active low
hclk               in    --        AHB clock, 400 MHz
hresetn            in    hclk      AHB reset, active low, released on hclk
hsel               in    hclk      AHB-Lite slave select
haddr[11:0]        in    hclk      byte address
hwrite             in    hclk      1 for a write
htrans[1:0]        in    hclk      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
hsize[2:0]         in    hclk      only 2 (32 bits) is accepted
hwdata[31:0]       in    hclk      write data, in the data phase
hready             in    hclk      bus ready, from the fabric
hreadyout          out   hclk      slave ready
hresp              out   hclk      0 OKAY, 1 ERROR
hrdata[31:0]       out   hclk      read data
scan_clk           in    --        100 MHz, shift mode only
scan_en            in    scan_clk  shift enable
scan_mode          in    static    1 in every test mode
scan_in[19:0]      in    scan_clk  chain inputs: 2k and 2k+1 go to
                                   partition k, 16 to 19 are the top's
scan_out[19:0]     out   scan_clk  chain outputs, numbered as scan_in
================== ===== ========= ===========================================

The AHB outputs come from registers. Scan ports are declared in the RTL and
are connected when the chains are stitched.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

- NONSEQ and SEQ transfers are served alike, one at a time. IDLE and BUSY
  transfers get OKAY with no wait state.
- An accepted transfer holds ``hreadyout`` low while the bridge crosses to
  core_clk and back. An ERROR response takes the usual two cycles.
- ``hrdata`` changes only when a read completes with OKAY. It keeps its
  previous value through writes and ERROR responses.

Wait states seen by the testbench (hclk 400 MHz, core_clk 1.03125 GHz) are
given below. They move by about one cycle with the phase between the
clocks.

======================================= =======================================
Transfer                                Wait states
======================================= =======================================
ID, CYCLE_LO, CYCLE_HI                  6
port register, lane core-domain         7 to 8
register, write to a lane rx register
lane rx register read (snapshot)        11
second of two back-to-back transfers    about one more than alone (ID and
                                        CYCLE 6 to 8, port and lane core
                                        registers 7 to 10, lane rx registers
                                        10 to 13)
address not listed                      6 to 8, then ERROR
size other than 32 bits, or unaligned   1, then ERROR
any transfer during a core reset or its 2, then ERROR
release
lane rx register read, rx_clk stopped   256 core cycles and the crossing, then
                                        ERROR
======================================= =======================================

Partition ports
---------------

``pcs_lane`` has one parameter, ``FIFO_DEPTH`` (even, 6 to 12).

West edge, in the PHY's bit order.

================== ===== ========= ===========================================
Port               Dir   Clock     Description
================== ===== ========= ===========================================
rx_clk             in    --        recovered clock
rx_rst_n           in    async     receive reset, active low
rx_data[49:0]      in    rx_clk    received word
tx_data[49:0]      out   tx_clk    transmit word
tx_clk_out         out   --        forwarded clock, tx_clk inverted
================== ===== ========= ===========================================

East edge. Every input is captured in a register and every output comes
from one, except the clocks, the scan ports and ``rxq_pop``, which enables
the head register directly (see below).

===================== ===== ========= ========================================
Port                  Dir   Clock     Description
===================== ===== ========= ========================================
core_clk              in    --        core clock
tx_clk                in    --        core_clk / 2
core_rst_n            in    core_clk  synchronized reset, active low
tx_rst_n              in    tx_clk    synchronized reset, active low
cfg_req               in    core_clk  one-cycle register request
cfg_write             in    core_clk  1 for a write, with cfg_req
cfg_addr[4:0]         in    core_clk  word address in the lane window
cfg_wdata[31:0]       in    core_clk  write data, with cfg_req
cfg_am_spacing[13:0]  in    core_clk  the port's AM_SPACING, static
cfg_ack               out   core_clk  one-cycle completion
cfg_err               out   core_clk  1 with cfg_ack for an ERROR response
cfg_rdata[31:0]       out   core_clk  read data, with cfg_ack
rxq_valid             out   core_clk  the queue head below is valid
rxq_payload[63:0]     out   core_clk  scrambled payload of the head, as
                                      received
rxq_header_ok         out   core_clk  the head's sync header was 10
rxq_lane[4:0]         out   core_clk  PCS lane number of the head
rxq_marker            out   core_clk  the head is an alignment marker
rxq_pop               in    core_clk  the head shown in the previous cycle
                                      was taken
txq_data[65:0]        in    core_clk  next block for this partition
                                      (launched on the mid core edge,
                                      captured on tx_clk)
txq_valid             in    core_clk  txq_data holds a block (same timing)
lane_locked[4:0]      out   core_clk  slot has block lock and marker lock
lane_overflow         out   core_clk  one-cycle pulse per FIFO overflow
scan_en               in    static    shift enable
scan_mode             in    static    test mode
scan_in[1:0]          in    core_clk  chain inputs (scan_clk reaches
                                      the partition on core_clk and
                                      tx_clk in shift)
scan_out[1:0]         out   core_clk  chain outputs
===================== ===== ========= ========================================

Receive queue handshake
~~~~~~~~~~~~~~~~~~~~~~~

The partition shows the head of its crossing FIFO in registers. The top
takes the head in cycle ``t`` and drives ``rxq_pop`` from a register in cycle
``t+1``. In cycle ``t+1`` the partition still shows the taken head, so the top
must not take from the same partition in the cycle after a take. The head
register is loaded with the next entry at the end of cycle ``t+1``. The queue
therefore delivers at most one block every two core cycles per partition,
against the 0.379 that a lane partition produces on average. A slot's first
entry after marker lock is the marker that declares it.

Transmit block handshake
~~~~~~~~~~~~~~~~~~~~~~~~

The top loads ``txq_data`` and ``txq_valid`` on the core edge midway between
two tx_clk rising edges and the partition captures them at the next tx_clk
edge. Each round, a partition receives its five blocks in five consecutive
tx_clk cycles, for its lane slots 0 to 4 in that order. The partition numbers
the blocks by counting ``txq_valid`` from reset, modulo 5. ``txq_valid`` is low
in the other tx_clk cycles. The data is held for two core cycles.

Register map
------------

Accesses must be 32 bits wide and aligned. Any other size, an unaligned
address or an address not listed below gets an ERROR response and changes
nothing. Fields not listed read 0 and ignore writes. RO registers ignore
writes, W1 fields act when written with 1 and read 0. Counters saturate at
their maximum.

================= ============================================================
Address           Block
================= ============================================================
0x000 to 0x0FF    global registers
0x100 to 0x17F    port 0
0x180 to 0x1FF    port 1
0x400 + 0x80 k    lane window of partition k (k = 0 to 7), 32 words
================= ============================================================

Global registers
~~~~~~~~~~~~~~~~

======= ============== ===== ========== =======================================
Offset  Name           Type  Reset      Description
======= ============== ===== ========== =======================================
0x000   ID             RO    0x50435301 design identifier
0x004   CYCLE_LO       RO    0          core cycle counter bits 31:0; a read
                                        holds bits 47:32 for CYCLE_HI
0x008   CYCLE_HI       RO    0          bits 47:32, as held by the last
                                        CYCLE_LO read
======= ============== ===== ========== =======================================

The core cycle counter is 48 bits, runs from the end of the core reset and
wraps.

Port registers
~~~~~~~~~~~~~~

Offsets are from 0x100 for port 0 and 0x180 for port 1.

======= ============== ===== ========== =======================================
Offset  Name           Type  Reset      Description
======= ============== ===== ========== =======================================
0x00    PORT_CTRL      RW    0x00000001 bit 0 CHECK_EN: CHECKED, ERRORED and
                                        BIT_ERRORS count.
                                        bit 8 REALIGN (W1): restart alignment
0x04    AM_SPACING     RW    0x00003FFF bits 13:0: data blocks between two
                                        markers on a lane; the marker period
                                        is AM_SPACING + 1 blocks. Takes effect
                                        in the generator at its next marker,
                                        so the first period after a core
                                        reset always has the reset value.
                                        Values below 63 are not supported
0x08    PORT_STATUS    RO/   0          bit 0 ALIGNED. bit 1 LANES_LOCKED (all
                W1C                     20 lanes have block and marker lock).
                                        bit 2 INJECT_BUSY. bit 8 SKEW_ERROR,
                                        bit 9 INJECT_DROPPED, bit 10
                                        OVERFLOW (sticky, write 1 to clear)
0x0C    INJECT         RW    0          bits 5:0 BIT, bits 12:8 LANE, bits
                                        17:16 KIND, bit 31 GO (W1); reads
                                        back the request, with bit 31 BUSY
0x10    CHECKED_LO     RO    0          checked blocks, bits 31:0; a read
                                        holds bits 47:32 for CHECKED_HI
0x14    CHECKED_HI     RO    0          bits 47:32 as held
0x18    ERRORED        RO    0          errored blocks (32 bits)
0x1C    BIT_ERRORS     RO    0          bit errors (32 bits)
0x20    SLOTS_LO       RO    0          block slots that left the deskew
                                        while aligned, markers and the
                                        first block included, bits 31:0.
                                        Only CLEAR resets it; a read
                                        holds bits 47:32 for SLOTS_HI
0x24    SLOTS_HI       RO    0          bits 47:32 as held
0x28    ALIGNMENTS     RO    0          completed alignments (16 bits)
0x2C    LANE_LOSSES    RO    0          alignments lost to lane loss,
                                        overflow, an overrun of an unread
                                        row or a marker mismatch. A window
                                        that fails with SKEW_ERROR before
                                        alignment counts none
                                        (16 bits)
0x30    SNAP_CTRL      RW    0          bit 0 ARM (W1): clear TAKEN and
                                        capture at the next marker slot
                                        (or alignment round). Reads bit 0
                                        ARMED, bit 1 TAKEN. The capture
                                        clears ARMED and sets TAKEN
0x34    SNAP_SLOTS_LO  RO    0          SLOTS at the capture, before the
                                        marker slot's own 20, bits 31:0
0x38    SNAP_SLOTS_HI  RO    0          bits 47:32
0x3C    SNAP_CYCLE_LO  RO    0          core cycle counter at the capture
0x40    SNAP_CYCLE_HI  RO    0          bits 47:32
0x44    CLEAR          W1    0          bit 0 clears CHECKED, ERRORED,
                                        BIT_ERRORS and SLOTS. bit 1 clears
                                        ALIGNMENTS and LANE_LOSSES
======= ============== ===== ========== =======================================

Injection kinds, for INJECT.KIND:

==== ====================== ===================================================
Kind Point                  Exact effect, per request
==== ====================== ===================================================
0    payload bit BIT of the one bit error and one errored block at the checker.
     next data block of     Nothing else
     LANE, before the
     scrambler
1    scrambled payload bit  one BIP-8 error on LANE (counted at the next
     BIT of the next data   marker), and three bit errors in one errored
     block of LANE, after   block, or in two (the block and the next block
     marker insertion       in port order) when BIT is 6 or more
2    sync header bit BIT[0] one sync-header error and one BIP-8 error on
     of the next data block LANE, and one errored block at the checker. No
     of LANE                bit error is counted
3    reserved               the request is dropped
==== ====================== ===================================================

A request is taken when GO is written while BUSY is 0, and a write without
GO is no request. BUSY stays set until the request has been applied. A
request written while BUSY is set, a kind 3 request and a request for a
lane above 19 are dropped and set INJECT_DROPPED. While BUSY is 0, a write
without GO and a dropped kind 3 or lane request change only the fields read
back. While BUSY is 1 every write leaves the request as it is, and one
without GO sets no flag. The generator applies kinds 1 and 2 at most once
per lane in a marker period, and every kind at least two data blocks after
the previous injection on the port, holding the request until both hold, so
injections never cancel in BIP-8 and never share an errored
block. Where a sticky status bit is set
and cleared in the same cycle, it stays set. The checker counts a bit error
for each payload bit that differs from the idle block after descrambling,
and an errored block for each block with a bad header or any bit error.
The first block read after each alignment only loads the descrambler's
history and is neither checked nor counted in CHECKED.

Lane window
~~~~~~~~~~~

The word address is ``cfg_addr`` = ``haddr[6:2]``. Registers marked rx live
in the lane's receive domain and are read through a snapshot.

======= ============== ===== ========== ===== ================================
Offset  Name           Type  Reset      Dom.  Description
======= ============== ===== ========== ===== ================================
0x00    LANE_CTRL      RW    0          core  bit 0 LOOPBACK. bit 4 TX_PRBS:
                                              tx_data carries the PRBS
                                              pattern. bit 5 PRBS9 (0:
                                              PRBS31). bit 8 RX_PRBS: the
                                              PRBS checker runs
0x04    LANE_STATUS    RO    0          core  bits 4:0 LOCKED per slot. bit 8
                                              LOOPBACK_ACTIVE: the switch
                                              into loopback has completed
                                              and the receive logic runs on
                                              tx_clk. bit 9 RX_RESET:
                                              rx_rst_n is asserted. bit 10
                                              PRBS_LOCK. LOCKED and
                                              PRBS_LOCK read 0 once the
                                              receive clock has stopped for
                                              64 core cycles
0x08    LANE_MAP       RO    0          rx    bits 5s+4:5s: PCS lane number
                                              on slot s (valid while slot s
                                              is locked)
0x0C    PRBS_INJECT    W1    0          core  bit 0: flip bit 0 (sent first)
                                              of the next PRBS word. While
                                              TX_PRBS is 0 the write flips
                                              nothing
0x10    PRBS_ERRORS    RO    0          rx    PRBS bit errors since lock or
                                              clear (32 bits). The read also
                                              captures the timer for the two
                                              registers below
0x14    PRBS_TIME_LO   RO    0          rx    rx cycles with the checker
                                              locked, bits 31:0, as captured
0x18    PRBS_TIME_HI   RO    0          rx    bits 47:32, as captured
0x1C    CLEAR          W1    0          core  bit 0 BIP_ERRORS, bit 1
                                              SH_ERRORS, bit 2 AM_INVALID,
                                              bit 3 PRBS_ERRORS and the timer,
                                              bit 4 OVERFLOWS
0x20+4s BIP_ERRORS s   RO    0          rx    markers whose BIP3 differs from
                                              the computed BIP-8 on slot s,
                                              one count per marker (16 bits),
                                              s = 0 to 4. BIP7 is not
                                              compared
0x34+4s SH_ERRORS s    RO    0          rx    blocks with an invalid sync
                                              header on slot s while block
                                              locked, the one that drops the
                                              lock included (16 bits)
0x48+4s AM_INVALID s   RO    0          rx    expected marker positions that
                                              held no valid marker for the
                                              slot's lane (16 bits). Such a
                                              block is still removed as the
                                              marker
0x5C    OVERFLOWS      RO    0          core  crossing FIFO overflows (16
                                              bits)
======= ============== ===== ========== ===== ================================

Where requests meet
-------------------

================================= ============================================
Case                              Outcome
================================= ============================================
counter increment and CLEAR in    the counter reads 0 afterwards; the
the same cycle                    increment is lost
counter increment and snapshot    the snapshot holds the value before the
in the same cycle                 increment
rx counter CLEAR                  takes effect in the rx domain 3 to 6 rx
                                  cycles after the write completes;
                                  increments before that are cleared too
bank write and read of one row    never in the same cycle: the deskew reads a
                                  row at least one cycle after it is written
two crossbar requests for one     one write per bank per cycle, round robin
bank                              among the port's four partitions
AHB access while rst_n is low or  ERROR. Nothing is written, except that
within the core reset's release   after an rst_n pulse shorter than 6 ns a
                                  write whose address phase comes less than
                                  6 ns after rst_n falls may take effect
                                  after the release although it is answered
                                  ERROR. The ERROR window ends at most 3 hclk
                                  edges after core_clk edge ``E0 + 4``, where
                                  ``E0`` is the first edge that samples rst_n
                                  high (about 12.4 ns after rst_n rises)
AHB access to an rx register of   ERROR
lane k while rx_rst_n{k} is low
AHB access to an rx register of   ERROR while the core side still sees the
lane k just after rx_rst_n{k}     reset (2 core cycles). Later accesses wait
rises                             for the receive domain to leave its reset
                                  and return the reset value 0
rx_rst_n{k} asserted while a read ERROR, or OKAY with the value from before
of an rx register of lane k is    the reset if the acknowledge reached the
answered                          core side first
AHB access to an rx register of   ERROR after 256 core cycles without an
lane k while rx_clk{k} is stopped acknowledge. A late acknowledge is
                                  discarded
rx_clk{k} stops with rx_rst_n{k}  lane k reads unlocked (LANE_STATUS). About
high on an aligned port           95 ns after the clock stops the port drops
                                  ALIGNED and counts a lane loss. It
                                  realigns once the clock returns. If bits
                                  were lost while it was stopped, the port
                                  may first align once on the held lock and
                                  count a second lane loss
marker corrupted on the line,     the block is removed as the marker all the
lane marker-locked                same: one AM_INVALID, and one BIP-8 error at
                                  the next marker. No errored block is
                                  counted at the checker
SNAP_CTRL.ARM written while ARMED the capture still comes at the next marker
                                  slot. Written after a capture, TAKEN clears
                                  and a new capture replaces the old one
first cycle after hresetn rises   a NONSEQ transfer is accepted and completes
                                  normally
hresetn asserted during an        the data phase ends at the reset; the core
access                            half of the bridge finishes or drops the
                                  request and the next access starts only
                                  after it is idle
LOOPBACK written in mid-traffic   the lane's receive logic is held in reset,
                                  the receive clock switches, and the lane
                                  locks again on the new source. The port
                                  loses alignment and realigns. Counters are
                                  kept
read of an rx register of lane k  answered as usual, with the kept counters.
during a loopback switch          LANE_MAP may read the old lane, the new
                                  one or 0
two INJECT requests close         the second, if written while BUSY, is
together                          dropped and sets INJECT_DROPPED
two PRBS_INJECT writes close      each write flips one bit, one tx_clk cycle
together                          apart at least; a write while one is
                                  pending is dropped
AM_SPACING written mid-period     the generator uses the new value from its
                                  next marker. Each partition restarts marker
                                  lock on the new value without counting
                                  AM_INVALID or BIP-8 errors, so the port
                                  realigns. The deskew finds marker slots
                                  from the markers themselves
================================= ============================================

Resets
------

================ ===============================================================
Reset            Effect
================ ===============================================================
rst_n            core and tx_clk domains of the top and of every partition:
                 generators, deskew, checkers, register file, FIFO read sides
                 and the transmit paths. tx_data reads 0 from 5 to 8 core
                 cycles (4.9 to 7.8 ns) after rst_n falls, by clock phase,
                 however short the pulse. Only a pulse shorter than four
                 core cycles takes the eighth. After the release each slot
                 sends 0 until its first block. The FIFO write sides are
                 cleared too. AHB accesses get ERROR. The receive counters
                 are kept. AM_SPACING returns to 16,383, and where that
                 changes it every lane restarts marker lock without counting
                 and relocks. The first marker period after the release has
                 16,384 blocks
hresetn          the AHB slave and the hclk half of the bridge. The core half
                 sees it through a synchronizer, drops any answer in flight
                 and reports idle before the next request
rx_rst_n{k}      lane k's receive domain: capture, lanes, counters, PRBS
                 checker and the FIFO write side. The FIFO read side is
                 cleared too. The lane reports not locked, so its port
                 realigns. Transmit and the lane's core-domain registers
                 carry on
================ ===============================================================
