Release 1.5: stop on reject in the mainline, and the power and area that the layout spends without need
=========================================================================================================

Release 1.4 is signed off (record r16). Its layout spends power and area
that nothing asks for: 5,898 hold buffers (1.2: 5,232), leakage of 3.92 mW
and a clock network of 7.10 mW (1.2: 3.46 and 6.77), 99,790 placed standard
cells for 76,416 synthesized, and a skew of 62.1 ps in the own check against
the aim of 52.6. This record takes the 1.4 layout apart first, then gives
the plan, its review, each trial and what it showed.

The fold
--------

Stop on reject moved from release 1.4's patch into ``rtl/``, ``model/`` and
``tb/`` (commit b8fcd8c); ``tb/`` equals the locked bench. The spare stage
finds the write-data bits that the RTL reads on the netlist, and gives
spare gates to bits 31 to 2. The CI run of that commit (clean clone, empty
HOME) passed 19 of 19 steps in 27 minutes. Its layout is the starting
point of the trials below (t0):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (t0: CI layout of b8fcd8c)
     - router's timer
     - sign-off, ``--only power,timing``
   * - worst setup at SS
     - +73.1 ps
     - +73.2 ps
   * - worst hold at FF
     - +3.2 ps
     - +3.25 ps
   * - power on the workload at SS
     -
     - 81.15 mW, leakage 3.88 mW, clock network 7.00 mW
   * - clock skew (sign-off's figure)
     -
     - 47.9 ps

The study
---------

Made with ``make cell-study``, ``make power-study`` and ``make clock-idle``
(``flow/cell_study.mk``, ``scripts/power_study.mk``, ``scripts/clock_idle.mk``
with ``tools/activity.mk``) on the recorded checkout of release 1.4 (run
r16 of commit 32fae87): its final ECO layout, stage databases, synthesized
netlist and sign-off tables. The power split adds up to sign-off's table
(81.2019 mW, +0.000%); the registers' clock-pin share comes from an own
timing session with the table's activity, whose register power reads
-0.02% against the table. Each target has a self-test on broken inputs.

Placed cells by origin
~~~~~~~~~~~~~~~~~~~~~~

Every placed cell but taps, fill, decap and macros: 99,790 cells,
14,634.9 um2. Origin is the first stage database that holds the cell.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - class
     - cells
     - um2
     - power, mW
   * - synthesis, as synthesized (scan twins counted here)
     - 45,998
     - 7,745.1
     - 10.950
   * - synthesis, clock gates
     - 38
     - 17.2
     - 0.044
   * - synthesis, resized by repair: threshold / drive / both
     - 19,703 / 3,688 / 3,057
     - 2,968.4 / 719.7 / 592.9
     - 4.746 / 0.923 / 2.297
   * - ties
     - 72
     - 3.2
     - 0
   * - clock tree (root, trunk, taps, SRAM and far-register buffers, tree buffers)
     - 886
     - 209.6
     - 6.518
   * - clock delay buffers
     - 311
     - 28.0
     - 0.542
   * - hold buffers
     - 5,898
     - 475.9
     - 0.193
   * - timing-driven placement buffers
     - 8,962
     - 707.0
     - 1.745
   * - setup repair buffers / rebuilt logic
     - 3,353 / 3,480
     - 266.6 / 396.5
     - 1.076 / 0.817
   * - slew repair buffers
     - 1,232
     - 134.9
     - 0.165
   * - port buffers (inputs, outputs, spare write-data pins)
     - 385
     - 29.1
     - 0.086
   * - scan-enable tree and scan-out buffers
     - 1,604
     - 201.4
     - 0.009
   * - spares (free / taken by the ECO)
     - 1,107 / 16
     - 137.3 / 2.2
     - 0.133
   * - all
     - 99,790
     - 14,634.9
     - 30.244

Resizing by stage: threshold 13,145 at placement, 4,246 at the tree, 2,312
at global route; drive 3,266 / 168 / 254. The 15,996 registers take
5,832.0 um2 as scan registers against 4,665.9 um2 as synthesized.

Power by class
~~~~~~~~~~~~~~

Standard cells 30.24 mW of the 81.20 mW (macros 50.96 mW, of which 49.00
is the locked limit's 3.5 mW a macro).

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - class
     - cells
     - internal / switching, mW
     - leakage, mW
     - total, mW
   * - clock tree (leaves 4.646, branches 1.374, trunk and taps 0.399)
     - 886
     - 2.980 / 3.245
     - 0.292
     - 6.517
   * - clock delay buffers
     - 311
     - 0.336 / 0.197
     - 0.010
     - 0.543
   * - clock gates (registers, SRAMs)
     - 24 + 14
     - 0.030 / 0.007
     - 0.007
     - 0.044
   * - register clock pins (data at rest, own session)
     - 15,999
     - 8.819 / 0
     - 0
     - 8.819
   * - register data (the rest of the registers)
     - 15,999
     - 1.815 / 0.888
     - 0.404
     - 3.107
   * - synthesis logic
     - 34,544
     - 1.243 / 1.357
     - 0.075
     - 2.675
   * - synthesis logic resized by repair
     - 21,906
     - 1.723 / 1.907
     - 0.688
     - 4.318
   * - setup repair buffers and rebuilt logic
     - 15,795
     - 0.774 / 2.276
     - 0.588
     - 3.638
   * - slew repair buffers
     - 1,232
     - 0.028 / 0.103
     - 0.034
     - 0.165
   * - hold buffers
     - 5,898
     - 0.143 / 0.041
     - 0.009
     - 0.193
   * - port and scan buffers
     - 1,989
     - 0.031 / 0.055
     - 0.010
     - 0.096
   * - spares
     - 1,120
     - 0.129 / 0
     - 0.002
     - 0.131

The clock network of 7.10 mW is sign-off's clock group: the tree, the
delay buffers and the clock gates, 1,235 cells. The registers' clock pins
(8.82 mW) are in sign-off's sequential figure.

Leakage by threshold: standard cells 2.117 mW, of which SLVT 1.820 (48,643
cells with fill), LVT 0.180, RVT 0.117. The 19,003 SLVT cells that setup
repair chose draw 1.487 mW, the clock tree's 924 SLVT buffers 0.306 mW, and
1,372 SLVT registers 0.302 mW; the 39,224 RVT cells of synthesis draw
0.071 mW. The macros' own leakage is 1.805 mW.

Hold buffers by endpoint
~~~~~~~~~~~~~~~~~~~~~~~~

Each chain traced to its sinks; each sink's worst hold path through the
chain's last buffer timed at FF func, FF shift and SS func on the final
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - class
     - buffers
     - tree stage
     - global route
     - ECO func
     - surplus as the clocks stand / without skew
   * - scan links (SI)
     - 2,878
     - 296
     - 2,582
     - 0
     - 1,549 / 2,872
   * - SRAM write data
     - 2,184
     - 91
     - 2,082
     - 11
     - 763 / 1,328
   * - SRAM address, chip and write enables
     - 31
     - 0
     - 31
     - 0
     - 12 / 15
   * - port inputs (771 on ``s_axis_tdata``)
     - 787
     - 299
     - 488
     - 0
     - 191 / 785
   * - register to register
     - 18
     - 0
     - 18
     - 0
     - 14 / 18

The rounds: the tree stage repairs ``func`` at SS with a 5 ps margin on
placement estimates; global route ``func`` at SS and FF, 5 ps, on its
estimates; the ECO rounds ``func`` and ``shift``, 3 ps, missed endpoints
only, on extracted wires (the shift round added none). 1,977 of global
route's buffers were put in by hold passes inside setup repair. 43% of all
buffers are surplus to their rounds' own margins on the final parasitics.

- Scan links: none of the 9,775 links on one leaf net carries a buffer; the
  buffered links join registers under two clock gates (1,433 of 2,564 such
  links), a gate and a tap (398 of 755) or two taps (95 of 274). Links are
  short (median 2.0 um, unbuffered 1.7 um). At FF the skew term is 22.4 ps,
  15.0 of it the 5% derate on the unshared clock path, against 40 ps from
  clock to SI: bare links hold +1.9 ps, under the 5 ps margin.
- SRAM write data: 50 ps of macro hold and 8 ps of uncertainty against the
  register's 61 ps; skew adds 10 ps, nearly all derate. The macro clock
  arrives 6 ps before its registers at FF (254.3 late / 223.0 early against
  260.3 / 228.4) and 6 ps after them at SS, since its LVT buffer and RVT
  gate slow more at SS than the SLVT tree. Without any skew, 856 buffers
  would still be needed.
- Port inputs: the minimum input delay of 0 at the reference register's
  early clock, and no credit for the clock path that the reference shares
  with the capture register (24.6 ps of derate).
- Shift mode: with ``scan_en`` held at 1 the timer passes no edge through a
  clock gate, so the flow's shift round does not time paths from or to
  gated registers; sign-off times them. The study leaves ``scan_en`` free.

Register clock edges that keep their value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload (``+test=workload``, 235,990 ``clk`` cycles, 29,318 query
cycles at two lanes) with the simulator's toggle counts of every register
bit; a bit's kept edges are its clock's rising edges less its changes.
16,311 RTL register bits; 86.5% of 2.09 billion register edges keep the
value.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 15 30

   * - unit
     - ungated bits, kept %
     - gated bits, kept %
     - kept edges, millions
     - note
   * - engine
     - 2,089, 61.6%
     - 6,504, 76.0%
     - 303 / 215
     - lanes 53.8%, busy 98.6% of cycles
   * - scheduler
     - 2,208, 98.9%
     - 496, 52.8%
     - 515 / 0.2
     - absorb state, bank write data, transport, tables
   * - ingest
     - 941, 92.4%
     - 24
     - 205
     - skid buffer 87.6% (port registers)
   * - fold
     - 650, 99.8%
     - 311
     - 153
     -
   * - compare
     - 602, 99.9%
     - 249
     - 142
     -
   * - each slot
     - 278, 99.9%
     - 256
     - 65.5
     - ``write_data_q`` 256 bits, open 0.165%

Ungated registers that keep their value at over 80% of edges: 222
registers, 6,001 bits, 1,380 million kept edges. Among them the registers
already written under one load enable: the slots' ``write_data_q`` (4 x
256 bits, ``write_take``), the scheduler's ``absorb_state_q`` (496,
``absorb_load``) and index tables (152, ``bind_valid``), the ingest write
data (256) and the fold's accumulator and challenge write data (248).
Others load at every edge (the scheduler's bank write data and transport,
the compare's root write data) and would need a new enable. ``fqv_cdc``
and ``fqv_mont_lane`` have no ``scan_en``, and both are the units of
locked benches. The toggle method counts a change from an unknown value as
kept (0.033% over a 6,000-cycle window checked against a full trace).

Plan and review
---------------

The plan's section Power and area (release 1.5) gives the changes, their
order and their aims. Two reviewers, given only the requirements and the
plan, worked it through (design review, rows G1 to G10). What changed in
the plan from their findings: one routed trial of all changes with an
order and a floor for each (G1); skew judged against 1.4's 62.1 ps with
52.6 ps as the aim, and the SRAM lead tried last (G2); the slots' write
data gated only if the SRAM-input hold buffers do not rise (G3); each new
gate's enable setup read on the trial (G4); the gate's reset input low for
registers without a reset (G5); a floor of 50 ps for the threshold swap
and a stage that fails on worse setup, hold or limits (G6); the latch's
clock net checked, since a zero-delay simulation cannot tell (G7); hold
buffers counted by head after the tree (G8); per-change cell and area aims
and the grid estimate corrected (G9); the new chain table for the
integration notes (G10). Setup repair reaching LVT first is kept back
until the swap shows whether it is needed, and the global-route hold round
keeps its margin.

Trials
------

Each trial is a full layout from synthesis to the final stage in a clean
clone of main with the change in its working tree, at 6 or 8 threads,
judged on the router's timer and on a count of the final DEF (placed
standard cells without taps, fill, decap and macros; hold buffers are the
cells named ``hold*``). Figures with sign-off behind them say so. The
layouts differ from run to run more than a few ps: t0's +73.1 ps is the
best setup of all, and release 1.3's base read +57.8 ps on the same flow.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - trial
     - change against t0
     - setup at SS after the ECO rounds, ps
     - tree-stage skew (estimate) / mean, ps
     - placed cells
     - hold buffers
   * - t0
     - none (the fold, CI run of b8fcd8c)
     - +73.1
     - 45.3 / 410.7
     - 99,170
     - 5,362
   * - t1
     - placement keeps no buffers of its own
     - +50.6
     - 59.1 / 404.3
     - 94,082 at placement
     - (stopped)
   * - t2
     - t1, and clock gates on nine register groups, the slots' write data among them
     - +58.3
     - 42.8 / 489.9
     - 94,042
     - 6,013
   * - t3
     - clock gates without the slots' write data, and scan chains by clock head
     - +22.3
     - 70.2 / 432.8
     - 96,121
     - 3,869 (49 latches)
   * - t4
     - t0's routed layout, then the threshold swap
     - +50.0
     - as t0
     - 99,170
     - 5,362
   * - t5
     - scan chains by clock head alone
     - +6.9
     - 58.9 / 404.9
     - 96,304
     - 3,833 (45 latches)
   * - t6
     - clock gates alone (without the slots' write data)
     - +68.6
     - 59.2 / 409.0
     - 98,666
     - 6,663
   * - t7
     - t5 with the chains stitched after timing-driven placement
     - +48.6
     - 58.4 / 413.0
     - 96,435
     - 3,842 (44 latches)
   * - t8
     - t7 and t6 together (chains by head after timing-driven placement, seven clock gates)
     - +54.5
     - 48.9 / 434.2
     - 93,789
     - 3,121 (50 latches)
   * - t9
     - commit 71717cf as CI built it: t8, the false path through the latches in ``func``, the threshold swap
     - +67.0 before the swap, +50.0 after
     - 48.9 / 434.2
     - 95,668
     - 4,922 (50 latches)
   * - t10
     - t9 with ``hold_delay_cells`` set to HB1xp67 to HB4xp67 (RVT)
     - +72.2 before the swap, +50.0 after
     - as t9
     - 94,648
     - 4,036 (3,008 of them delay cells)
   * - t11
     - t12 with ``hold_delay_cells`` as in t10
     - (routing stopped)
     - as t12
     -
     -
   * - t12
     - commit eec77d0: t9 with the scan-enable tree repaired with the port free, leaves whose loads are all far fixed amid them, and ECO rounds read again on their own wires
     - +70.9 before the swap, +50.0 after
     - (not read) / 420.9 (own check at SS, routed)
     - 95,895
     - 4,075 (50 latches)

What each showed:

- t1: without the buffers of timing-driven placement, placement ended
  with 5,000 fewer cells (94,082 against 99,095) and the same slack, but
  the tree stage's repair rebuilt most of them (3,006 cells), global
  route's repair reached only +14.0 ps against its 40 ps margin (t0:
  +50.1), and routing ended 22 ps under t0 with 1,400 fewer cells. The
  change is dropped: those buffers buy slack that later repair does not
  find again. Its first run (with the delay cells for hold repair) and a
  second stopped at the tree stage on a far-register buffer placed over a
  tap: the step that puts such buffers in a free site skipped only spares
  and end caps, not the taps, which are locked by then. The flow now steps
  past them (fixed in ``flow/cts.tcl``); the delay cells are not yet
  judged.
