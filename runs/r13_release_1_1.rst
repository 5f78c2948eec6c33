Release 1.1: read registers on their read strobe, recorded
==========================================================

Release 1.1 removes the design's dependence on the SRAM macros holding their
output (review row C3, record r12). Every register that takes a macro's read
data sits behind a clock gate opened by a registered read strobe and loads
only in the cycle in which the read data is valid (RTL of commit 8e1f11b;
plan, section Memories). The macro models read as the kit's do. The layout
was rebuilt from the changed RTL with the same floorplan, grid and scripts,
apart from the changes below that the new layout needed.

The recorded run is ``make signoff SIGNOFF_FLAGS="--record -j 6"`` on a clean
checkout of commit 293d044. It built the seven-layer platform, synthesis and
the flow to the GDS in about 12 minutes on 8 threads, judged the layout with
the sign-off command in 79 minutes (a clean-checkout CI run shared the
machine for 24 of them), and ran the project's own checks. It ended in
SIGNOFF PASS: all 28 checks that apply passed, and the six others had
nothing to judge (no frozen design, no antenna rules in the kit, no
committed views, no hardened sub-block, no project fault, and the record,
which this run wrote). The own checks passed too. The DEF is the same, byte
for byte, as that of the trial that the working tree built from the same
scripts.

.. image:: figures/routed.png

What the new layout needed
--------------------------

1. Clock tree (99ef9b2). The read registers' gates put five clock gates near
   the strip's ends (the four slots and the ring), and one branch buffer in
   the middle fed all 24 gates. The far gates came 46 to 73 ps early at SS,
   balancing could not catch them up, and the first routed trial read
   186.7 ps of skew at SS against 80. Each quarter of the strip now has a
   gate branch of its own, fed from the trunk's second level (``gate_level
   2``). A trial fed from the first level left 96 ps at the tree stage and
   was stopped there.
2. Scan enable tree and slew (293d044). The first recorded run, of commit
   f567cdc, ended in SIGNOFF FAIL on electrical alone: two scan enable leaf
   nets read 350.6 and 328.8 ps of slew at SS against 320. Every other check
   passed, and so did the own checks. The router's timer takes ``scan_en``
   as a constant and read the same pins at 149.8 and 102.7 ps, so its sizing
   at global route had taken six leaf buffers down to BUFx2. Global route
   now takes every buffer of the tree back to the size it had after the
   clock tree. That left a hold buffer's 160 um input wire at 322.4 ps at
   SS, which the router's timer does see, so the ECO now also runs for slew
   and capacitance violations and repairs them first. In the recorded run
   the worst slew is 286.6 ps at SS.
3. Timing-model comparison (551b4cf); see Hand-off views.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, recorded run of 293d044
     - first 1.1 run, f567cdc
     - release 1.0, recorded run of fe07b28 (r11)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS
   * - setup at SS / hold at FF (ps)
     - +17.8 / +2.5
     - +15.9 / +2.6
     - +34.3 / +2.2
   * - power on the workload (mW)
     - 79.1 (macros 50.96, logic 28.2)
     - 79.1
     - 83.0 (macros 50.95, logic 32.0)
   * - static IR drop, VDD / VSS
     - 1.87% / 1.70%
     - 1.87% / 1.70%
     - 2.07% / 2.00%
   * - synthesized cells / placed cells
     - 75,939 / 99,409
     - 75,939 /
     - 75,867 / 99,358
   * - cell area (um2) / wire length (m)
     - 14,320 / 1.535
     - 14,319 / 1.535
     - 14,425 / 1.549
   * - clock skew at SS / TT / FF (own check)
     - 64.1 / 32.6 / 34.1 ps
     - 
     - 52.6 ps at SS
   * - clock pin slew at SS / TT / FF (own check)
     - 52.7 / 43.4 / 40.3 ps
     - 
     - 43.8 / 37.6 / 35.7 ps
   * - insertion delay, mean of the registers, SS / TT / FF (sign-off)
     - 492 / 369 / 299 ps
     - 
     - 405 / 301 / 243 ps
   * - port registers from the mean (own check, worst corner)
     - 10.9 ps (SS)
     - 
     - 18.5 ps
   * - SLVT share / placed utilization
     - 14.4% / 53.6%
     - 
     - 17.8% / 53.8%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.75% / 99.40%
     - 99.75% / 99.41%
     - 99.75% / 99.41%
   * - gate simulation
     - 22 of 22 (eleven runs on two netlists)
     - 22 of 22
     - 20 of 20
   * - excepted endpoints (exceptions)
     - 284 (12)
     - 284 (12)
     - 284 (12)

