Release 1.2: a clock tree whose paths share their clock
=======================================================

Release 1.2 rebuilds the core clock's tree for setup margin at the same
clock, with the RTL, floorplan, grid and testbench of release 1.1. This
record starts with the study of the 1.1 tree, written before the new tree
was planned.

The 1.1 tree as built
---------------------

Source: the clock-tree stage of release 1.1 (commit 293d044), run again on
the 1.1 placement with one added print of every head's arrival before
balancing. Its cells, nets and closing figures are the same as those of the
recorded build (100,043 cells, 57.8 ps of estimated skew). Arrivals are the
stage's own: late arrivals at SS on placement wires, clock wires taken as
M5, midway between the earliest and latest register of each head.

Levels. ``clk`` enters a root buffer at the port, and four trunk levels of
BUFx12f (LVT) halve the strip down to 16 taps 34.9 um apart on a row at
99.3 um. The 24 clock gates (ICGx1, RVT) sat on the trunk's row at the x of
the tap nearest the middle of their registers. Each quarter of the strip
had one gate branch buffer fed from its level-2 net: branch 0 at x 68 um
drove 3 gates, branch 1 at 236 um 12, branch 2 at 321 um 5 and branch 3 at
492 um 4. The tree builder then built a local tree under every tap and
every gate, with a root buffer of its own; the 14 SRAM gates took their
clock from a buffer fed from the register tree.

Heads before balancing, in ps:

==============================================  ======
head                                            middle
==============================================  ======
``u_slot3.u_read_gate`` (latest)                518.7
``u_engine.g_context[5].u_bank.u_gate``         487.4
``u_engine.u_squeeze_gate``                     482.2
other context banks, linear layer, digests      431 to 481
slot read gates 0 to 2, root gate, fold gates   420 to 453
taps                                            328.8 to 416.9
ring read gate                                  358.5
==============================================  ======

Why slot 3's read gate was the latest head. Its 248 read registers fill
the channel between slot 3's two SRAMs, at the east end of the strip. The
gate stood on the trunk's row above the channel, so its tree ran the
channel's length: the gate's ICGx1 (40.5 ps, 50 ps out), a root buffer of
one load, a level of 12 loads at the channel's mouth (60.7 ps) and, for the
32 registers farthest down, a far-register buffer fed over the channel's
length (113.5 ps), 533 ps at the last register. It led the next head by
31.3 ps, over the 20 ps at which the stage moves a late head one trunk
level up, but that move was written for taps alone.

Balancing. Every other head was brought to the latest by delay buffers
ahead of it, one head at a time: 359 BUFx2 delay buffers in all, of 18.2 to
20.7 ps each, seven ahead of tap 9 alone. None was shared by two heads, so
every one of them lies on the unshared part of any path between heads.

The gated trees in general. A gate's path from the level-2 net ran
through the branch buffer, the weak ICGx1 (37 to 42 ps with about 50 ps of
output slew) and a local tree one level deeper than a tap's, whose root
buffer drove a single buffer in most gates. Before any delay the gated
heads' middles lay at 420 to 519 ps and the taps' at 329 to 417 ps, so the
target of balancing was set by the gates and the taps took most of the
delay.

The worst setup path of the recorded run (runs/timing_ss.rst, release 1.1)
launches behind the linear layer's middle gate (x 160 um) and captures on
tap 9 (x 330 um). Its two clock paths share only the root and the level-0
buffer (82 ps), since an H-tree splits the strip at its centre first. The
launch clock passes the gate branch, four delay buffers, the gate and four
levels of its tree (446 ps unshared), the capture clock seven delay buffers
and tap 9's tree (377 ps), and about 41 ps of the 79.3 ps between them is
the 5% OCV on those two parts. One ECO hold buffer of 48.1 ps follows the
launch register on that path.

Hold buffers. The final layout holds 8,836 cells named by hold repair:
2,305 from the clock-tree stage, 6,501 from global route (at 5 ps and FF),
30 from the ECO (2 ps), none from the shift ECO.

Worst paths, from ``make clock-study`` on the 1.1 layout (commit 5ae342f's
script, final DEF and SPEF of 293d044, OpenROAD, func). It takes the 100
worst endpoints between ``clk`` registers and macros, one path each; the
OCV is D_launch x (1 - 1/1.05) + D_capture x (1/0.95 - 1) for setup (the
reverse for hold), with D the derated delay below the common point.

