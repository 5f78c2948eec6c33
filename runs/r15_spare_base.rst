r15: spare cells in the base (release 1.3)
==========================================

Release 1.3 puts spare cells into the base of release 1.2, with the same
RTL, floorplan, grid, clock plan and testbench (``tb/`` unchanged), so that
a later functional change costs metal masks only (plan, section Spare
cells). This record covers the spare placement, the global route overflow,
the clock tree and setup faults that the spares exposed, and the recorded
sign-off run of commit 1ab2b90. Figures are from the flow's own timer
unless marked as sign-off's or the own checks'.

Spares
------

``flow/spares.tcl`` places 64 clusters after the first global placement,
1,123 cells in all (1.1% of the 99,790 standard cells that the cell check
counts, 139.4 um2): 132 scan registers (128 on ``clk``, 4 on ``pclk``),
799 gates (31 of them the write-data gates), 128 buffers and 64 ties. The
first draft skipped any window whose engine cells outnumbered its control
cells and left the compare unit's channel registers 74 um and the ingest
skid registers at the north edge 111 um from a spare register. Counting
only the lanes and the linear layer as arrays (four times the control
cells), and adding a cluster for every control register still beyond
30 um, brought the worst distance at placement to 42.5 um. In the
recorded layout:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - registers
     - worst distance to a spare register (um)
   * - APB
     - ``pclk``
     - 42
     - 17.7
   * - register crossing
     - ``clk`` / ``pclk``
     - 42 / 8
     - 21.9 / 13.8
   * - compare
     - ``clk``
     - 851
     - 34.4
   * - fold
     - ``clk``
     - 961
     - 28.0
   * - ingest
     - ``clk``
     - 964
     - 25.8
   * - scheduler
     - ``clk``
     - 2,697
     - 31.7

``make spare-report`` passes on that layout: every spare stands where it
was placed, with its master and orientation, its inputs on its cluster's
tie and its outputs open; every spare register is on a chain of its clock
and takes its clock through buffers only; each write-data gate's A1
reaches its ``apb_pwdata`` pin through the pin's buffer. Its self-test
fails on all 16 bad inputs. The picture ``runs/figures/spares.png`` shows
the clusters alone.

