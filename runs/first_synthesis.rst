First synthesis and FIFO_DEPTH
==============================

Yosys at the SS corner with the project flow (``make pcs_lane-synth``,
``make pcs_tgc-synth``), LVT first with RVT and SLVT allowed, no adder map,
clock gates inferred for enables of eight or more flops, and every flop
mapped to a type that has a scan twin. The partition was synthesized at
FIFO_DEPTH 6, 8 and 12 from the RTL of commit 0cd3b24, with the default
changed in a scratch copy for 6 and 8; the top at the same commit.

Counts
------

========= =========== ====== ====== ===== =========== =======
Level     FIFO_DEPTH  Cells  Logic  Flops Clock gates Buffers
========= =========== ====== ====== ===== =========== =======
pcs_lane  6           16,653 12,394 3,776 24          459
pcs_lane  8           16,815 12,402 3,920 26          467
pcs_lane  12          17,445 12,722 4,224 30          469
pcs_tgc   --          38,003 28,718 7,968 13          1,288
========= =========== ====== ====== ===== =========== =======

The top also holds the eight banks and the eight partitions, which are not
in its count.

Decision
--------

Each FIFO entry adds about 160 cells, so the accepted range moves the
partition by less than 800 cells and none of the depths reaches the
22,000-cell estimate. We set FIFO_DEPTH to 12, the deepest accepted value and
the one nearest the estimate (commit 17f8abb). Nothing was added to reach a
size.

The top is more than twice its 18,000-cell estimate. Per port, the deskew
with its 4 x 128 header-ok flops, the crossbar's three register stages and
the 48-bit counters account for most of the 3,600 flops. The partition
totals 8 x 17,445 = 139,560 cells, so the block holds about 177,600 cells
before the clock tree and repair, against the planned 195,000.

What was not checked
--------------------

- The counts come from synthesis alone. Placement adds repair buffers
  (17,648 cells in the placed partition, see ``trial_placement.rst``).
- Depths 6 and 12 were checked for synthesis only; the Gray pointer proof
  (``make formal-fifo``) covers 6, 8, 10 and 12.
