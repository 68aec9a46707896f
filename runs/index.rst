Runs
====

One row per stage of each recorded run. Slack is the worst setup slack over
all clocks at SS with 5% OCV, in ps, with ideal clocks before the tree. Hold,
routing overflow and DRC are filled in from the stages that produce them.

========== ======== =========== ========= ======= ======= ======== ====== ========= ===================
Date       Commit   Level       Stage     WNS ps  TNS ps  Hold ps  Overfl DRC       Cell area um2
========== ======== =========== ========= ======= ======= ======== ====== ========= ===================
2026-12-20 0cd3b24  pcs_lane    synthesis --      --      --       --     --        17,445 cells
2026-12-20 0cd3b24  pcs_lane    placement +28.8   0       not run  --     --        2,661
2026-12-20 0cd3b24  pcs_lane    trial CTS +30.1   0       not run  --     --        --
2026-12-20 0cd3b24  pcs_tgc     synthesis --      --      --       --     --        38,003 cells
2026-12-20 0cd3b24  pcs_tgc     placement +158.6  0       not run  --     --        5,206 and 8 banks
2026-12-20 670fa77  pcs_lane    synthesis --      --      --       --     --        17,511 cells
2026-12-20 670fa77  pcs_lane    placement -1.0    -4.0    not run  --     --        --
2026-12-20 670fa77  pcs_lane    repair    +40.4   0       +14.8    --     --        3,358 after hold
2026-12-20 670fa77  pcs_lane    route     -32.0   -475.1  see run  0      0         3,362
2026-12-20 75ccc88  pcs_lane    sign-off  +40.2   0       +12.6    0      0         3,344
2026-12-20 670fa77  pcs_tgc     synthesis --      --      --       --     --        38,032 cells
2026-12-20 7321115  pcs_tgc     repair    -209.9  see run -261     --     --        --
2026-12-20 7bd4dfe  pcs_tgc     global    --      --      -261     0      --        6,856
2026-12-20 cd331bb  pcs_lane    floorplan --      --      --       --     --        53.6% of rows placed
2026-12-20 cd331bb  pcs_lane    repair    +155.4  0       +14.5    --     --        3,424 after hold
2026-12-20 cd331bb  pcs_lane    route     +63.7   0       see run  0      0         3,426
2026-12-20 cd331bb  pcs_lane    sign-off  -14.3   -22.8   +11.8    0      0         3,405
2026-12-20 cd331bb  pcs_tgc     repair    +97.2   0       -26.2    --     --        --
2026-12-20 d7e04f8  pcs_tgc     global    +7.8    0       -40.3    0      --        6,709
2026-12-20 d7e04f8  pcs_tgc     route     -68.0   -277.9  see run  0      0         --
2026-12-20 d7e04f8  pcs_tgc     sign-off  -68.0   -277.9  -25.6    0      0         6,619
2026-12-21 04d7335  pcs_lane    synthesis --      --      --       --     --        17,448 cells
2026-12-21 04d7335  pcs_lane    repair    +173.3  0       +14.8    --     --        3,160
2026-12-21 04d7335  pcs_lane    route     see run see run +15.0    0      0         --
2026-12-21 04d7335  pcs_lane    ECO       -168.9  -2164.9 +11.0    0      0         3,432
2026-12-21 04d7335  pcs_lane    sign-off  -168.9  -2164.9 met      0      see run   3,432
2026-12-21 04d7335  pcs_tgc     detail    +3.0    0       not run  --     --        --
2026-12-21 04d7335  pcs_tgc     repair    +31.1   0       +15.0    --     --        --
2026-12-21 4565091  pcs_lane    synthesis --      --      --       --     --        17,448 cells
2026-12-21 4565091  pcs_lane    repair    +162.5  0       +14.8    --     --        3,161
2026-12-21 d807cb2  pcs_lane    route     see run see run +15.1    0      0         3,373
2026-12-21 a2a23b5  pcs_lane    ECO       stopped see run see run  --     65        --
2026-12-21 a2a23b5  pcs_lane    final     +20.0   0       +11.5    0      0         3,376
2026-12-21 5d52bc5  pcs_lane    sign-off  +20.0   0       -5.6     0      see run   3,376
2026-12-21 d807cb2  pcs_tgc     global    see run see run -6.6     0      --        --
2026-12-21 d807cb2  pcs_tgc     route     see run see run see run  0      0         --
2026-12-21 a2a23b5  pcs_tgc     final     +25.7   0       -27.1    0      0         6,673
2026-12-21 a2a23b5  pcs_tgc     sign-off  +25.7   0       -29.7    0      not run   6,673
2026-12-21 5d52bc5  pcs_tgc     CTS       +116.3  0       not run  --     --        --
2026-12-21 ec1f6ca  pcs_lane    synthesis --      --      --       --     --        17,448 cells
2026-12-21 ec1f6ca  pcs_lane    repair    +50.4   0       +14.8    --     --        --
2026-12-21 ec1f6ca  pcs_lane    route     see run see run +15.1    0      0         --
2026-12-21 ec1f6ca  pcs_lane    ECO       +33.1   0       +3.7     0      0         3,356
2026-12-21 ec1f6ca  pcs_lane    sign-off  +33.1   0       +3.7     0      0         3,356
2026-12-21 ec1f6ca  pcs_tgc     repair    +25.5   0       +14.3    --     --        --
2026-12-21 ec1f6ca  pcs_tgc     global    stopped --      --       56     --        --
2026-12-21 2f01c09  pcs_tgc     repair    +25.0   0       -2.95    --     --        --
2026-12-21 2f01c09  pcs_tgc     global    see run see run +7.2     0      --        --
2026-12-21 d88751a  pcs_tgc     trial CTS see run --      not run  --     --        --
2026-12-21 ce4479b  pcs_tgc     CTS       see run --      not run  --     --        --
2026-12-21 ce4479b  pcs_tgc     repair    +25.0   0       +6.4     --     --        --
2026-12-21 ce4479b  pcs_tgc     global    +16.0   0       +11.9    0      --        --
2026-12-21 ce4479b  pcs_tgc     route     see run see run see run  0      0         --
2026-12-21 ce4479b  pcs_tgc     ECO       +13.2   0       -3.0     0      0         7,056
2026-12-21 ce4479b  pcs_tgc     partial   +13.2   0       -19.6    0      not run   7,056
2026-12-22 5519a70  pcs_tgc     ECO       +13.6   0       +6.8     0      0         7,058
2026-12-22 5519a70  pcs_tgc     sign-off  +13.6   0       +6.1     0      0         7,058
2026-12-22 8e98e7b  pcs_tgc     last ECO  +13.4   0       +6.2     0      0         7,058
2026-12-22 8e98e7b  pcs_tgc     sign-off  +13.4   0       +6.2     0      0         7,058
2026-12-22 0370bc4  pcs_lane    final     +32.4   0       +3.3     0      0         --
2026-12-22 0370bc4  pcs_lane    sign-off  +32.4   0       +3.3     0      0         3,364
2026-12-22 0370bc4  pcs_tgc     repair    +25.0   0       see run  --     --        --
2026-12-22 0370bc4  pcs_tgc     route     see run see run see run  1      --        --
2026-12-22 a5e6fc5  pcs_lane    final     +32.4   0       +3.3     0      0         --
2026-12-22 a5e6fc5  pcs_lane    sign-off  +32.4   0       +3.3     0      0         3,364
2026-12-22 a5e6fc5  pcs_tgc     global    see run see run +15.0    0      --        --
2026-12-22 a5e6fc5  pcs_tgc     route     see run see run see run  --     1         --
2026-12-22 19791f8  pcs_tgc     route     see run see run see run  --     0 (run)   --
2026-12-23 c959ce6  pcs_tgc     ECO       see run see run see run  --     0 (run)   --
2026-12-23 76d36f1  pcs_tgc     final     +11.4   0       +5.2     --     --        7,068.5
2026-12-23 76d36f1  pcs_tgc     sign-off  +11.4   0       +5.2     0      0         6,878 (release bars)
2026-12-23 8fc435b  pcs_lane    final     +32.4   0       +3.0     0      0         --
2026-12-23 8fc435b  pcs_lane    sign-off  +32.4   0       +3.0     0      0         3,380 (release bars)
2026-12-23 8fc435b  pcs_tgc     global    see run see run +12.2    0      --        --
2026-12-23 8fc435b  pcs_tgc     route     see run see run see run  --     0         --
2026-12-23 8fc435b  pcs_tgc     ECO       see run see run see run  --     0         --
2026-12-23 8fc435b  pcs_tgc     last ECO  stopped --      --       --     --        --
2026-12-23 7450ea6  pcs_tgc     final     +11.1   0       +6.8     --     --        7,063.0
2026-12-23 7450ea6  pcs_tgc     sign-off  +11.1   0       +6.8     0      0         6,872 (release bars)
2026-12-23 6adea97  pcs_lane    final     +32.4   0       +3.0     0      0         --
2026-12-23 6adea97  pcs_lane    sign-off  +32.4   0       +3.0     0      0         3,380 (release bars)
2026-12-23 6adea97  pcs_tgc     global    see run see run +12.2    0      --        --
2026-12-23 6adea97  pcs_tgc     route     see run see run see run  --     0         --
2026-12-23 6adea97  pcs_tgc     final     +11.1   0       +7.5     --     --        7,062.9
2026-12-23 6adea97  pcs_tgc     sign-off  +11.1   0       +7.5     0      0         6,872 (release bars)
2026-12-24 d7bc920  pcs_lane    synthesis --      --      --       --     --        17,656 cells
2026-12-24 d7bc920  pcs_tgc     synthesis --      --      --       --     --        37,916 cells
2026-12-24 d7bc920  pcs_lane    final     +26.7   0       +0.2     0      0         --
2026-12-24 445c358  pcs_lane    sign-off  +26.7   0       +0.2     0      0         3,388 (release bars)
2026-12-24 c810fd7  pcs_tgc     global    see run see run +13.1    0      --        --
2026-12-24 c810fd7  pcs_tgc     route     see run see run see run  --     0         --
2026-12-24 c810fd7  pcs_tgc     final     +13.3   0       +7.9     --     --        6,870.3
2026-12-24 b0e60c7  pcs_tgc     sign-off  +13.3   0       +7.9     0      0         6,680 (release bars)
2026-12-24 714fe02  pcs_lane    synthesis --      --      --       --     --        17,656 cells
2026-12-24 714fe02  pcs_tgc     synthesis --      --      --       --     --        37,916 cells
2026-12-24 714fe02  pcs_lane    final     +26.7   0       +0.2     0      0         --
2026-12-24 714fe02  pcs_tgc     route     see run see run see run  --     0         --
2026-12-24 714fe02  pcs_tgc     clock ECO +13.3   0       see run  --     --        --
2026-12-24 714fe02  pcs_tgc     final     +13.3   0       +7.9     --     --        6,870.3
2026-12-24 714fe02  pcs_lane    sign-off  +26.7   0       +0.2     0      0         3,388 (release bars)
2026-12-24 714fe02  pcs_tgc     sign-off  +13.3   0       +7.9     0      0         6,680 (release bars)
2026-12-25 bc45730  pcs_lane    synthesis --      --      --       --     --        17,378 cells
2026-12-25 bc45730  pcs_tgc     synthesis --      --      --       --     --        37,916 cells
2026-12-25 bc45730  pcs_lane    final     +34.2   0       +5.6     0      0         --
2026-12-25 44c7c40  pcs_lane    sign-off  +34.2   0       +5.6     0      0         3,362 (release bars)
2026-12-25 bc45730  pcs_tgc     route     see run see run see run  --     0         --
2026-12-25 bc45730  pcs_tgc     clock ECO +6.6    0       see run  --     --        --
2026-12-25 abf1cde  pcs_tgc     clock ECO +6.6    0       see run  --     --        --
2026-12-25 abf1cde  pcs_tgc     final     +6.6    0       +3.5     --     --        6,877.9
2026-12-25 abf1cde  pcs_tgc     sign-off  +6.6    0       +3.5     0      0         6,687 (release bars)
2026-12-25 008d988  pcs_tgc     scan ECO  --      --      see run  --     0         --
2026-12-25 008d988  pcs_tgc     final     +6.6    0       +2.8     --     --        6,878.0
2026-12-25 008d988  pcs_tgc     sign-off  +6.6    0       +2.8     0      0         6,687 (release bars)
2026-12-25 008d988  pcs_tgc     sign-off  +6.6    0       +2.8     0      0         6,687 (--record)
========== ======== =========== ========= ======= ======= ======== ====== ========= ===================