Setup and hold by path class, from ``make timing-report`` on each release
layout (the project's report on the final stage's SPEF; worst slack in ps,
``func``). The 1.0 column is the same report run on the 1.0 layout with the
new class of slot read paths.

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS, 1.1
     - setup at SS, 1.0
     - hold at FF, 1.1
     - hold at FF, 1.0
   * - ``clk``, register to register
     - +17.7
     - +29.5
     - +2.5
     - +2.5
   * - slots' read registers to the transport registers
     - +136.4
     - +135.3
     - +7.8
     - +7.9
   * - ``pclk``, register to register
     - +4,475.1
     - +4,482.5
     - +20.1
     - +19.8
   * - input to register
     - +95.3
     - +123.9
     - +2.7
     - +3.1
   * - register to output
     - +82.0
     - +116.3
     - +50.4
     - +41.1
   * - from a macro
     - +345.0
     - +335.9
     - +130.6
     - +148.9
   * - to a macro
     - +201.4
     - +174.2
     - +3.2
     - +2.3
   * - ``clk`` to ``pclk`` / ``pclk`` to ``clk``
     - +605.6 / +367.8
     - +589.5 / +377.0
     - 
     - 
   * - from a reset input
     - +281.7
     - +267.7
     - +10.8
     - +10.6

What moved against a target, and why:

- Power and IR drop fell: the 1,885 read register flops no longer take
  every clock edge, and logic power went from 32.0 to 28.2 mW. The macros'
  share is unchanged.
- The insertion delay rose by 87 ps at SS. The slot 3 read gate's branch is
  the latest head of the tree, and balancing delays every other head to
  meet it. The skew stays within its limit (64.1 ps at SS against 80), and
  the port registers lie within 10.9 ps of the mean.
- Setup slack at SS fell from +34.3 to +17.8 ps. The worst path launches
  from the linear layer's middle gate branch and captures at a tap behind
  seven delay buffers, with only the trunk's first two buffers in common,
  so the 5% OCV acts on almost all of both clock paths; the deeper tree
  gives it more to act on. It meets the target, so the tree was not rebuilt for margin.
- The input and output classes lost 28 to 34 ps at SS and still meet by
  82 ps or more. This was not traced further.
- The SLVT share fell from 17.8% to 14.4%.

The slot read paths (review row D5) launch from gated branches whose means
lie 1.0, 7.8, 0.8 and 27.1 ps before the ungated registers' mean at SS for
slots 0 to 3 (own clock-tree check), and their class reads +136.4 ps setup
and +7.8 ps hold.

Lines of the run
----------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1131 s
   PASS  slack        36 of 36 items passed, 1135 s
   PASS  power        4 of 4 items passed, 3825 s
   PASS  ir           2 of 2 items passed, 4178 s
   PASS  gatesim      22 of 22 items passed, 4192 s
   PASS  mutants      2 of 2 items passed, 4856 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fqv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own gds_layers PASS
   own slvt PASS
   own utilization PASS
   own skew PASS
   own scan_shift PASS

The DRC deck ran on 149 of the die's 741 windows, which is what the command
draws; 276,340 markers lie in 12 rules that stock blocks break too, and
none outside them.

Tests on the kit's read behaviour
---------------------------------

Every run below uses the macro models as they now stand, which read as the
kit's do (the old word of the written address at a write edge, X at an edge
without the chip enable), on the 1.1 RTL, two threads each:

