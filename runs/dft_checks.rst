Four-state and scan shift checks, first runs
============================================

The project's two DFT simulations landed at commit b6c7301 (``mk/dft.mk``).
The runs below used the RTL of commit 247bc49 (tree at 9be388c) and netlists
synthesized from it in a private build folder with ``make pcs_lane-synth``
and ``make pcs_tgc-synth`` (17,242 and 38,032 cells).

Four-state simulation
---------------------

Icarus Verilog 13.0 (``iverilog -g2012``). Resets are asserted with the
clocks running, released as the bench releases them, and the control
outputs are sampled on every core cycle from 32 to 400 cycles after the
release. Each domain must also show that it left reset.

========= ======== ====== ==================================================== =======
Level     View     Result First unknown output in the window                   Time
========= ======== ====== ==================================================== =======
pcs_lane  RTL      PASS   --                                                   1 s
pcs_lane  netlist  FAIL   ``lane_locked`` 32 cycles after the release, then     8 s
                          ``cfg_rdata``, ``rxq_valid``, ``lane_overflow``
pcs_tgc   RTL      PASS   --                                                   6 s
pcs_tgc   netlist  FAIL   ``hrdata`` 111 cycles after the release: every        165 s
                          partition's BIP_ERRORS reads ``0000xxxx``
========= ======== ====== ==================================================== =======

``FOUR_STATE_ORIGIN=1`` traced the partition's unknowns back to one cause:

::

  485 u_loopback_select_sync.stage1$_DFF_P_ took an unknown value from tx_select$_SDFF_PN0_
  36200 loopback_select$_DFF_P_ took an unknown value from u_loopback_select_sync.stage1$_DFF_P_
  36200 g_slot[0].slot_word[7]$_DFF_P_ took an unknown value from loopback_select$_DFF_P_
  54805 g_slot[0].u_slot.block_lock$_SDFFE_PN0P_ ... from g_slot[0].u_slot.block[0]$_DFF_P_, ...block[1]$_DFF_P_
  54805 g_slot[2].u_slot.slip$_SDFF_PP0_ ... from g_slot[2].u_slot.block[0]$_DFF_P_, ...block[1]$_DFF_P_

- At power-up ``tx_enabled`` in the glitch-free mux has no reset, so the
  receive clock carries an unknown pulse on the first tx_clk edge. The
  loopback select synchronizer, which has no reset, takes an unknown value
  on it and holds it until the receive clock starts.
- One unknown word then reaches the gearboxes. The first block after the
  datapath reset holds it in its sync header, block lock and slip take it,
  and the bit count, block lock and marker lock stay unknown, since nothing
  resets them again.
- In silicon this is one word of random data, which block lock treats as
  an invalid header. The RTL passes because an ``if`` on an unknown
  condition takes its else branch in simulation.
- At the top the same partitions count unknown BIP errors, which a read
  returns on ``hrdata``. A fix belongs in the RTL (a reset on the loopback
  select synchronizer, or holding block lock until the word pipeline has
  filled after the datapath reset) and is not part of this record.

The first version of the testbenches held the resets low from time zero,
which never fires an asynchronous clear in simulation. The top's RTL then
failed with every receive-register read timing out. Driving the resets from
unknown to low once the clocks run removed that failure.

Icarus warns about constant selects in ``always_comb`` blocks of the port
and register RTL and makes those blocks sensitive to the whole vector,
which changes no value. It also gives ``$isunknown`` of a variable part
select of a packed array as 1 whatever it holds. The top's testbench
copies each word out before the test.

Scan shift
----------

The top's stitched database does not exist yet, so ``pcs_tgc`` was not
flushed. The partition was flushed on a stitched ``3_place.odb`` from a
build of the flow with ``flow/lib/scan.tcl`` before that script landed, so
these figures are not tied to a commit.

===== ===== ===== ==== ======= ========= ====== ======
Chain Flops SDFH  SDFL Latches Inverting Cycles Result
===== ===== ===== ==== ======= ========= ====== ======
0     2,104 2,088 16   1       no        2,103  PASS
1     2,103 2,069 34   1       yes       2,102  PASS
===== ===== ===== ==== ======= ========= ====== ======

- The tracer found 4,207 scan flops, all on the two chains, and kept out 15
  DFFASRHQNx1, one DFFHQNx1 and one DFFLQNx1 (reset synchronizers and the
  glitch-free mux).
- A falling-edge flop right after a rising-edge one adds no cycle, so each
  chain is one cycle shorter than its flop count.
- Each chain has one DLLx1 lockup latch, where it leaves the receive
  flops. The specification asks for two per chain.
- ``write_verilog`` gives five nets the names of instances
  (``scan_in0_buffer``, ``scan_chain0_lockup1`` and others). Yosys, Icarus
  and Verilator all reject such a netlist, so the handed-over netlist would
  be rejected too. ``scripts/dft/write_netlist.tcl`` renames those nets in
  its copy and says so.
- Tracing took 9 s and the Verilator build 67 s. The flush of 4,271 cycles
  ran in under a second.

A flat Verilator build of the whole top (eight partitions and the top,
about 178,000 cells) was stopped after 16 minutes in conversion. Built with
the partition as a hierarchical block it took 3 minutes 45 s and flushed 20
chains in 12 s, on a throwaway stitching of the synthesized netlists.

What was not checked
--------------------

- The top's chains, until its stitched database lands.
- The four-state runs cover one power-up reset. A second reset after the
  first release was tried once on the top's RTL and passed, but is not part
  of the check.
- The scan shift is a zero-delay simulation. It shows order, delay and
  polarity, not shift timing or hold.