Records
-------

- ``first_synthesis.rst``: cell counts per level and the choice of FIFO_DEPTH.
- ``trial_placement.rst``: placed timing at both levels, worst paths and the
  first look at the partition's clock tree.
- ``bench_and_mutants.rst``: the first passing bench and the first mutants
  run.
- ``dft_checks.rst``: the first four-state runs, which fail on both
  netlists, and the partition's first scan flush.
- ``first_full_pass.rst``: both levels to GDS with scan, clock trees, hold
  repair and routing, and the first whole sign-off runs.
- ``second_full_pass.rst``: the partition at its frozen outline, hold in
  shift, the top's clock tree and power grid fixes, the top's first
  detailed route, GDS and whole sign-off run, and flat timing.
- ``third_full_pass.rst``: the flow's timing made equal to sign-off's, the
  ECO stage, the partition rebuilt and signed off with one class open, and
  the top's new clock plan, port buffers and hold in shift up to hold
  repair.
- ``fourth_pass.rst``: the partition's core_clk tree delayed to the shift
  mean, the ECO route's stops, the top through global and detailed route,
  and the top's clock plan on the new partition at the tree. Its commits
  were lost with their machine before they landed; their changes landed
  again as 9dd48e0 to 0408b2d.
- ``fifth_pass.rst``: both levels rebuilt from the landed commits, the
  partition at SIGNOFF PASS, the ECO's forwarded clock repair and the cause
  of its route's spacing violations, the bench's power-on, the top's PHY
  port column through global route, and the clock window at the tree.