- ``make bench-runs``: the sign-off bench's eleven runs, 11 of 11 pass
  (on release 1.0, 2 of the ten runs then in the list failed, record r12); ``make
  bench-sram-hold``, the same runs on the holding variant, 11 of 11;
- ``make unit``: the ten unit benches and the five directed
  write-after-read tests pass; ``make unit-selftest`` fails all eight bad
  copies (five read their macro straight, two hold a read gate open, one
  is mutant 22);
- ``make bench-lanes``: the engine and the workload at two, three and four
  lanes, 6 of 6, with the query cycles unchanged (29,318, 21,435, 15,996);
- ``make bench-long``: the S4 batches (260 queries with 252 descriptors
  ahead, and 320 ahead), pass in 2.5 minutes;
- ``make xcheck`` and ``make xcheck-netlist`` with their self-tests pass;
- sign-off's bench (15 items) and gate simulation (22 of 22) in the
  recorded run above.

Surviving mutants
-----------------

Four mutants survive sign-off's check, within its bars (29 of 30 caught,
two more proved equal and one set aside; 17 of 20 in control logic):

- 22, the descriptor ring's write enable stuck at 1, is new. With the kit's
  read behaviour a write returns the old word of its address, so a bind
  that writes still reads its descriptor, and the word it overwrites is
  never read again before the ring's next lap writes it. No port of the
  slice shows it. The ring's directed unit test fails it in 12 trials, on
  its check of the macro's read and write edges (``make unit-selftest``,
  copy ``ring_write``).
- 104, 105 and 106 are those of release 1.0 (record r10).
- No mutant of this draw falls on the new load enables. Held open, the
  digest and challenge gates are caught by their directed unit tests (10
  and 78 trials, ``make unit-selftest``); the digest case cannot occur at
  two lanes, so the slice bench would not catch it (review row D2). Held
  open, the slot, roots and ring gates load words that nothing uses, as
  release 1.0 did; that was reasoned from the RTL and not run.

Hand-off views
--------------

``make views timing-report pin-order`` on the same clean checkout took
under 2 minutes. The abstract check passed (566.892 x 120.420 um, 396
signal pins on M5, 42 landings on M7, blockages on M1 to M7), the pin order
of both edges is unchanged, and the timing report found no failing endpoint
in any session (runs/timing_ss.rst).

The models' comparison with flat timing first failed on one arc of 718 at
SS: the model asks 3.5 ps less setup of ``s_axis_tvalid`` than the block
(-191.7 against -188.2 ps). OpenROAD's flat timing agrees with the flat
figure to 0.1 ps. The flat path passes a full adder from its CON output
into its SN output, an arc between two outputs of one cell, which is the
likeliest part for the model writer to leave out; that was not proved.
OpenROAD's own model writer, tried in its place in one session, was off by
up to 41 ps, so it does not serve. ``flow/model_gaps.tsv`` now lists that
arc with a bound of 4 ps and its reason (551b4cf). Every other arc is within
0.01 ps at SS and FF, a listed arc that meets the tolerance fails the check,
and the self-test shows it. The integration notes tell the top to allow for
it.

Release run
-----------

``signoff run signoff/fqv_slice.toml --release --out build/signoff/release
-j 6`` on the same layout, in the same checkout, after the record of the run
above had been committed (3d1d085), ran for 79 minutes and ended in SIGNOFF
PASS with the release bars applied: 29 checks passed, the record among them
(all 18 figures within 2% of ``runs/signoff.csv``), and five had nothing to
judge (frozen, antenna, rebuilt, levels, faults). Nothing stood open, since
``signoff/pending`` is empty. Its figures equal the recorded run's: setup
+17.8 ps, hold +2.5 ps, 79.1 mW, 1.87%, 29 of 30 mutants and 17 of 20 in
control logic, with the same four survivors.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4732 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fqv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout was not built again for this run. The commits after 293d044
change documents, records, pictures, the plan's text, the views comparison
and its list of gaps, and the unit self-test, not the design or the layout
scripts.
