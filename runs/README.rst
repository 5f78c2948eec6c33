Runs
====

One row per run that decided something. Slack at SS with 5% OCV and the
SDC's uncertainty; hold before repair unless stated.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 3 lanes
     - 7c35a76
     - synthesis
     - -128 (ideal)
     - -51,417
     - 
     - 
     - 
     - 31,394
     - r01_first_synthesis.rst
   * - first placement, 3 lanes
     - 0f02e3e
     - global route
     - +21 placed, -252 routed
     - -25,500 routed
     - -2.2
     - 1,246
     - 
     - 66,347 core
     - r02_first_placement.rst
   * - two-lane placement and global route
     - eca5a24
     - global route
     - +29.3 placed, -44.7 routed
     - 0 placed, -145 routed
     - -7.0
     - 124
     - 
     - 62,401 core
     - r03_two_lane_placement.rst
   * - clock-tree trial
     - flow/cts.tcl as added
     - clock tree
     - +2.1
     - 0
     - +14.8
     - 
     - 
     - 
     - r05_clock_tree_trial.rst
   * - first full pass, routed and judged by sign-off in both modes
     - 88cad22
     - GDS, sign-off
     - +16.7 (sign-off)
     - 0
     - +8.0 at FF after repair
     - 2 gcells before repair
     - none beyond stock rules
     - 68,265 die
     - r06_first_full_pass.rst
   * - SRAM clock gates and wider grid, judged by sign-off's power, IR, slack, electrical and clock checks
     - 82b2637
     - GDS, sign-off checks named
     - +34.4 (sign-off)
     - 0
     - +6.8 at FF after repair
     - 
     - 
     - 68,265 die
     - r07_ir_closure.rst
   * - SRAM clock gates alone, r06 grid, power and IR only
     - 7d1df7e with the r06 grid
     - GDS, sign-off power and IR
     - 
     - 
     - 
     - 
     - 
     - 68,265 die
     - r07_ir_closure.rst
   * - synthesis of three texts and three seeds with the reset pins cut
     - 8c9bd64 and the working tree of 7d1df7e
     - synthesis
     - +1 to +20 (estimate)
     - 
     - 
     - 
     - 
     - 11,007 to 11,076 cells
     - r08_synthesis_swing.rst
   * - hold ECO with sign-off's extraction, on copies of r06's routed database
     - 88cad22 with the patch of 4e02641
     - ECO, sign-off timing
     - +16.5 (sign-off)
     - 0
     - +2.53 at FF
     - 
     - 
     - 
     - r09_hold_buffers.rst
   * - mutant tests, proofs, netlist reset check, SRAM models, S4 batches
     - 3930bd6, tests of 82831f7
     - simulation and proofs
     - 
     - 
     - 
     - 
     - 
     - 
     - r10_test_weaknesses.rst
   * - release 1.0: make signoff on a clean checkout, recorded, SIGNOFF PASS
     - fe07b28
     - GDS, sign-off, own checks
     - +34.3 (sign-off)
     - 0
     - +2.2 at FF after repair
     - none after repair
     - none beyond stock rules
     - 68,265 die
     - r11_release.rst
   * - release 1.0: signoff run --release on the same layout, SIGNOFF PASS
     - d10424e (layout of fe07b28)
     - sign-off with the release bars
     - +34.3 (sign-off)
     - 0
     - +2.2 at FF
     - none after repair
     - none beyond stock rules
     - 68,265 die
     - r11_release.rst
   * - the bench on the kit's macro read behaviour, release 1.0 RTL
     - d5a1ae4
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - r12_read_hold_failure.rst
   * - release 1.1, first recorded run: SIGNOFF FAIL on electrical (two scan enable leaf nets)
     - f567cdc
     - GDS, sign-off, own checks
     - +15.9 (sign-off)
     - 0
     - +2.6 at FF after repair
     - 
     - none beyond stock rules
     - 68,265 die
     - r13_release_1_1.rst
   * - release 1.1: make signoff on a clean checkout, recorded, SIGNOFF PASS
     - 293d044
     - GDS, sign-off, own checks
     - +17.8 (sign-off)
     - 0
     - +2.5 at FF after repair
     - none after repair
     - none beyond stock rules
     - 68,265 die
     - r13_release_1_1.rst
   * - release 1.1: signoff run --release on the same layout, SIGNOFF PASS
     - 3d1d085 (layout of 293d044)
     - sign-off with the release bars
     - +17.8 (sign-off)
     - 0
     - +2.5 at FF
     - none after repair
     - none beyond stock rules
     - 68,265 die
     - r13_release_1_1.rst
   * - clock-tree trials t1 to t15 on the 1.1 placement: gate place, feed level, cells, lift, shared delay
     - scratch clone of 293d044
     - clock tree
     - +3.0 to +28.3 (tree stage)
     - 0
     - 497 to 3,982 hold buffers at the tree stage
     - 
     - 
     - 68,265 die
     - r14_release_1_2.rst
   * - clock-tree trials t16 and t20 to GDS, new chain ends: SIGNOFF FAIL on electrical (eight SE pins)
     - scratch clone
     - GDS, sign-off slack and electrical
     - +35.8 and +42.5 (sign-off)
     - 0
     - +2.1 and +2.2 at FF after repair
     - 9 and 5 gcell edges, one track each
     - 
     - 68,265 die
     - r14_release_1_2.rst
   * - global-route trials on t16: more rounds, lower reserve, padding
     - scratch clone
     - global route
     - +14.4 to +19.7 (global route)
     - 0
     - 
     - 10, 6 and 9 gcell edges
     - 
     - 68,265 die
     - r14_release_1_2.rst
   * - trial t21, the tree of release 1.2, to GDS
     - scratch clone of 9588bb6
     - GDS, sign-off slack and electrical
     - +40.6 (sign-off)
     - 0
     - +3.1 at FF after repair
     - 8 gcell edges, one track each
     - 
     - 68,265 die
     - r14_release_1_2.rst
   * - release 1.2: make signoff on a clean checkout, recorded, SIGNOFF PASS
     - 9282af3
     - GDS, sign-off, own checks
     - +40.6 (sign-off)
     - 0
     - +3.1 at FF after repair
     - 8 gcell edges, one track each; none after detailed routing
     - none beyond stock rules
     - 68,265 die
     - r14_release_1_2.rst
   * - release 1.2: signoff run --release on the same layout, SIGNOFF PASS
     - 4f2d110 (layout of 9282af3)
     - sign-off with the release bars
     - +40.6 (sign-off)
     - 0
     - +3.1 at FF
     - none after detailed routing
     - none beyond stock rules
     - 68,265 die
     - r14_release_1_2.rst
   * - trial s1: spares and padding on the linear layer's adders, to GDS
     - 0f17646 without the macro edge strips
     - final (the stage refused tie nets named like their cells)
     - +43.2 after detailed routing (flow)
     - 0
     - +3.0 at FF after repair (flow)
     - 10 gcell edges, one track each
     - none after detailed routing
     - 68,265 die
     - r15_spare_base.rst
   * - trial s3: s1 and strips at five macro edges, to GDS
     - 0f17646
     - GDS; own clock-tree check failed (89.5 ps of skew at SS)
     - +43.2 after detailed routing (flow)
     - 0
     - +3.0 at FF after repair (flow)
     - 10 gcell edges, one track each
     - none after detailed routing
     - 68,265 die
     - r15_spare_base.rst
   * - trial s6: s3 and tree buffers moved to their loads, to GDS and sign-off
     - 51a01ab
     - sign-off FAIL on electrical (port_buffers), all else passed; own skew 57.1 ps at SS
     - +35.1 after detailed routing (flow)
     - 0
     - +3.5 at FF after repair (flow)
     - 4 gcell edges, one track each
     - none after detailed routing
     - 68,265 die
     - r15_spare_base.rst
   * - trial s7: only far tree buffers moved, to GDS
     - 75b7c3b
     - GDS and own checks; own skew 47.6 ps at SS
     - +34.6 after detailed routing (flow)
     - 0
     - +3.2 at FF after repair (flow)
     - 6 gcell edges, one track each
     - none after detailed routing
     - 68,265 die
     - r15_spare_base.rst
   * - trial s8: a buffer at each write-data pin, to GDS
     - a26c0ff
     - GDS; setup too low for the aim, sign-off stopped
     - +18.4 after detailed routing (flow)
     - 0
     - +3.0 at FF after repair (flow)
     - 12 gcell edges, one track each
     - none after detailed routing
     - 68,265 die
     - r15_spare_base.rst
   * - release 1.3: recorded run, make signoff --record on a clean checkout, SIGNOFF PASS
     - 1ab2b90
     - sign-off and own checks, all passed
     - +58.2 (sign-off)
     - 0
     - +3.0 at FF
     - 8 gcell edges, one track each; none after detailed routing
     - none beyond stock rules
     - 68,265 die
     - r15_spare_base.rst
   * - release 1.3: signoff run --release on the same layout, SIGNOFF PASS
     - f1bb5b5 (layout of 1ab2b90)
     - sign-off with the release bars
     - +58.2 (sign-off)
     - 0
     - +3.0 at FF
     - none after detailed routing
     - none beyond stock rules
     - 68,265 die
     - r15_spare_base.rst
   * - release 1.4: recorded run, make signoff --record on a clean checkout, base and ECO, SIGNOFF PASS on both
     - 32fae87
     - base rebuilt to its checksums, ECO on it, sign-off of both and own checks, all passed
     - +51.7 (sign-off, ECO); base +58.2
     - 0
     - +3.0 at FF
     - 36 nets rerouted on M2 to M4; none after routing
     - none beyond stock rules
     - 68,265 die
     - r16_stop_on_reject_eco.rst
   * - release 1.4: signoff run --release on the ECO's layout, SIGNOFF PASS
     - 2dd183c (layout of 32fae87)
     - sign-off with the release bars, frozen check and record included
     - +51.7 (sign-off)
     - 0
     - +3.0 at FF
     - none after routing
     - none beyond stock rules
     - 68,265 die
     - r16_stop_on_reject_eco.rst
   * - release 1.5 trial t12: the scan-enable slews, the far leaves and the repeated ECO rounds, signoff run --only timing,electrical,clocks
     - eec77d0 (its layout inputs)
     - sign-off's timing, electrical and clocks groups and the seven own checks, all passed
     - +50.0 (flow)
     - 0
     - +3.2 at FF (flow)
     - 3 gcell edges, one track each; none after detailed routing
     - not run
     - 68,265 die
     - r17_power_area.rst
   * - release 1.5: recorded run, make signoff --record on a clean checkout, SIGNOFF PASS
     - eec77d0
     - sign-off and own checks, all passed
     - +49.97 (sign-off)
     - 0
     - +3.16 at FF
     - 3 gcell edges, one track each; none after detailed routing
     - none beyond stock rules
     - 68,265 die
     - r17_power_area.rst
   * - release 1.5: signoff run --release on the same layout, SIGNOFF PASS
     - 094f591 (layout of eec77d0)
     - sign-off with the release bars, record included (18 of 18)
     - +49.97 (sign-off)
     - 0
     - +3.16 at FF
     - none after detailed routing
     - none beyond stock rules
     - 68,265 die
     - r17_power_area.rst
