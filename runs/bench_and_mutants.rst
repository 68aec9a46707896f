First passing bench and first mutants run
=========================================

``signoff run signoff/pcs_tgc.toml -j 8 --only lock,design,bench,mutants``
at commit 2de772f (RTL as of 17f8abb, bench as of f084c01).

Bench
-----

All seven runs pass in 100 s, the Verilator build included::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        20 of 20 items passed, 100 s
          note: no run toggles the clock scan_clk
  figures: bench_min_port_gbps=103.13 bench_max_tx_latency_cycles=5

========= ======= =====================================================
Run       Seconds Main checks
========= ======= =====================================================
workload  1.7     line rate on both ports, no errors, throughput and
                  transmit latency figures, transmit side decoded
ppm       2.4     +100 and -100 ppm, PHY lane swap, FIFO overflow
skew      2.0     17 blocks align, 23 and 30 set SKEW_ERROR
resets    2.0     each reset alone, corrupted marker
prbs      0.4     PRBS31 and PRBS9, injection, stuck lanes never lock
markers   14.5    marker distance at reset value, loopback with rx_clk
                  stopped, read with rx_clk stopped, every injection kind
murphi    2.7     the deskew models' counterexamples
========= ======= =====================================================

Run times are from ``make bench`` on the same commit. The bench prints
``FIGURE min_port_gbps 103.134`` over 14,080 block slots per port in 9,292
core cycles (11 marker periods) and ``FIGURE max_tx_latency_cycles 5``.

Mutants
-------

The check took 1,155 s on 8 cores and failed::

  FAIL  mutants      0 of 2 items passed, 1155 s
          fail all: 56.667 % (at least 85), 17 of 30 caught
          fail control: 55 % (at least 70), 11 of 20 caught

Most survivors sit in one partition copy or one port, on a feature that the
bench exercises on another copy only: PRBS enable on lane 6, a receive
counter clear on lane 7, block-lock header checks on lane 6 slot 4, the
arbiter's rotation on lanes 3 and 7, the PRBS timer's upper sections, a
FIFO reset handshake on lane 4. Others are the AHB slave's transfer
qualification (``htrans[1]`` stuck at 1), the register decoder's response
select, the deskew's fill count on a marker write, and a clock mux control
flop without a reset. Each survivor is to be answered by a better test; the
design and the draw stay as they are. Until then the figures stand in
``signoff/pending``.

Partition level and CI rehearsal
--------------------------------

``make ci`` on a clean clone of commit a4a769e, with the machine's tools,
took 34 minutes and passed all eight steps. Its function step ran both
levels side by side on 7 cores each (1,301 s). The partition's mutants,
drawn from its own RTL and run through the whole bench, gave::

  FAIL  mutants      1 of 2 items passed, 544 s
          fail all: 63.333 % (at least 85), 19 of 30 caught

The control draw passed with 14 of 20. The top gave the same figures as
above, 17 of 30 and 11 of 20. Both misses stand in ``signoff/pending``, so
the runs end SIGNOFF PARTIAL with the mutants open.

The partition's survivors are in the marker lock's invalid count, the
arbiter's holding register reset, the FIFO pointer and overflow replay
logic, the PRBS checker's seeding flag, a reset synchronizer's scan bypass,
the slot lock output, and the upper sections of the counters, which no
short run reaches.

Better tests
------------

Two runs were added (counters and locks) and the prbs, ppm and markers runs
extended: AHB transfers that must start nothing, line faults on every slot
with exact counts, each CLEAR bit alone, PRBS errors past 65,535 on all eight
lanes, FIFO overflow on both ports, three and four bad markers, and 64 and 65
invalid headers in a window of 1,024. At commit d645c3a, both levels side by
side on 7 cores each:

========= =============== =============== ======= ==========
Level     All (bar 26/30) Control (14/20) Seconds Verdict
========= =============== =============== ======= ==========
pcs_tgc   28 of 30        15 of 20        1,031   met
pcs_lane  21 of 30        met             571     open
========= =============== =============== ======= ==========

The bench's nine runs took 41.6 s of simulation together on the loaded
machine (markers 18.5 s), just over the 40 s budget; on an idle machine the
markers run takes about 14.5 s. The partition's miss stays in
``signoff/pending``.

Finding: generator staging race in simulation
---------------------------------------------