- ``sixth_pass.rst``: the clock step's window in loopback, the top routed
  for the first time on the signed-off partition with the PHY port
  column, its ECO rounds routed clean, and partial sign-off runs and own
  scripts on that build.
- ``seventh_pass.rst``: the ECO's timing made to read like sign-off's,
  its repairs of the scan inputs' hold, the forwarded clocks in shift and
  a clock pin's slew, supply pins of kept cells, and the top's whole
  sign-off run (SIGNOFF OPEN, one scan-enable net's slew open).
- ``eighth_pass.rst``: the top's last slew miss repaired in a last ECO
  round of its own stage, the top's whole sign-off run (SIGNOFF PASS on
  the signed-off partition), and the flat misses traced to the top's two
  trees, with a partition-side hold margin and a new top tree tried.
- ``ninth_pass.rst``: both levels rebuilt from an empty build, the
  partition with its crossing margin at SIGNOFF PASS, the top's tree with
  the lockup latch's delay, and the top's route stopped on one short.
- ``release_1_0.rst``: the release run's first attempt, ``make signoff``
  from a fresh clone: the partition at SIGNOFF PASS with the release bars,
  the top stopped at its route on a short that the stored database does
  not show, and a partition-side offset tried for flat hold in shift; its
  second attempt finished the same build: the ECO's clock-slew repair by a
  move to a near leaf, names that the SPEF did not match, the top's
  sign-off runs, the own scripts and the hand-off.