.. list-table::
   :header-rows: 1

   * - figure
     - 100 worst setup paths at SS
     - 100 worst hold paths at FF
   * - slack (ps)
     - +17.8 to +40.4
     - +2.5 to +8.1
   * - common point
     - ``clk_trunk_0_0`` (level 0) for 98, the gate branch 1 for 2
     - ``clk_trunk_0_0`` for 59, trunk levels 2 and 3 or a gate branch for 19, inside a local tree for 22
   * - unshared launch / capture clock, mean (ps)
     - 442.7 / 385.3
     - 171.0 / 198.3
   * - OCV on the unshared parts, mean / max (ps)
     - 41.4 / 41.9
     - 18.4 / 25.6
   * - reconvergence credit, mean / min (ps)
     - 10.6 / 10.2
     - 14.7 / 5.7

All ten worst setup paths launch from ``u_engine.u_linear.late_sum[29]``,
behind the middle gate, into the lanes' operand registers. The early clock
of the unshared part is also 17.6 ps sooner on average than the derates
alone make it, since early delays take the low end of the Liberty pin
capacitance ranges; that is not counted as OCV above.

Four hold buffers lie on paths within 50 ps of their setup limit:
``hold28340`` (tree stage, 47.0 ps, on the worst setup path, +17.8 ps),
``hold28450`` (tree stage, 46.0 ps, +39.8), ``hold41550`` (global route,
31.5 ps, +41.4) and ``hold35574`` (global route, 39.2 ps, +46.1).

Counts of the ``clk`` tree: the root, 15 trunk buffers, 16 taps, 4 gate
branches, 359 delay buffers (352 ahead of heads), 931 tree buffers, 34 of
them far-register buffers, 14 SRAM buffers, 24 register and 14 SRAM clock
gates; 1,374 buffers for 15,957 sinks, 9,758.7 fF of input pin capacitance.

One more finding of the study: slot 3's read gate, the latest head on the
tree stage's placement estimate (518.7 ps), is on the final layout the
earliest register head (500.0 ps mean at SS, 27 ps before the mean of all
sinks). Balancing aimed at an estimate that routing did not keep.

Trials
------

Each trial ran the clock-tree stage on the 1.1 placement (t1 to t15) or on
the placement with the new chain ends (t16 to t21), with one change at a
time, in a scratch clone of the flow. Figures at the stage's end, at SS on
placement wires, from the stage's log: the head latest before balancing,
the estimated skew and range of late arrivals, cells added by balancing,
hold buffers of the stage, and the stage's worst setup slack.

=====  ===================================================  ===============  =====  ====  ======  ======
trial  change                                               latest head      skew   mean  delay   hold
                                                            (ps)             (ps)   (ps)  cells   cells
=====  ===================================================  ===============  =====  ====  ======  ======
t0     release 1.1, run again                               slot 3 518.7     57.8   534   373     2,270
t1     gates at their registers' centre, fed from level 3   squeeze 515.3    46.3   533   382     2,176
t2     t1 with SLVT trunk and tree buffers                  capture 443.8    67.9   462   339     998
t3     t2 fed from level 2                                  capture 432.8    46.7   461   336     1,633
t6     t2, gates on the trunk's row, tree roots SLVT        slot 3 433.4     51.8   450   319     1,086
t8     t6 with gates at their centre again                  capture 440.8    56.5   461   345     1,020
t10    t6, single-load tree buffers removed                 slot 3 550.8     66.4   573   597     3,982
t12    t6 with ICGx4 SLVT gates                             slot 3 408.1     37.9   431   293     844
t13    t12, late gates move up the trunk                    slot 3 408.1     35.2   412   242     497
t15    t13, delay shared by the heads of one net            slot 3 408.1     34.9   429   218     774
t16    t13 on the new placement                             context 375.6    38.1   402   218     784
t20    t16 with shared delay                                context 375.6    43.0   409   166     693
t21    t20, scan enable tree held, ECO hold to 3 ps         context 375.6    44.0   409   166     649
=====  ===================================================  ===============  =====  ====  ======  ======

What decided:

- Gates at the centre of their registers (t1, t8) hang a long wire from
  the trunk buffer to each gate, on a net of up to 14 loads: the wire took
  up to 57 ps ahead of the gate. On the trunk's row (t6) the gate's own
  tree drives that distance instead.
- The gated trees are one level deeper than the taps', and under ICGx1
  the tree builder puts a root buffer of one load after the gate. Taking
  those buffers out (t10) left the ICGx1 to drive the root's wire and made
  every gated head later. An ICGx4 (t12) took the latest heads 25 to 33 ps
  earlier.
- SLVT trunk and tree buffers (t2) cut the latest head by 72 ps and the
  hold buffers of the stage by half.
- With the lift open to gates (t13), slot 3's read gate, 33 ps after the
  next head, moved to the level-2 net, and the first balancing target fell
  from 408.1 to 388.2 ps (398.7 after three passes, against 415.6).
- Feeding the gates from level 2 (t3) moved them only 11 ps earlier, since
  the level-2 net then drives 14 gates over a quarter of the strip.
- Shared delay (t15, t20) put 152 delay buffers where t16 needed 218 cells.
  On the tree stage's estimate it gained nothing, but after routing the
  flow's timer read +42.2 ps in t20 against +30.7 ps in t16, and
  sign-off's slack check +42.5 against +35.8 ps.
- t16 and t20 failed sign-off's electrical check on eight SE pins of
  slot 1's read registers (355 and 416 ps against 320): the tree stage's
  setup repair had taken out 2,554 buffers, the scan enable tree's among
  them, since the router's timer takes scan_en for a constant, and driven
  the leaves with INVx1 pairs. t21 holds the tree through every setup
  repair, and 1 scan enable net ends on a repair cell, against 215 in t16.

Global route. Every full trial ended global route with 5 to 9 gcell edges
over their adjusted capacity by one track each, all with free tracks on
the layer (release 1.1: 15). Three remedies were tried on t16's tree stage
and none reached zero: 200 rounds of congestion repair (10 left), a 0.18
reserve on M2 to M4 instead of 0.2 (6 left), and padding of one site on the
cells in and around each such gcell, three rounds (9 left; the overflow
moved). The gcells lie in the north bus band above the west macros
(x 165 and 210 um) and by slot 2's channel (x 469 um). On the recorded
layout all 8 sit in one column at x 164.7 um, y 91 to 103 um, inside the
linear layer's adder array (about 530 logic cells, most of them full
adders, in the 10 by 17 um around them), not among the clock cells of the
trunk's row. Detailed routing started with them, as in release 1.1, and
left no violation. Spreading that array, for example by a density limit
on the linear layer's region at placement, was not tried.

Routed trials, worst setup slack of the flow's timer at global route and
after the detailed router, and hold after the ECO, in ps:

=====  ============  =====  ==========  ===============
trial  global route  route  ECO hold    sign-off setup
=====  ============  =====  ==========  ===============
t13    +2.4          +20.8  +2.0
t16    +19.7         +30.7  +2.1        +35.8
t20    +15.9         +42.2  +2.2        +42.5
t21    +15.1         +40.0  +3.1        +40.6
=====  ============  =====  ==========  ===============

t21's scripts are those of commit 9588bb6, whose clean checkout built the
same DEF byte for byte.

The 1.2 tree as built
---------------------

From ``make clock-study`` on the layout of the recorded run (commit
9282af3, clean checkout, final DEF and SPEF), func, late arrivals at SS.

- The trunk is that of 1.1 in SLVT cells: the root, 15 trunk buffers and
  16 taps. The 24 gates (ICGx4 SLVT) stand on the trunk's row at 96.5 to
  97.9 um, each on the level-3 net above it; no gate branch is left. No
  head led the next by 20 ps before balancing on this placement, so none
  moved up the trunk; the latest head before balancing was context bank
  2's gate (375.6 ps), and slot 3's read gate lay among the rest.
- Balancing added 152 delay buffers (1.1: 359). Shared chains stand at the
  level-3 buffers: ``clk_delay_9`` on ``clk_trunk_3_2``, for instance, is
  shared by the five heads behind it, the linear layer's external and
  middle gates among them.
- 780 tree buffers, 30 of them far-register buffers, 14 SRAM buffers;
  1,008 buffers in all for 15,957 sinks, 9,481.5 fF of input pin
  capacitance (1.1: 1,374 and 9,758.7 fF).