Three checks needed a change. The final stage refused tie nets named like
their tie cells, so the nets are ``spare_cNN_low``. The floorplan check
failed eight spare registers that stand in macro channels (for the compare
and slot channels' registers): spare registers are now exempt from the
channel's owner rule, since they serve whatever unit an ECO gives them.
Sign-off's electrical check failed its ``port_buffers`` item on the first
full run with spares (31 ports meet logic with no buffer between): the
port buffering had left the write-data pins alone, since their loads may
not be touched. Each now meets a BUFx2 at its pin, fixed and kept like
the spares (a26c0ff).

Global route overflow
---------------------

Release 1.2 ended global route with 8 gcell edges one track over, all in
one column of the linear layer's adder array at x 164.7 um. Trials, with
the gcell edges left after the last incremental route:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - edges over
     - where
   * - s1
     - spares and one site of padding on the linear layer's 3,364 full adders
     - 10
     - the adder column is clear; x 141.4 (roots macro's east edge), x 472 (slot 2's west edge), open core at x 260
   * - s2
     - s1 and a 40% density strip beyond the halo of two free macro edges
     - 2
     - x 294 (open core), x 71 (north band)
   * - s3
     - s1 and strips on the five macro edges that face logic
     - 10
     - x 471 and 141.4 again (gcells across a macro's edge, capacity 1 to 8), north band at x 67 and 268
   * - s4
     - s3 and no M2 to M4 capacity over the macros but a 2 um strip at the pin edge
     - 10
     - the same ten: the router gave no sign of the region cuts, and its report still shows capacity 1 inside slot 2's macro
   * - s5
     - s3 with the M2 to M4 reserve at 0.15 instead of 0.2
     - 8
     - 
   * - s6 to s8
     - the clock tree and port buffer changes below
     - 4, 6, 12
     - 
   * - recorded
     - s8 and setup repair to 40 ps at global route
     - 8
     - seven in the gcell column at x 470.8 um, y 43 to 71, which straddles slot 2's west edge above the descriptor macro (capacity 3 to 8), one in the north band

The padding cleared the column where 1.2's overflow sat, and the strips
keep logic off the edges of the tall macros. What is left moves between
trials that differ in small ways (2 to 12 edges), always one track on an
edge, most of them on gcells that a macro's edge cuts to a few tracks, the
rest in the north band or the open core. The region cuts of s4 had no
effect that the router reported, so that remedy could not be judged. The
detailed router left no violation in any of these runs. The overflow stays
on the pending list with the recorded layout's figure.

Clock tree
----------

With the spares in (s3), the own clock-tree check failed at SS with 89.5 ps
of skew over the limit of 80 (1.2: 51.2), with clock slews up to 130 ps on
the leaves of slot 3's read gate. The tree builder had put that gate's first
buffer at (468.9, 49.1) um, in the pocket above the descriptor macro, 70 um
from its leaves at slot 3's channel mouth, where the rows were full. The
gate's registers then arrived up to 447 ps.

- s6 (51a01ab): every buffer of the tree builder, leaves first, moves to the
  middle of its loads when farther than 15 um. The tree stage read 43.9 ps,
  but the own check read 57.1 ps: two engine context banks now spread over
  34 and 30 ps inside their gates' trees, so the moved buffers above the
  leaves unbalanced those trees.
- s7 (75b7c3b): buffers above the leaves move only beyond the far reach of
  30 um, which still takes slot 3's first buffer back to its leaves. Own
  check 47.6 / 35.3 / 35.1 ps at SS / TT / FF. Sign-off of s6's layout then
  showed the port buffer fault above, whose fix moved the placement.
- s8 (a26c0ff): with the write-data buffers, the tree stage read 49.2 ps,
  and setup after routing fell to +18.4 ps (flow), on the engine's paths
  from the linear layer's sums to the context banks.
- Recorded (1ab2b90): setup is repaired to a 40 ps margin at global route,
  which gave +57.8 ps after routing (flow) for 945 more cells. The own check
  reads 62.1 ps at SS: the read gates of slots 1 and 2 and the compare
  unit's root gate spread over 46 to 52 ps inside their trees, whose
  registers run the length of 84 um channels behind far buffers.

The skew inside the channel trees moves with the placement (47.6 to 62.1 ps
at SS over three layouts of one clock plan), and the hold buffers rose to
5,898 (1.2: 5,232) with 311 delay buffers (152). Neither was attacked on
its own in this release.

Sign-off
--------

The recorded run, ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a
clean checkout of commit 1ab2b90 with ``tb/`` as release 1.2 has it, ended
in SIGNOFF PASS: 28 checks passed, and six had nothing to judge (frozen,
antenna, rebuilt, levels, faults, and the record, which this run wrote).
The own checks passed: GDS layers, SLVT share, utilization, clock tree at
SS, TT and FF in both modes, spares, and the scan shift through all eight
chains. ``runs/signoff.csv`` comes from it (f1bb5b5). Its DEF and GDS
carry the SHA-256 committed in ``eco/base.sha256`` (60a6c1b), and a
clean-checkout CI run of 60a6c1b rebuilt both byte for byte.
``make views timing-report pin-order`` and ``make clock-study`` ran on the
same layout in a scratch checkout and passed; the timing models show no
gap over 1 ps at SS, TT or FF. An earlier full run on the layout of 51a01ab
(trial s6) failed only the electrical check's ``port_buffers`` item, which
a26c0ff mended.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, recorded run of 1ab2b90
     - release 1.2, recorded run of 9282af3 (r14)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS / hold at FF (ps)
     - +58.2 / +3.0
     - +40.6 / +3.1
   * - insertion delay, mean of the registers, SS / TT / FF (sign-off)
     - 372.8 / 290.8 / 247.3 ps
     - 371 / 290 / 247 ps
   * - clock skew, sign-off / own check at SS, TT, FF
     - 57.8 / 62.1, 43.1, 36.2 ps
     - 48.3 / 51.2, 35.1, 31.5 ps
   * - clock pin slew at SS / TT / FF (own check)
     - 46.2 / 39.7 / 37.8 ps
     - 46.8 / 40.7 / 39.5 ps
   * - port registers from the mean, sign-off / own check (worst corner)
     - 16.6 / 18.1 ps, scan chain ends included
     - 10.9 / 12.2 ps
   * - worst setup paths (clock study, 100 paths at SS)
     - slack +58.2 to +80.3 ps; OCV on the unshared parts 28.7 ps mean, 31.4 max; 84 share only the root and the trunk's first levels
     - worst path 16.5 ps of OCV; 38 of 100 share only level 0
   * - delay buffers / hold buffers in the final layout
     - 311 / 5,898 (686 at the tree, 5,201 at global route, 11 in the ECO); none on a path within 50 ps of setup
     - 152 / 5,232; none within 50 ps
   * - clock network power / total power on the workload (mW)
     - 7.10 / 81.2 (macros 50.96)
     - 6.77 / 79.6 (macros 50.96)
   * - leakage (mW)
     - 3.92
     - 3.46
   * - static IR drop, VDD / VSS
     - 1.88% / 1.72%
     - 1.87% / 1.75%
   * - SLVT share / placed utilization
     - 20.2% / 54.1%
     - 16.2% / 53.2%
   * - synthesized cells / placed standard cells
     - 75,939 / 99,790
     - 75,939 / 96,489
   * - spare cells: count / area / leakage / power on the workload
     - 1,123 in 64 clusters / 139.4 um2 / 0.002 mW / 0.133 mW (the spare registers' clock pins)
     - none
   * - worst distance from a control register to a spare register of its clock
     - 34.4 um (compare unit), limit 45 um
     - 
   * - global route overflow before detailed routing
     - 8 gcell edges, one track each
     - 8 gcell edges, one track each
   * - mutants, all / control; coverage, lines / branches
     - 29 of 30 / 17 of 20; 99.75% / 99.40%
     - 29 of 30 / 17 of 20; 99.75% / 99.40%
   * - gate simulation
     - 22 of 22
     - 22 of 22

Power by class comes from ``make power-breakdown`` on the run's tables
(the spare cells are a class of their own since 9ad84ec) and the drop per
rail from ``make ir-breakdown``. The setup repair at global route raised
the SLVT share by 4 points and leakage by 0.46 mW; the spares draw
0.133 mW, nearly all of it in the clock pins of their 132 registers.

Aims
----

.. list-table::
   :header-rows: 1

   * - aim of release 1.3
     - recorded run
     - status
   * - worst setup at SS at least +37.6 ps
     - +58.2 ps
     - met
   * - hold at FF at least +2.5 ps
     - +3.0 ps
     - met
   * - no more hold buffers than 5,232, none on a path within 50 ps of setup
     - 5,898; none within 50 ps
     - open: 666 more; the chains' 132 new links and the trees' spread were not taken apart
   * - insertion delay at SS at most 380 ps
     - 372.8 ps (sign-off)
     - met
   * - skew at most 52.6 ps (own check)
     - 62.1 ps at SS (47.6 on trial s7's layout)
     - open: the channel trees' spread moves with the placement (section Clock tree)
   * - clock pin slew within 60 ps at SS, TT and FF, both modes
     - 46.2 ps at SS
     - met
   * - port registers within 30 ps of the mean, scan chain ends included
     - 18.1 ps
     - met
   * - IR drop, SLVT share and utilization within their bounds
     - 1.88%, 20.2%, 54.1%
     - met
   * - no overflow before detailed routing
     - 8 gcell edges one track over
     - open: remedies of records r14 and r15 left 2 to 12
   * - equivalence, gate simulation and scan shift with the spares in
     - pass
     - met

The release run, ``signoff run --release`` at commit f1bb5b5 (which adds
the recorded run's ``runs/signoff.csv`` and changes no layout input), ended
in SIGNOFF PASS on the same layout, whose DEF and GDS matched
``eco/base.sha256``: 29 checks, the record among them with 18 of 18
figures within 2%, in 74 minutes.