- ``release_1_1.rst``: release 1.1, one build from an empty ``build/``:
  the partition's loopback crossing margin of 65 ps, the last ECO round's
  EST-0104 stop and its fix, both levels at SIGNOFF PASS with the release
  bars, flat hold met in func and loopback, and the loopback window and
  flat shift hold still open.
- ``release_1_2.rst``: release 1.2, one build from an empty ``build/``:
  two delay cells ahead of the tx_clk mux's scan input in the top's tree,
  both levels at SIGNOFF PASS with the release bars, flat hold met in
  func, loopback and shift at SS, TT and FF, and the loopback window
  still open.
- ``release_1_3.rst``: release 1.3, one build from an empty ``build/``
  after three RTL repairs (marker lock restart, counter clears over
  ``rst_n``, the transmit reset on a short ``rst_n`` pulse) and their
  testbench runs, both levels at SIGNOFF PASS, the clock report counting
  the bank clock pins, the func window met with them and the loopback
  window still open.
- ``release_1_4.rst``: release 1.4, one build of 714fe02 from an empty
  ``build/``, the flow of release 1.3 with the top's clock window ECO
  stage (one root delay cell of the top's core_clk tree at a slower
  threshold voltage), both levels at SIGNOFF PASS with the release bars,
  and the loopback window narrowed to 138.4 ps and still open.
- ``release_1_5.rst``: release 1.5, one build of abf1cde from an empty
  ``build/`` after the block lock repair and its testbench run, the clock
  window ECO keeping 5 ps of setup, both levels at SIGNOFF PASS with the
  release bars, and the loopback window at 134.0 ps and still open.
- ``release_1_6.rst``: release 1.6, release 1.5's build with the top's
  scan clock ECO (the cells that carry scan_clk alone to the tx_clk mux
  at slower threshold voltages and one BUFx2 more), the top at SIGNOFF
  PASS with the release bars, flat hold in shift met again, and the
  loopback window at 134.0 ps and still open.