- Sinks arrive at 370.9 to 422.1 ps late at SS, a spread of 51.2 ps, mean
  397.0 ps (1.1: 493.9 to 557.9, 64.0 ps, mean 527.2).

The worst paths, against the study of 1.1 above:

.. list-table::
   :header-rows: 1

   * - figure
     - setup at SS, 1.1
     - setup at SS, 1.2
     - hold at FF, 1.1
     - hold at FF, 1.2
   * - slack of the 100 worst (ps)
     - +17.8 to +40.4
     - +40.6 to +59.0
     - +2.5 to +8.1
     - +3.1 to +8.1
   * - sharing only the root and level 0
     - 98 of 100
     - 38 of 100
     - 59 of 100
     - 5 of 100
   * - common point of the others
     - gate branch 1 (2)
     - level 1 (2), level 2 (20), a shared delay chain (34), a tap's tree (6)
     - levels 2 and 3, a branch, local trees (41)
     - level 2 (4), level 3 (71), a shared delay chain (8), local trees (12)
   * - unshared launch / capture clock, mean (ps)
     - 442.7 / 385.3
     - 239.9 / 204.9
     - 171.0 / 198.3
     - 96.7 / 102.8
   * - OCV on the unshared parts, mean / max (ps)
     - 41.4 / 41.9
     - 22.2 / 31.6
     - 18.4 / 25.6
     - 10.0 / 20.8
   * - reconvergence credit, mean (ps)
     - 10.6
     - 19.4
     - 14.7
     - 17.2

The worst setup path, ``u_linear.u_external.column_q[122]`` to
``u_linear.late_sum[252]`` (+40.6 ps), shares the root, four trunk levels
and the shared delay buffer ``clk_delay_9``, 227.2 ps late; below that the
launch clock takes 183.1 ps and the capture clock 148.4 ps, with 16.5 ps of
OCV and 26.9 ps of credit. The paths that still share only level 0 cross
the strip's centre, as the read copy path from ``u_engine.read_copy_q`` to
the external layer (+47.8 ps, 31.3 ps of OCV); an H-tree splits the strip
there first.

Hold buffers: 5,232 in the final layout (1.1: 8,836): 670 from the tree
stage (2,305), 4,554 from global route (6,501), 8 from the ECO (30). None
lies on a path within 50 ps of its setup limit; the least setup slack
through any of them is +87.4 ps (1.1: four, down to +17.8 ps).