- t2: the slots' write-data gates take their enable from the ingest unit's
  registered write valid, up to 450 um away. At the gate the enable has
  to arrive some 190 ps ahead of the register clock, and the tree stage
  read 317.9 ps of setup skew against it; the gates of slots 0 and 1 also
  arrived 489.6 and 465.5 ps late before balancing, and the whole tree was
  balanced to them (mean 489.9 ps, against the aim of 380). The slots'
  write data are also the macros' write data (review row G3). They stay
  ungated.
- t3 and t5: stitched before timing-driven placement, the chains by head
  pull registers of one gate together, and the long paths that cross the
  strip (the scheduler's transport into the fold's capture registers,
  -57.7 ps at global route) lose their slack; t5 alone ends at +6.9 ps.
  The hold buffers fall by 1,530, as planned.
- t4: 15,522 cells went from SLVT to LVT and 14,019 from LVT to RVT, 295
  came back, and setup ended at the 50 ps floor with hold unchanged; SLVT
  fell from 20,050 cells to 4,795. The stage took about 14 minutes on a
  loaded machine, most of it in the cell-by-cell checks; moves far above
  the floor now go in at once and are checked after.
- t6: with the gates alone, setup stays at +68.6 ps, but the hold buffers
  rise by 1,300: the seven new heads cut the chains, which are still
  stitched by place, into more links between heads (review row G8).