In Verilator, the staging register of ``port_generator``, which sits behind
a latch-and-AND clock gate (``clock_gate``), sometimes captures the next
pair of blocks instead of the current one. At that mid edge partitions 0
and 1 send the blocks meant for lanes 4g+2 and 4g+3, on both ports. It was
seen in the ppm and counters runs about every 19.4 us with the receive
clocks at +-100 ppm (lane 16, block 33216 carried lane 18's payload), and
not at 0 ppm; the block it hits moves between builds. The gated clock rises
a simulation step after core_clk, so the register samples data that other
core_clk registers have already updated. The committed ppm run checks the
transmit monitor before the race shows, and the counters run has no monitor
check, so the bench passes; any run whose monitor check comes later can
fail in a future build. The RTL is unchanged: the fix, loading the staging
and output registers with enables on core_clk or a gate model without the
race, is still open.

The race was removed later, at commit 247bc49. Every register that sat
behind a ``clock_gate`` instance, in the generator and in the partition, now
loads through an enable on its own clock, and the RTL has no clock gate
left. Synthesis still infers the ICGs, with ``scan_en`` on SE. After that
commit ``signoff run --only design,bench`` passed at both levels, all nine
runs each, with 103.134 Gb/s and a transmit latency of 5 cycles.

To see the race itself, we bound a temporary check (not kept) to
``port_generator`` in a Verilator build of the bench. It compares the
staging register, after each enabled edge, with the pair that it should
have taken. On the RTL of 6952535 it fired on both ports at 19.403 us and
38.797 us in the counters run and at 21.288 us in the ppm run, and in none
of the other seven runs. On 247bc49 it fired in none of the nine. It watches
only the generator's staging register.

Synthesis with the project flow, pcs_lane at FIFO_DEPTH 12:

========= ======== ======== ============ ============ =============
Level     Commit   Cells    Logic        Flops        Clock gates
========= ======== ======== ============ ============ =============
pcs_lane  6952535  17,445   12,722       4,224        30
pcs_lane  247bc49  17,242   12,498       4,224        38
pcs_tgc   6952535  38,003   28,718       7,968        13
pcs_tgc   247bc49  38,032   28,730       7,968        13
========= ======== ======== ============ ============ =============

The figures for 6952535 equal those of the first synthesis. The eight new
gates in the partition drive the upper sections of the PRBS error counter
and timer, which now load through the checker's enable. Mutants, gate-level
simulation and the flow after synthesis were not run again on 247bc49. The
mutants draw from the text of each expression, so the edited modules may
draw differently.

Coverage and partition mutants on the enable-based RTL
------------------------------------------------------

On the RTL of 1f8a9e4 both coverage checks were above their bar, while the
partition's mutants stayed well under theirs::

  OPEN  mutants      1 of 2 items passed, 646 s
          fail all: 66.667 % (at least 85), 20 of 30 caught

We read each survivor and the uncovered lines, and added these cases to the
bench (commits b426a3d and 22c5bb2):

- Every run that measures transmit latency holds it to the 5 core cycles of
  the schedule table. Equal latency on all lanes was not enough: a forwarded
  clock left uninverted moved every lane to 6 cycles alike.
- locks: every slot must read unlocked between the fourth bad marker in a
  row and its relock, and four bad markers with two good ones after each
  keep lock. The FIFO capacity case stops core_clk for 31 cycles five
  times, at one phase of the 33-cycle receive pattern at 0 ppm, after
  receive resets have moved the FIFO pointers of partitions 1 to 3 away from
  partition 0's. Every FIFO of a port must drop the same number of blocks
  each time (4 on this RTL).
- resets: port 1's lanes are placed so that all four partitions ask for one
  bank at once, partition 0 is in loopback across ``rst_n``, and ``rst_n``
  falls during a receive register read, which must end with ERROR.
- skew: lanes spread evenly over 42 blocks leave no 320-cycle gap, so only
  the 4,095-cycle fallback opens a window, which sets SKEW_ERROR.
- counters: writes to read-only lane registers change nothing. On
  partitions 0 and 7 the read after each CLEAR bit meets the clear on its
  way (the port's receive clocks stand still meanwhile) and must read 0.
  Bad and good markers in turn lock no slot.
- prbs: a wrong bit in every 65th word never locks the checker and keeps
  its counts, one in every 66th word locks it and counts once per flip, and
  a PRBS_ERRORS read that meets a clear reads 0 with its timer words.
- ppm and counters end with a transmit monitor check again, now that the
  generator staging race is gone.

Figures from ``signoff run --only coverage`` and ``--only mutants`` with
``-j 4``, each in its own folder, on the RTL of 1f8a9e4:

========= ================== ============= ==============
Level     Check              Bench 9c69038 Bench 22c5bb2
========= ================== ============= ==============
pcs_tgc   lines              97.87%        98.65%
pcs_tgc   branches           96.59%        97.98%
pcs_lane  lines              96.75%        97.74%
pcs_lane  branches           94.59%        96.82%
pcs_lane  mutants, all       20 of 30      24 of 30
pcs_lane  mutants, control   14 of 20      15 of 20
pcs_tgc   mutants, all       not run       27 of 30
pcs_tgc   mutants, control   not run       15 of 20
========= ================== ============= ==============

The new cases caught the marker lock's invalid count (lock never lost), the
FIFO's read decode with bit 2 stuck, ``rxq_lane`` bit 3 inverted, the head's
lane number loading without a take, and the uninverted forwarded clock. The
top keeps both bars (85% and 70%). The other new checks were seen to fail
once on a scratch copy of the RTL with one fault put in by hand: a pending
BIP-8 clear ignored, no fallback window, a mismatching second marker that
does not restart the search, lock after 63 clean words, LANE_STATUS writes
reaching LANE_CTRL, the bridge's reset branch removed, the invalid count
kept over good markers. The loopback case across ``rst_n``, the PRBS clear
in flight and the error count with a flip in every 66th word were not tried
that way.

The partition's mutants still miss their bar. The six survivors of the
"all" draw, and why no bench test reaches them:

- ``lane_rx_arbiter``, holding registers without reset: they drain one per
  cycle through the reset, and the FIFO's write side, on the same reset,
  drops what reaches it until its handshake has run again.
- ``lane_loopback_control``, ``rx_select`` high in a core reset with
  ``tx_enabled``: the same branch sets ``rx_force_off``, which holds the
  mux's rx side cleared whatever ``rx_select`` is.
- ``lane_fifo_pointer``, read code wrong for even indices: the writer sees
  the reader one entry ahead, takes a 13th entry over the oldest unread one
  and then waits one read longer. The overflow count is the same (4 drops
  per stop with and without it), and the port realigns on that overflow in
  both cases.
- ``reset_sync``, scan bypass stuck off: it acts only with ``scan_mode``
  high, which the bench holds low.
- ``clock_mux_scan``, receive clock inverted: the receive domain is
  asynchronous to the rest, and half a cycle of phase changes no value in a
  zero-delay simulation.
- ``lane_counter``, SH_ERRORS carry stuck: it needs 65,535 invalid headers
  while block locked, at most 64 in 1,024 blocks, about 13 ms per lane.

The five control survivors are three counter sections that need more than
65,535 events, a FIFO clear-dwell flop that lengthens the dwell by up to two
cycles, and the BIP-8 parity register loading one cycle later, which the
blocks, at least six cycles apart, never notice. The top's survivors are a
FIFO write-reset notice, a clock-mux tx clear, a counter section, two
arbiter pointer bits, a deskew fill term and two PRBS timer sections.

Lines and branches still not reached at both levels:

- the scan-mode arms of ``clock_mux_scan`` and ``reset_sync``;
- counter saturation (``lane_counter``, ``port_counter``) and the cycle
  counter's carry into bits 47:32 (``tgc_regs``), far beyond a run;
- ``lane_config``, a PRBS_INJECT write while one is pending: the toggle
  returns within about 8 core cycles, sooner than a second AHB write;
- ``lane_fifo``, a write-side reset while the read side is in READ_START
  (a few core cycles, reachable only with ``rx_rst_n`` timed into them),
  and WRITE_CLEAR with the request high, which its reset synchronizer makes
  unreachable;
- ``lane_block_lock``, an invalid 1,024th header of a window: reachable, but
  a timed pattern over about 1,024 blocks per lane costs more run time than
  one branch is worth;
- the default items of the loopback sequencer, the marker lock state and the
  generator's marker code.

One weakness showed up on the way. A first version stopped core_clk for 45
cycles, and OVERFLOWS then rose by 10 on port 0 but by 1 on port 1, where
31-cycle stops give 4 on both. The write side keeps its overflows in a
3-bit Gray count, so those that fall while the reader stands still are
counted modulo 8. core_clk never stops in operation, so this is noted and
not a fault, and the case keeps its stops at 31 cycles.

The nine runs took 28.9 s, 36.7 s and 38.2 s together (sum of the
Verilator wall times) in the three ``--only design,bench`` runs at b426a3d
and 22c5bb2, on a machine with a load of 16 to 19, the markers run alone
10.4 s to 16.3 s of that. The bench of 9c69038 took 23.4 s in the first
pass of its mutants check on the same machine. The 40 s budget holds, with
less room than before.