Recorded run
------------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` on a clean checkout of
commit 9282af3 built the platform, synthesis and the flow to the GDS in
about 11 minutes and judged the layout in 85 minutes. It ended in SIGNOFF
PASS: 28 checks passed, and six had nothing to judge (frozen, antenna,
rebuilt, levels, faults, and the record, which this run wrote). The own
checks passed: GDS layers, SLVT share, utilization, clock tree at SS, TT
and FF in both modes, scan shift. Its DEF is the same, byte for byte, as
trial t21's. ``make views timing-report pin-order`` ran in the same
checkout and passed; the timing models show no gap over 1 ps at SS, TT or
FF, and the raise of ``s_axis_tvalid`` setup, for the full adder arcs that
the model writer leaves out, is 5.19 ps at SS (rising input), 3.44 at TT
and 1.54 at FF.

The release run, ``signoff run --release`` in the same checkout at commit
4f2d110 (which adds the run's ``runs/signoff.csv`` and changes no layout
input), ended in SIGNOFF PASS on the same layout: 29 checks, the record
among them with 18 of 18 figures within 2%, in 82 minutes.

Figures against releases 1.1 and 1.0
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, recorded run of 9282af3
     - release 1.1, recorded run of 293d044 (r13)
     - release 1.0, recorded run of fe07b28 (r11)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS / hold at FF (ps)
     - +40.6 / +3.1
     - +17.8 / +2.5
     - +34.3 / +2.2
   * - insertion delay, mean of the registers, SS / TT / FF (sign-off)
     - 371 / 290 / 247 ps
     - 492 / 369 / 299 ps
     - 405 / 301 / 243 ps
   * - clock skew, sign-off / own check at SS, TT, FF
     - 48.3 / 51.2, 35.1, 31.5 ps
     - 62.0 / 64.1, 32.6, 34.1 ps
     - 52.6 at SS (own check)
   * - clock pin slew at SS / TT / FF (own check)
     - 46.8 / 40.7 / 39.5 ps
     - 52.7 / 43.4 / 40.3 ps
     - 43.8 / 37.6 / 35.7 ps
   * - port registers from the mean, sign-off / own check (worst corner)
     - 10.9 / 12.2 ps, scan chain ends included
     - 32.1 / 10.9 ps, stream ports only
     - 18.5 ps (own check)
   * - worst setup path: shared clock, OCV below it
     - root to ``clk_delay_9``, 227 ps; 16.5 ps
     - root and level 0, 82 ps; 41.1 ps
     - 
   * - delay buffers / hold buffers in the final layout
     - 152 / 5,232
     - 359 / 8,836
     - 157 / not counted
   * - clock network power / total power on the workload (mW)
     - 6.77 / 79.6 (macros 50.96)
     - 6.14 / 79.1 (macros 50.96)
     - not recorded / 83.0 (macros 50.95)
   * - static IR drop, VDD / VSS
     - 1.87% / 1.75%
     - 1.87% / 1.70%
     - 2.07% / 2.00%
   * - SLVT share / placed utilization
     - 16.2% / 53.2%
     - 14.4% / 53.6%
     - 17.8% / 53.8%
   * - synthesized cells / placed cells
     - 75,939 / 96,489
     - 75,939 / 99,409
     - 75,867 / 99,358
   * - mutants, all / control; coverage, lines / branches
     - 29 of 30 / 17 of 20; 99.75% / 99.40%
     - 29 of 30 / 17 of 20; 99.75% / 99.40%
     - 30 of 30 / 17 of 20; 99.75% / 99.41%
   * - gate simulation
     - 22 of 22
     - 22 of 22
     - 20 of 20

Setup and hold by path class are in runs/timing_ss.rst (section Against
releases 1.0 and 1.1). The input and output classes recovered 32.5 and
36.8 ps (section Port classes across the releases there).

The clock network's power rose by 0.63 mW: the SLVT trunk and tree
buffers and the larger gates draw more than the 1.1 tree, whose 359 delay
buffers were small. Leakage rose from 3.20 to 3.46 mW.

Aims
----

.. list-table::
   :header-rows: 1

   * - aim (plan, section Clocks, resets and modes)
     - release 1.2
     - status
   * - worst setup slack at least +34.3 ps
     - +40.6 ps
     - met
   * - OCV on the worst path at most 20.5 ps
     - 16.5 ps
     - met
   * - insertion delay at most 405 ps
     - 371.3 ps
     - met
   * - skew at most 52.6 ps
     - 48.3 ps (sign-off), 51.2 ps (own check, late arrivals)
     - met
   * - hold at FF at least +2.5 ps, fewer hold buffers, none on a path within 50 ps of setup
     - +3.1 ps; 5,232 against 8,836; none
     - met
   * - clock pin slew at most 60 ps at SS, TT and FF, both modes
     - 46.8 ps at SS
     - met
   * - port registers within 30 ps of the mean, scan outputs included
     - 12.2 ps
     - met
   * - no overflow before detailed routing
     - 8 gcell edges over their adjusted capacity by one track each
     - open: three remedies failed (section Trials)

Hand-off items
--------------

- Timing models (73b0858): the slow model was optimistic on a falling
  ``s_axis_tvalid`` by 4.08 ps on the 1.1 layout. The model writer leaves
  out every arc from one output of a cell to another; disabling the full
  adder's CON to SN arc on that path in flat timing gave the model's
  figure exactly at SS, TT and FF. The models are now raised by the
  difference between flat timing with and without such arcs, and compared
  on both edges at every corner. ``flow/model_gaps.tsv`` is empty.
- IR breakdown (41a4f09): the voltage table puts a terminal at the mean of
  its pin shapes on M1; for a macro that lies between its M4 strips, far
  from any grid node. The breakdown now enters the grid on the pin shapes
  and requires the table's point to equal their mean. On the 1.2 tables
  both rails break down: VDD 11.81 mV at the descriptor ring's macro (path
  12.00 mV, 77% on M6), VSS 11.05 mV at a filler by slot 2 (path 11.05 mV).
