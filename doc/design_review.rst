Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan now carries its fix. No requirement was eased. DR1 to DR10 are the
findings of the first round. R1 to R5 are cases from a second reading of the
plan.

The runs named are the testbench runs (``make bench``), the reference
model tests (``make model-test``), the Murphi models (``make model``), the
first synthesis, and the project's scripts and ``signoff run`` in the modes
func, loopback and shift. The last column says where each case stands:

- bench passes: the seven original testbench runs pass at commit f084c01,
  on the RTL of commit 17f8abb, all nine, with counters and locks, at
  commit d645c3a, and all nine with the cases added in
  ``runs/bench_and_mutants.rst`` at commit 22c5bb2, on the RTL of a1922eb.
- partition run: the partition was routed and had a whole sign-off run,
  with the insertion and skew script, the hold-buffer script and the scan
  flush on it (``runs/first_full_pass.rst``). The top has no final database
  yet, so top sign-off, flat timing and the checks across the hierarchy
  are still open.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 7 22 19 12

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR1. Throughput figure could not read line rate
     - Markers leave the stream before the checker, so counting checked
       blocks gives at most 101.5 Gb/s at AM_SPACING = 63. A window from
       reset includes lock time and reads 65 to 75 Gb/s.
     - high
     - Count every block slot that leaves the deskew, markers included,
       over whole marker periods from the first checked block after both
       ports align.
     - workload (``FIGURE min_port_gbps`` of at least 103.1 over 10 marker
       periods)
     - bench passes
   * - DR2. Checker miscounts
     - The first block after an alignment is descrambled against a lost
       history (about 29 bit errors with nothing injected). One scrambled
       bit gives three bit errors, and close injections cancel.
     - high
     - The first block after each alignment only loads the descrambler.
       Each injection point has a tabulated exact count, and requests are
       spaced.
     - workload (two REALIGN rounds, zero errors), markers (each kind
       against the table), model tests (the table for every bit)
     - bench passes
   * - DR3. First AHB transfer after ``hresetn`` dropped
     - With a synchronizer on ``hresetn``, a NONSEQ write in the first cycle
       is lost and answered OKAY. A stale acknowledge in the core half
       completes the next transfer early.
     - high
     - The slave uses ``hresetn`` directly as a synchronous reset. Both
       bridge halves reset on either reset, and the hclk half waits for the
       core half to be idle.
     - resets (``hresetn`` during a receive read, then a write and a read
       in the first cycle after it)
     - bench passes
   * - DR4. Loopback broke the clock budgets
     - The RX tree behind tx_clk reached 780 to 815 ps (limit 715) with up
       to 220 ps of skew. A lane could not enter loopback while rx_clk was
       stopped.
     - high
     - Dedicated tx_clk branch to the mux, RX tree built to the TX tree's
       insertion, budgets measured in loopback. The switch forces the
       mux's rx side off without rx_clk edges.
     - markers (loopback entered and left with rx_clk stopped, and in
       mid-traffic). Insertion and skew script in func and loopback,
       partition sign-off in loopback
     - bench passes. Partition (cd331bb): tx_clk skew in loopback 69 ps
       (limit 80), rx_clk insertion 316 ps (limit 350), loopback setup
       and hold met at SS, TT and FF. Flat across the hierarchy (d7e04f8),
       loopback at SS: tx_clk insertion 656 ps (limit 715), skew inside
       three partitions 80.4 to 81.6 ps (limit 80, open). Third pass, at
       the tree (flat, placement parasitics): the partitions' clock pins
       are reached within 0.6 ps of each other, loopback tx_clk skew inside
       each partition 64.8 ps. Fourth pass, routed top with the 04d7335
       partition (flat, loopback, SS): skew inside each partition 72.5 to
       72.9 ps (met). Fifth pass, the signed-off partition of ec1f6ca
       alone, routed: tx_clk skew in loopback 65.1 ps, core_clk with
       tx_clk 65.1 ps. Sixth pass, routed top of ce4479b on that
       partition (flat, SS): tx_clk insertion in loopback 642.8 ps, tx_clk
       skew 92.9 ps (met), core_clk with tx_clk 129.8 ps (limit 100,
       open): the partitions' receive registers on tx_clk end 37 ps after
       their transmit ones, and the top's core_clk registers start at
       513.1 ps. Seventh pass, build of 5519a70: core_clk with tx_clk in
       loopback 126.6 ps (open), from a lockup latch at 516.2 ps. Eighth
       pass, build of 8e98e7b: 126.8 ps (open); the top's tx_clk
       and core_clk trunks share one column, and the tx_clk trunk's route
       to u_lane0 to u_lane3 detours 13 um, 14 ps late
       (``runs/eighth_pass.rst``). Release build (partition of a5e6fc5,
       top finished at 76d36f1), with the trunks in columns apart and the
       lockup latches' delay cells: flat at SS, tx_clk insertion in
       loopback 635.1 ps, tx_clk skew 85.2 ps (met), skew inside each
       partition 67.6 to 68.9 ps (met), core_clk with tx_clk 109.3 ps
       (open), from a deskew header register at 525.8 ps to a
       partition's receive lockup latch at 635.1 ps
       (``runs/release_1_0.rst``). Release 1.1 (one build, 7450ea6):
       tx_clk insertion in loopback 639.1 ps, tx_clk skew 90.5 ps
       (met), skew inside each partition 68.7 to 69.2 ps (met), core_clk
       with tx_clk 115.4 ps (open), from 523.7 to 639.1 ps
       (``runs/release_1_1.rst``). Release 1.2 (one build, 6adea97):
       tx_clk insertion in loopback 639.3 ps, tx_clk skew 91.2 ps
       (met), skew inside each partition 68.9 to 69.4 ps (met), core_clk
       with tx_clk 115.0 ps (open), from 524.3 to 639.3 ps
       (``runs/release_1_2.rst``). Release 1.3, with the deskew banks'
       clock pins counted as core_clk sinks: func core_clk with tx_clk
       99.7 ps (met, 71.4 ps without the banks); loopback tx_clk skew
       94.4 ps (met), core_clk with tx_clk 147.7 ps (open, 119.4 ps
       without the banks), from a bank's wclk at 480.8 ps to a
       partition's receive lockup latch at 628.5 ps
       (``runs/release_1_3.rst``). Release 1.4, one build of 714fe02 with
       the top's clock window ECO (one root delay cell of the top's
       core_clk tree at RVT, its sinks 9.4 ps later): func core_clk with
       tx_clk 90.3 ps (met, 62.0 ps without the banks); loopback core_clk
       with tx_clk 138.4 ps (open, 110.1 ps without the banks), from the
       same wclk at 490.2 ps to the same latch at 628.5 ps
       (``runs/release_1_4.rst``). Release 1.5, one build of abf1cde
       after the block lock repair, the stage keeping 5 ps of setup:
       func core_clk with tx_clk 88.3 ps (met, 61.2 ps without the
       banks); loopback core_clk with tx_clk 134.0 ps (open, 106.9 ps
       without the banks), from the rclk of the same bank at 492.2 ps to
       the receive lockup latch of ``u_lane1`` at 626.2 ps
       (``runs/release_1_5.rst``). Release 1.6, that build with the top's
       scan clock ECO, which acts in shift only: the same figures
       (``runs/release_1_6.rst``)
   * - DR5. Marker period one block short
     - Markers every AM_SPACING blocks put 16,383 blocks between markers
       instead of the standard's 16,384. Our own receiver would hide it.
     - medium
     - AM_SPACING counts data blocks between markers. The period is
       AM_SPACING + 1.
     - markers (first marker distance at the reset value against IEEE 802.3
       Clause 82)
     - bench passes
   * - DR6. Lane slipped by one entry never realigned
     - A bit flip in a marker makes it pass as data. The lane then returns
       the previous round's block, two errored blocks per round for ever.
     - medium
     - After marker lock the block at each expected position is removed as
       a marker, and a mismatch counts AM_INVALID. Every marker round checks
       that the marker addresses line up.
     - resets (one corrupted marker: one AM_INVALID, one BIP-8 error, no
       errored block)
     - bench passes
   * - DR7. Core-to-tx hop had 9 ps of hold at FF
     - A launch on the coinciding core edge fails hold by up to 45 ps at FF,
       two or three buffers on each of 2,640 bits, above the top's 8%.
     - medium
     - Launch on the mid edge with one core period of setup, a one-cycle
       multicycle hold exception with its reason, and a testbench
       assertion.
     - hop assertions in every bench run. Hold at FF in top sign-off and
       flat timing, hold-buffer script
     - bench passes. Third pass: the top's own tx_clk register is delayed
       to the core_clk registers and the partitions' tx_clk pins hang on a
       balanced trunk. Fourth pass, routed top (no ECO): hold at FF is
       met on every core-to-tx path in sign-off; the only hold misses are
       one scan input path (-12.5 ps at FF). Sixth pass, routed top of
       ce4479b after its ECO: hold met on every core-to-tx path at SS, TT
       and FF; the misses are scan input paths of 0.8 to 3.0 ps. Seventh
       pass, whole top sign-off run of 5519a70: hold met in every mode at
       SS, TT and FF (+6.8 ps at FF in func). Eighth pass, whole top
       sign-off run of 8e98e7b: the same; flat, the partitions'
       synchronizers between core_clk and tx_clk miss hold by up to
       21.5 ps at FF, the derates on the top's two trees. Release build,
       with the partition's 55 ps crossing margin in its ECO: flat hold
       in func met at SS, TT and FF (+21.5, +13.9 and +5.6 ps); in
       loopback -1.8 ps at FF on one partition's ``snap_data`` into
       ``cfg_rdata`` (open); the top's whole sign-off run of that build
       (76d36f1) meets hold in every mode at SS, TT and FF (+5.2 ps,
       shift at FF) (``runs/release_1_0.rst``). Release 1.1, with a
       65 ps crossing margin in the partition's loopback rounds: flat hold
       met in func and loopback at SS, TT and FF (+21.7, +14.1 and
       +6.8 ps); the top's sign-off meets hold in every mode (+6.8 ps at
       FF) (``runs/release_1_1.rst``). Release 1.2: flat hold met in
       func and loopback (+21.7, +14.1 and +7.5 ps) and in shift (+21.7,
       +14.1 and +2.7 ps); the top's sign-off meets hold in every mode
       (+7.5 ps at FF) (``runs/release_1_2.rst``). Release 1.3: flat hold
       met in func and loopback (+26.2, +17.3 and +7.8 ps) and in shift
       (+17.1, +11.2 and +1.7 ps); the top's sign-off meets hold in every
       mode (+7.9 ps at FF) (``runs/release_1_3.rst``). Release 1.4: flat
       hold met in func and loopback (+26.2, +17.3 and +7.8 ps) and in
       shift (+17.8, +10.7 and +1.7 ps); the top's sign-off meets hold in
       every mode (+7.9 ps at FF) (``runs/release_1_4.rst``). Release 1.5:
       flat hold met in func and loopback (+14.5, +11.6 and +6.5 ps)
       and missed in shift (-6.7, -0.2 and -7.6 ps); the top's
       sign-off meets hold in every mode (+3.5 ps at FF)
       (``runs/release_1_5.rst``). Release 1.6, with the top's scan clock
       ECO: flat hold met in func and loopback (+14.5, +11.6 and +6.5 ps)
       and in shift (+25.3, +18.0 and +6.5 ps); the top's sign-off meets
       hold in every mode (+2.8 ps at FF, shift) (``runs/release_1_6.rst``)
   * - DR8. Top overflowed its estimate
     - An assembly buffer and round register of 2,640 flops per port put the
       top at 22,000 to 25,000 cells.
     - medium
     - No round register. The 4 x 66-bit output register sends one block
       per partition per tx_clk cycle.
     - workload (``FIGURE max_tx_latency_cycles`` and equal latency on 20
       lanes), cell count at the first synthesis
     - bench passes. The first synthesis gave 38,003 cells for the top,
       more than twice its estimate, and the top strip is sized from that
   * - DR9. RX scan chains unclocked at the top in shift
     - The abstract relates RX chain pins to rx_clk, which is not defined
       in shift mode.
     - medium
     - Partition chains begin and end on tx_clk or core_clk flops, with
       DLLx1 lockup latches into and out of the receive domain.
     - top sign-off in shift mode, scan shift simulation
     - partition chains begin and end on tx_clk and core_clk flops at the
       east edge and flush in the scan shift run; the entry into the
       receive domain is the falling-edge capture register, with no latch.
       Top shift sign-off run (d7e04f8): the top's 20 chains flush on the
       final database; shift hold -334 ps on hclk into core_clk paths
       (open). Third pass: hclk is delayed at its root by 14 BUFx4 to the
       core_clk registers (502 against 493 ps at SS); the flow's shift hold
       stage, which now times the registers behind clock gates as sign-off
       does, left +15.0 ps with 270 buffers, against -50.8 ps with 556
       before. Fourth pass, routed top (no ECO): shift hold -29.7 ps at SS
       on one scan input path only, and no hclk into core_clk path misses.
       Sixth pass, routed top of ce4479b after its ECO: shift hold -5.7 ps
       at SS on scan input paths, and output hold -19.6 ps at the
       tx_clk_out ports (open); no hclk into core_clk path misses.
       Seventh pass, whole top sign-off run of 5519a70: shift hold and
       output hold met at SS, TT and FF (+6.1 ps at FF), and the 20
       chains flush on the final database. Eighth pass, build of 8e98e7b:
       the same in sign-off, and the 20 chains flush; flat shift hold
       misses by 115.9 ps at SS on the partitions' paths from tx_clk into
       core_clk registers, since the tx_clk mux takes scan_clk without the
       divider's 140 ps. Release build: the 20 chains of the top and the
       partition's two flush on the final databases; flat shift hold
       -42.4, -45.6 and -47.9 ps at SS, TT and FF on the same class of
       paths, after three attempts (open, ``runs/release_1_0.rst``).
       Release 1.1: the chains flush; flat shift hold -4.5, -8.3 and
       -17.4 ps at SS, TT and FF (open, ``runs/release_1_1.rst``).
       Release 1.2, with two delay cells ahead of the tx_clk mux's scan
       input (30.4 ps at FF): the chains flush, and flat shift hold is
       met at SS, TT and FF (+21.7, +14.1 and +2.7 ps; the worst a
       partition's core_clk register into a receive synchronizer)
       (``runs/release_1_2.rst``). Release 1.3: the chains flush, and
       flat shift hold is met (+17.1, +11.2 and +1.7 ps, the same class
       of path) (``runs/release_1_3.rst``). Release 1.5: the chains
       flush; flat shift hold -6.7, -0.2 and -7.6 ps, at FF on the
       partitions' tx_clk into core_clk crossings (``runs/release_1_5.rst``).
       Release 1.6, with the top's scan clock ECO (the delay cells ahead
       of the mux's scan input at RVT, its scan gate at LVT and one BUFx2
       more, 16.2 ps at FF): the chains flush, and flat shift hold is met
       (+25.3, +18.0 and +6.5 ps) (``runs/release_1_6.rst``)
   * - DR10. Macro hold threatened the top's hold budget
     - About 650 macro inputs need 50 ps of hold, 95 to 230 um2 of
       buffers.
     - medium
     - Macro clock pins hung on the register tree about 50 ps ahead of
       their flops.
     - hold at FF on macro inputs in top sign-off, hold-buffer script
     - each bank clock pin has a buffer beside it, fed from two levels
       above the register leaf (bank inputs' hold at the tree -99 ps
       before, -31 ps after). The top's hold buffers are 7.87% of its
       cells at global route; in the top's sign-off (d7e04f8) no bank
       input misses hold. Fourth pass, routed top: 7.25% hold buffers, 263
       of them at bank inputs, and no bank input misses hold at any corner.
       Sixth pass, routed top of ce4479b: a bank pin more than 74 ps
       ahead of its writing register after the leaf delays gets a delay
       cell (12 of 16); 7.92% hold buffers (limit 8%), 91 of them at bank
       inputs, and no bank input misses hold. Seventh pass, build of
       5519a70: 7.92%, and no hold miss at any corner in sign-off. Eighth
       pass, build of 8e98e7b: 7.92%, and no hold miss in sign-off.
       Release build: 7.96% (7,721 buffers, 562.9 of 7,068.5 um2), bank
       pins at 495.2 to 536.0 ps at SS against registers from 525.8 ps,
       and flat hold on the bank inputs met at FF (+5.6 ps, the worst
       func path, a bank write-data input); no hold miss in the top's
       sign-off run of that build. Release 1.1: 7.91% (7,664 buffers,
       88 at bank inputs), bank pins at 493.3 to 539.3 ps, and no hold
       miss in the top's sign-off run (``runs/release_1_1.rst``).
       Release 1.2: 7.91% (7,664 buffers, 88 at bank inputs), bank pins
       at 494.4 to 540.6 ps, and no hold miss in the top's sign-off run
       (``runs/release_1_2.rst``). Release 1.3: 7.55% (7,114 buffers,
       216 at bank inputs), bank pins at 480.8 to 525.7 ps, no hold miss
       in the top's sign-off run. Counted as core_clk sinks, as the
       clock report now counts them, the banks set the early end of the
       flat window: 99.7 ps in func (limit 100, met) and 147.7 ps in
       loopback (open) (``runs/release_1_3.rst``). Release 1.4: the same
       cells, the bank pins at 490.2 to 535.0 ps after the clock window
       ECO, no hold miss in the top's sign-off run, and the flat window
       90.3 ps in func (met) and 138.4 ps in loopback (open)
       (``runs/release_1_4.rst``). Release 1.5: 7.50% (7,078 buffers), the bank
       pins at 492.2 to 556.0 ps, no hold miss in the top's sign-off run,
       and the flat window 88.3 ps in func (met) and 134.0 ps in loopback
       (open) (``runs/release_1_5.rst``). Release 1.6: the same, with no
       hold miss in the top's sign-off run (``runs/release_1_6.rst``)
   * - R1. Snapshot read with rx_clk stopped
     - rx_clk stops with ``rx_rst_n`` high. A read of a BIP-8 counter waits
       for an acknowledge that never comes and holds the AHB bus.
     - high
     - A 256-cycle core_clk timeout ends the read with ERROR. A one-bit tag
       discards a late acknowledge.
     - markers (read with rx_clk stopped and ``rx_rst_n`` high, then the
       first reads after the clock returns)
     - bench passes
   * - R2. PRBS checker passes a dead lane
     - A lane stuck at 0 seeds the LFSR with zeros, which match for ever. A
       bit error in the seed counts half of all later bits.
     - high
     - An all-zero seed is rejected. Lock needs 64 clean words and a
       mismatch before that reseeds. PRBS_LOCK is reported.
     - prbs (lanes stuck at 0 and at 1, an error while seeding, injection,
       a wrong bit in every 65th word never locks and in every 66th locks),
       model tests
     - bench passes
   * - R3. Deskew aligns markers of different rounds or beyond its depth
     - A late lane's marker of round n+1 completes a set from round n. With
       30 blocks of skew an early lane is read 25 blocks out of place for
       ever while the addresses still line up.
     - high
     - A window opens at the first marker of a round (320 quiet cycles, or
       any marker after 4,095 locked cycles) and aligns only if all 20
       markers arrive before any lane has written 21 blocks past its own.
       Otherwise SKEW_ERROR and a new window.
     - skew (17 blocks align, 23 and 30 blocks set SKEW_ERROR, lanes spread
       over 42 blocks open a window only through the 4,095-cycle fallback
       and set SKEW_ERROR), murphi (the model counterexamples), Murphi
       models, model tests
     - bench passes
   * - R4. Loopback entry with rx_clk stopped and ``rx_rst_n`` high
     - The glitch-free mux waits for an rx_clk edge to release its rx side,
       so loopback never starts on a lane without signal.
     - medium
     - The switch puts the receive datapath in reset and forces the rx
       side off asynchronously, whatever ``rx_rst_n`` is.
     - markers (entry and exit with rx_clk stopped and ``rx_rst_n`` high,
       and in mid-traffic)
     - bench passes
   * - R5. Injection spacing gives wrong counts
     - Two flips of one bit on a lane in one marker period cancel in BIP-8.
       Flips in adjacent blocks share an errored block, 3 counted for 4.
     - high
     - The generator holds a request so that each lane gets at most one
       kind 1 or 2 injection per marker period and injections are at least
       two blocks apart.
     - markers (two requests on one lane in a period, neighbouring lanes
       back to back), model tests (close cases with the rule on and off)
     - bench passes

Points raised but not pursued
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Decision
   * - The first BIP-8 comparison after marker lock may cover a partial
       period.
     - The accumulator restarts at each marker found, and BIP-8 is compared
       from the second marker on, so each compared period is whole. The
       workload and markers runs check that no BIP-8 error is counted
       without an injection.
   * - When one side of the crossing FIFO is reset, its Gray pointer jump
       can reach the other side before the reset notice.
     - A reset drops a handshake level to the other side, and both sides
       clear their pointers. A pointer passes one register stage more than
       the handshake level, so the notice arrives first. The resets run
       covers it with ``rx_rst_n`` and ``rst_n`` alone in mid-traffic.
   * - The top's share of the IR drop could not be checked without the
       top's feed points.
     - The top is analysed with sources where a chip M8 grid of 50 um pitch
       crosses its M7 straps, and the chip must feed the block at least
       that densely.