- t7: stitched after timing-driven placement, the chains by head keep the
  1,520 fewer hold buffers and lose far less slack (+48.6 ps). The stitch
  now runs there.

- t4 with sign-off's power (``signoff run --only power,timing`` on the
  t4 layout): the standard cells draw 28.41 mW against t0's 30.19, their
  leakage 1.131 mW against 2.075, so the block's leakage is 2.94 mW with
  the macros' 1.805 mW (aim: 3.10 mW), and the block 79.37 mW against
  81.15. Sign-off read setup +49.8 ps at SS (the router's timer: +50.0)
  and hold +3.25 ps at FF, as t0. The clock network is unchanged, since no
  clock cell moves.
- t8: at global route the worst setup path ran from a lockup latch to the
  next scan input in ``func`` (-16.5 ps, half a cycle from the latch's
  opening edge); everything else held +20.4 ps or more. With ``scan_en``
  at 0 the scan inputs are ignored, so ``constraints/func.sdc`` makes the
  paths through the latches' outputs false, with the equivalence check as
  the proof, and they stay timed in ``shift``. Routed, t8 held +54.5 ps,
  93,789 placed cells (aim 95,000) and 3,121 hold buffers (aim 2,950).
  Its threshold swap stopped on a hold 0.1 ps under its value before the
  swap: a moved cell's input load had sped up its driver. Moved cells on
  the nets of a hold path under the floor now go back.

- t9 is the layout of commit 71717cf, which the clean-clone CI run built
  (20 of 20 steps, 26.5 minutes, the threshold swap 7 of them). Before the
  swap setup held +67.0 ps; the swap moved 13,057 cells from SLVT to LVT
  and 13,494 from LVT to RVT (428 back), leaving 5,253 SLVT cells. Its
  global-route hold round put 2,435 buffers on 368 endpoints, nearly all
  SRAM write-data pins (worst -3.7 ps before, at ``u_fold.u_challenge``),
  where t8's same round put 445 before the rows were full: the SRAM write
  data, which the lead and the delay cells address, decide the hold count
  now. Neither has been tried on a routed layout yet.
- t9's own clock-tree check (``make check-clock-tree`` in the CI
  checkout): skew 66.2 ps at SS over 16,129 register and macro clock pins
  (1.4: 62.1; aim 52.6), 33.2 ps at FF; every gate's branch within the
  limit; port registers within 16.2 ps of the mean (limit 30); clock slew
  fails at SS and TT on one pin, the clock pin of ``scan_lockup_0_3``
  (81.1 ps at SS, 66.6 at TT, 59.7 at FF, limit 60): a latch on a gated
  net, fixed in its row beside its launching register, hangs off a leaf
  that the tree builder did not size for it. The next tree stage has to
  take the latches into the leaves' reach as it does far registers.

- t9 with sign-off's timing (``signoff run --only power,timing`` in the
  CI checkout; the power check of that run stopped when the disk filled,
  and ran again on its own, below): setup +50.0 ps at SS and hold +3.0 ps
  at FF in every mode, 13 exceptions (the latch false path is the new
  one), port registers within 16.8 ps of the mean at SS. Two checks fail,
  both from the chains by head: clock slew at ``scan_lockup_0_3``'s clock
  pin (66.5 ps at TT, limit 60), and the slew of 49 scan-enable pins at SS
  (worst 353.5 ps at ``u_fold.u_chal_gate.u_icg/SE``, limit 320 ps),
  since the scan-enable tree is now built on the timing-driven placement
  and after it no stage sizes it for sign-off's reading of its slews
  (``flow/groute.tcl``, section Scan enable tree). Both need a fix at
  the tree and scan stages before a recorded run.
- t9 with sign-off's power (``signoff run --only power``, its own run):
  78.21 mW on the workload at SS, of which the standard cells 27.26 mW
  (1.4: 30.24; aim 27.2), leakage 2.94 mW (aim 3.10) with the standard
  cells' 1.139 mW, the clock network 6.92 mW (1.4: 7.10), the registers
  (sign-off's sequential figure, clock pins included) 11.08 mW (1.4:
  11.93 as the table's registers).
- t10: with the kit's delay cells free for hold repair, the hold cells
  fell by 886 against t9 (4,036; the tree stage's 603 to 390), placed
  cells by 1,020, and setup before the swap rose to +72.2 ps; hold after
  the ECO rounds read +2.9 ps in the router's timer. The delay cells
  stream with their layouts (no empty cell in the GDS). The setting stays
  off on main until a CI run and sign-off have seen it.
- Sign-off's two failures on t9 were taken apart on a rebuild of its
  layout (commit b1ce9b3, whose layout inputs are 71717cf's; the same
  95,668 cells and 4,922 hold buffers). The scan-enable slews: with ``scan_en`` held by case analysis
  the router's timer read 193.6 ps as the worst scan-enable pin, and with
  the port free 353.2 ps at ``u_fold.u_chal_gate.u_icg/SE``, sign-off's
  figure; 344 pins read over 250 ps. Placement's setup repair, the one
  repair not run with the tree held, had rebuilt part of the tree with an
  INVx2 driving 49 pins. The latch: ``scan_lockup_0_3`` hung alone on a
  leaf of slot 1's read gate 119 um away. The tree stage had moved that
  leaf to the latch, fixed in a full row, and the legalizer put it back
  near the trunk; the far-register split skipped it, since it splits only
  two or more far loads. The same rule had left 21 leaves driving nothing
  once their far registers were split off.
- t12 (commit eec77d0): slew and capacitance repair and their counts now
  run with ``scan_en`` free, placement's setup repair holds the tree, and
  a leaf whose loads are all beyond the far reach is fixed amid them (26
  leaves). In the router's timer with the port free the worst
  scan-enable pin reads 271 ps, and the worst latch clock pin 26.5 ps. Its first routing showed a further trap: the shift ECO
  round's rerouting lengthened nine nets by slot 2's SRAM that it had not
  touched (6.0 to 22.2 fF of wire), over the slew limit by up to 67 ps,
  and left func hold at 1.9 ps. Each ECO stage now reads its margins again
  on its own extracted wires and repeats, up to three rounds: the func
  stage went -1.8, -0.1, +2.3, +1.7 ps, the shift stage +3.2 ps, and func
  hold after the threshold swap reads +3.2 ps with no limit missed.
  Sign-off on t12 (``--only timing,electrical,clocks``): every item of
  electrical (13), slack (36), corners, constrained, exceptions, clocks
  (16) and sdc passed. The seven own checks passed; the own clock-tree
  check read skew 50.8 ps at SS (aim 52.6), port registers within 9.3 ps,
  clock pin slew 46.5 ps, register mean 420.9 ps. Global route ended with
  3 gcell edges one track over (t9: not read; 1.4: 8).
- t11: t12 with the delay cells of t10. Detailed routing left one
  cut-spacing violation on V5 (net3125, near ``u_fold.u_challenge``'s
  macro), and the route stage stops on any. The delay cells stay off; the
  cause was not taken further.

The recorded run
----------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
eec77d0 (the flow of t12) rebuilt every stage from the sources and ended
in SIGNOFF PASS: 28 checks passed, with frozen, antenna, rebuilt, levels,
faults and record not applicable, in 69 minutes for the command. All seven
own checks passed (GDS layers, SLVT share, utilization, clock tree at SS,
TT and FF in both modes, spares, scan shift through every chain of the
final netlist, and the directed stop-on-reject tests on the final
netlist). ``runs/signoff.csv`` comes from it (commit 094f591). Its final
DEF and GDS are those of t12 and of the clean-clone CI run of eec77d0,
byte for byte, and ``eco/base.sha256`` holds their sums. The release run, ``signoff run
signoff/fqv_slice.toml --release`` at commit 094f591 in the same checkout
on the same layout, ended in SIGNOFF PASS: 29 checks passed, the record
among them (18 of 18 figures agree with ``runs/signoff.csv``), nothing
open, in 65 minutes. ``make views
timing-report pin-order port-paths`` ran in the same checkout: every
model within 1 ps of flat timing at SS, TT and FF, and the pin order
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.4 (r16)
     - release 1.5
     - source
   * - worst setup at SS
     - +51.7 ps
     - +49.97 ps
     - sign-off
   * - worst hold at FF
     - +3.0 ps
     - +3.16 ps
     - sign-off
   * - power on the workload at SS
     - 81.20 mW
     - 77.87 mW
     - sign-off
   * - of which standard cells
     - 30.24 mW
     - 26.91 mW
     - sign-off, total less the macros' 50.96 mW
   * - leakage
     - 3.92 mW
     - 2.90 mW
     - sign-off
   * - clock network
     - 7.10 mW
     - 6.86 mW
     - sign-off
   * - placed standard cells
     - 99,790
     - 95,895
     - sign-off
   * - hold buffers
     - 5,898
     - 4,075
     - own cell check
   * - cell area
     - 14,634.9 um2
     - 14,070.0 um2
     - sign-off
   * - synthesized cells
     - 76,416
     - 75,340
     - sign-off
   * - skew, own check at SS / TT / FF
     - 62.1 ps at SS
     - 50.8 / 36.8 / 34.9 ps
     - own clock-tree check
   * - skew, sign-off's figure
     - 57.8 ps
     - 66.1 ps
     - sign-off
   * - mean clock arrival of the registers at SS / TT / FF
     - 372.8 / 290.8 / 247.3 ps (1.3)
     - 394.0 / 306.9 / 260.3 ps
     - sign-off
   * - port registers from the mean at SS
     - 16.6 ps
     - 9.7 ps (own check 9.3 ps)
     - sign-off
   * - clock pin slew at SS / TT / FF
     - 46.2 / 39.7 / 37.8 ps
     - 46.5 / 41.8 / 40.7 ps
     - own clock-tree check (sign-off's TT rule: 41.75 ps)
   * - static IR drop, VDD / VSS
     - 1.88% / 1.72%
     - 1.88% / 1.72%
     - sign-off
   * - SLVT share
     - 20.2%
     - 5.3% (5,056 cells)
     - own cell check
   * - utilization
     - 54.1%
     - 53.2%
     - own cell check
   * - wire length
     - 1.529 m
     - 1.475 m
     - sign-off
   * - spare cells
     - 1,123 in 64 clusters (16 taken by the ECO)
     - 1,054 in 60 clusters, worst distance 37.4 um
     - ``make spare-report``
   * - global route overflow
     - 8 gcell edges one track over
     - 3 gcell edges one track over
     - the router's report
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20 (survivors 22, 104, 105, 106)
     - sign-off
   * - line / branch coverage
     - 99.76% / 99.41%
     - 99.76% / 99.40%
     - sign-off

The studies of section The study, run again on the recorded layout
(``make cell-study`` and ``make power-study`` in a clean checkout of
eec77d0 on the recorded checkout's layout and sign-off run; ``make
clock-idle`` on the RTL of the same commit):

- Hold buffers by endpoint class at FF func: SRAM write data 2,895 (1.4:
  2,184), scan links 153 (2,878), port inputs 656 (787), register to
  register 335 (18), SRAM address and enables 35 (31). The chains by head
  took away almost all scan-link buffers; the SRAM write data are now
  most of the rest. Their macros' clock arrives 263.3 ps late at FF and
  their registers' 239.4 ps early, 23.9 ps of hold skew before the
  macro's own hold; the SRAM clock lead addresses it and was not tried.
  The study counts about 1,822 buffers as removable as the clocks stand.
- Power of the standard cells by class at SS: register clock pins 7.80 mW,
  the clock tree 6.23 mW with 0.58 mW in delay buffers, setup repair's
  buffers and gates 2.76 mW, hold buffers 0.19 mW, spares 0.12 mW; 26.91
  mW in all. Their leakage is 1.10 mW (1.4: 2.12), of which the 5,056
  SLVT cells 0.79 mW, 1,192 of them in the clock tree (0.34 mW).
- Register clock edges on the workload: 1,842.8 million (1.4: 2,090),
  of which 84.7% keep the value (86.5%). The seven new gates took the
  scheduler's gated bits to 1,074 (496) and its ungated kept edges from
  515 to 379 million; the slots' 256 write-data bits stay ungated.

Sign-off's skew figure rose (57.8 to 66.1 ps, limit 80) although the own
check's fell (62.1 to 50.8 ps at SS); the difference between the two
readings was not taken apart for this release.

Where the aims stand
--------------------

The aims of the plan's section Power and area (release 1.5) against the
recorded run of release 1.5 (commit eec77d0) and release 1.4 (r16).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - aim
     - release 1.4
     - release 1.5
     - status
   * - standard-cell power at most 27.2 mW
     - 30.24 mW
     - 26.91 mW
     - met
   * - leakage at most 3.10 mW
     - 3.92 mW
     - 2.90 mW
     - met
   * - clock network at most 7.10 mW
     - 7.10 mW
     - 6.86 mW
     - met
   * - hold buffers at most 2,950
     - 5,898
     - 4,075
     - missed; SRAM write data decide it (t9), delay cells not kept (t11)
   * - placed cells at most 95,000
     - 99,790
     - 95,895
     - missed by 895
   * - cell area at most 14,000 um2
     - 14,634.9 um2
     - 14,070.0 um2
     - missed by 70 um2
   * - worst setup at SS at least +37.6 ps
     - +51.7 ps
     - +49.97 ps
     - met
   * - hold at FF at least +2.5 ps
     - +3.0 ps
     - +3.16 ps
     - met
   * - skew at most 52.6 ps (own check at SS)
     - 62.1 ps
     - 50.8 ps
     - met
   * - mean insertion delay at most 380 ps at SS
     - 372.8 ps (1.3's tree)
     - 394.0 ps (sign-off), 420.9 ps (own check's register mean)
     - missed
   * - clock pin slew within 60 ps
     - 46.2 ps at SS
     - 46.5 ps at SS
     - met
   * - port registers within 30 ps of the mean
     - 18.1 ps (own check)
     - 9.3 ps (own check), 9.7 ps (sign-off)
     - met
   * - no global-route overflow
     - 8 edges
     - 3 edges
     - missed (``signoff/pending``); no router violation after detailed routing

The recorded run of release 1.5 is SIGNOFF PASS with these misses, which
are aims of the plan and not limits of the specification.
